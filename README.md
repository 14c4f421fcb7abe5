# Silverfish-DFI

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes 4-bit
complex voltages of 256 antennas for eight fine channels over a credit-based link, forms a
32 x 32-pixel sky image per channel in eight identical lanes, and integrates pixel power until
the station's snapshot sync closes the integration. Each lane streams one antenna per cycle
through a complex gain and a seed-phasor multiply into a linear array of four pixel processors
that pass phasors neighbor to neighbor. The design is built in ASAP7 for 930 ps (1.075 GHz), and
a timing ECO on the frozen netlist takes it to 897 ps (1.115 GHz) for the next stepping.

![routed lane, the hardened block of which the top holds eight](runs/lane_route.png)

**Status: signed off level by level, not released.** Each level gives SIGNOFF PASS in a whole
`signoff run` at 930 ps (the lane and top 14 after their ECO rounds) and at 897 ps (`lane-eco`
and `silverfish-eco`, the 897 ps rounds on those results). Flat timing across the lane
boundary, which the project's own script judges, still fails: the top's return registers behind three clock gates are clocked up to 90 ps after
the lanes' output registers. `make signoff` has not run from a clean checkout, so the figures
below come from stage-by-stage runs, each named with its commit, and no release has been cut.
Every miss stands in `signoff/pending` with its figure. The RTL is frozen at `45382d9`.

| target (specification) | limit | base, 930 ps | ECO revision, 897 ps |
|---|---|---|---|
| cycles per snapshot per lane, all lanes busy | at most 65,536 | 65,536 | same RTL |
| credit latency without back-pressure | at most 6 cycles | 6 | 6 |
| lane cells (estimate 26,000) | at most 52,000 | 45,255 at synthesis | same netlist |
| lane setup and hold, routed, SS/TT/FF, both modes | 0 ps | +4.2 ps, +1.0 ps | +2.2 ps, +1.4 ps |
| lane static IR drop | 0.8% per rail | 0.65% VSS, 0.54% VDD | 0.67% |
| lane power on the power run, TT | | 45.6 mW | 46.5 mW |
| lane DRC, LVS, routing | no class beyond a stock block's | pass | pass |
| macro power (256x64 and 256x128: 2.5 mW, smaller: 1.5 mW) | each figure once | 19.656 mW | 19.656 mW |
| top setup and hold, routed, SS/TT/FF, both modes | 0 ps | +3.1 ps, +3.4 ps | +4.1 ps, +1.6 ps |
| top slew, capacitance | 320 ps, cells' limits | pass | pass |
| top clock-pin slew at TT, port-register skew | 60 ps, 46.5 ps | pass | pass |
| top static IR drop, lanes' power included | 1.7% per rail | 1.38% (9.65 mV, 374.6 mW) | 1.43% (9.99 mV, 382.4 mW) |
| top DRC, LVS, routing, levels | no class beyond a stock block's | pass | pass |
| instances an ECO touches | at most 4% per level | | lane 34 (0.07%), top 106 (0.71%) |
| flat timing across the lane boundary | 0 ps | -33.8 ps setup, -12.0 ps hold (SS) | -32.4 ps setup, -11.5 ps hold (SS) |
| skew from steering to the lanes' port registers | 5% of the period | 44.6 ps at SS, 38.5 ps at FF (46.5 ps) | 44.6 ps at SS, 38.4 ps at FF (44.85 ps) |
| skew from the lanes' outputs to the top's registers | 5% of the period | 104.9 ps at SS, 76.8 ps at FF (46.5 ps) | 104.8 ps at SS, 76.7 ps at FF (44.85 ps) |
| channels between lanes | at most 12 um | 11.88 um central, 11.99 um between columns | frozen |
| lane outline (frozen) | 23,000 um2 | 145.152 x 158.220 um (22,966 um2) | frozen |
| top outline | 226,000 um2 | 671.814 x 335.880 um (225,650 um2) | frozen |
| SLVT share per level | at most 28% | lane 0.3%, top 2.0% | lane 0.3%, top 2.3% |
| line and branch coverage | at least 90% | lane 99.7% and 98.7%, top 99.8% and 99.4% | same |
| mutants caught | at least 85% | lane 93.3%, top 96.7% | same |

The runs behind the columns:

| column | lane | top |
|---|---|---|
| base, 930 ps | lane 4 ECO: rounds and sign-off at `cd44f1b`, `runs/lane_route.rst` | top 14: tree at `8efeb53`, ECO rounds at `c487c6c`, sign-off recorded in `318b26a`, `runs/silverfish_route.rst` |
| ECO revision, 897 ps | rounds at `18c6d48`, sign-off recorded in `4e0d44f`, `runs/eco.rst` | rounds at `6bb4e74`, sign-off recorded in `99cf82a`, `runs/eco.rst` |
| flat timing | `make flat-timing` on both ECO results, `runs/flat_timing.rst` | |

The lane's 930 ps rounds ran on the round script of `cd44f1b`. The script has since gained
settings (constraints read again, load isolation, a first round of the level's own edits) that
the lane's 930 ps rounds do not set, and a driver that sources it. The same three rounds run
again on the committed script, into a scratch variant, gave the same rounds, the same cells and
the same SPEF (`runs/lane_route.rst`). Paths through the SRAMs rest on their typical-only views, so slack on
those paths and the SRAMs' power are estimates.

What is open:

- Flat timing (`runs/flat_timing.rst`). The sign-off runs time the top on the lanes' Liberty
  views, and the project's flat run of both netlists fails on the return registers of
  `u_config_bus.g_return[3]`, `[4]` and `[7]`. Their gates' registers span about 120 um, the
  tree builder's leaf nets there reached the clock-pin slew limit, and the buffers that the tree
  stage adds for those pins put the registers behind them one or two stages later than the
  gate's other registers. The first ECO round's clock balance works on whole groups and cannot
  bring a late part of a group back. The next fix is at the tree builder: leaf clusters small
  enough that no pin needs a buffer of its own.
- Release 1.0 and `make signoff` from a clean checkout (`scripts/signoff.sh`). Neither has run.
  The stages behind the figures, on 15 cores and partly beside one another: the lane from
  synthesis to GDS 40 minutes, its ECO rounds 35; the top from synthesis to GDS 55 minutes, its
  four ECO rounds 53 minutes, its 897 ps rounds 41 minutes; a whole sign-off run of the lane
  17 to 26 minutes and of the top 50 minutes, most of it DRC.
- The lane has 45,255 cells against the estimate of 26,000, and `PROCESSORS` stays at 4,
  because P = 3 misses the throughput target (`runs/synthesis.rst`).
- Surviving mutants that no port shows are explained in `runs/mutants.rst`.

The project's own checks, each with a self-test that breaks its input and sees it fail:
`scripts/check_floorplan.py` (floorplan, scan and SLVT targets; passes on the final databases of
both levels and revisions), `scripts/four_state/run.py` (no control output unknown after reset;
both levels pass on the RTL), `scripts/scan_shift/scan_shift.py` (every chain shifts; passes on
the lane's 930 ps netlist and top 14's, and on both netlists of the 897 ps revision, `runs/scan_shift.rst`),
`scripts/flat_timing/flat_timing.py` (flat timing and clock skew across the lane boundary;
fails, `runs/flat_timing.rst`), `scripts/macro_power.py` (each SRAM's power against its figure;
passes on both lane revisions) and `scripts/eco_count.py` (instances an ECO touches, per round
and in total, held to 4%; passes at both levels).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `silverfish`, hardened block `lane`) |
| `macros/` | the project's own simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact Python model, floating-point DFT, error budget, case generator |
| `tests/cases/` | bench data written by `model/generate_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generators per level |
| `signoff/` | sign-off configuration per level, with the specification's limits |
| `doc/` | specification, interface, fixed-point arithmetic, integration notes, review table |
| `runs/` | run table, run records, layout pictures |
| `scripts/` | CI driver, floorplan and scan-target check, runs at other array sizes |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout,
GNU make and Python 3 with numpy.

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs three branches side by side: `signoff run signoff/silverfish.toml --only
lock,design,bench,coverage,mutants`; the lane through global placement with `signoff run
--early` on that database, then through detailed placement, where `scripts/check_floorplan.py`
holds it to the floorplan, scan and SLVT targets (with its self-test on broken copies of the
database); and the top's synthesis with the lane as a black box and `signoff run --early` on
that netlist. The top's early run then judges no path into the lanes, since it has no lane
Liberty view. `make ci` from a fresh clone of commit `99560bf`, with an empty HOME, passed all 8
steps in 1,145 s (19.1 minutes) while other runs loaded the machine, and the project's CI run of
commit `2f47a07` passed in 505 s. The longest branch is the lane's global placement (526 s on
the loaded machine).

Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks |
| `make model-p3` (p5, p6) | the workload at another array size against the model |
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-finish`, `make lane-abstract` | the lane to GDS, and its LEF and Liberty views |
| `make top-cts`, `make top-finish` | the top through its clock tree, and to GDS |
| `make four-state`, `make scan-shift` | the project's reset and scan shift simulations, with `-selftest` variants |
| `make lane-eco`, `make top-eco` | the timing ECO rounds on each finished level, in a flow variant of its own, and the lane's views from its result (`make lane-eco-abstract`) |
| `make lane-eco897`, `make top-eco897` | the 897 ps revision's ECO rounds from each level's 930 ps result |
| `make handoff` | netlist, SDC per mode, GDS, SPEF per corner, LEF and Liberty per corner of each level and revision, under `build/handoff/` |
| `make flat-timing`, `make macro-power` | flat timing across the levels, and the SRAMs' power against their figures |
| `make eco-count-lane`, `make eco-count-top` | instances that each 897 ps round and the whole ECO touch, against 4% of the base |
| `make signoff` | both levels to GDS, both whole sign-off runs and the own checks, timed (hours; not yet run from a clean checkout) |

`build/` holds every result and may be a link to a cache folder; `make` rebuilds everything
from the committed files.

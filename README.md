# Silverfish-DFI

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes 4-bit
complex voltages of 256 antennas for eight fine channels over a credit-based link, forms a
32 x 32-pixel sky image per channel in eight identical lanes, and integrates pixel power until
the station's snapshot sync closes the integration. Each lane streams one antenna per cycle
through a complex gain and a seed-phasor multiply into a linear array of four pixel processors
that pass phasors neighbor to neighbor. The design is built in ASAP7 for 930 ps (1.075 GHz), and
a timing ECO on the frozen netlist takes it to 897 ps (1.115 GHz) for the next stepping.

![routed top of the mended RTL at 930 ps: the M8 and M9 supply mesh over eight lanes in two rows of four, with the central channel across the middle](runs/silverfish_small.png)

**The RTL was mended at `89c3c61`, and on it the design is signed off at 930 and 897 ps.**
The APB bridge now stops loading its request words at the edge that starts an access, so a
master reset by `presetn` just after a write's setup phase can no longer make the core apply
words sampled one edge later (a write of 0 to `CONFIG`, `runs/apb_reset_cut.rst`). The bench test
`reset_apb_cut` fails on the earlier bridge and passes on this one. Releases 1.0 (`a4c2b33`) and
1.1 (`230f02f`) carry that defect.

Both revisions of both levels give SIGNOFF PASS on the mended RTL (`silverfish` 30 passed,
`silverfish-eco` 31 passed), and every own check passes at 930 and 897 ps: flat timing, scan
shift through every chain, the floorplan, scan and SLVT check, macro power and the ECO count.

The figures below come from the mended RTL's layout run (`runs/apb_reset_cut.rst`,
`runs/README.rst` rows "top 19"; the routed top is `runs/silverfish_top19_route.png`):

| figure | limit | release 1.1, 930 / 897 ps | mended RTL, 930 ps | mended RTL, 897 ps |
|---|---|---|---|---|
| top setup / hold in sign-off, SS/TT/FF, both modes | 0 ps | +1.1 / +1.2, +2.4 / +1.4 ps | +4.95 / +3.69 ps | +2.30 / +3.55 ps |
| top whole sign-off | SIGNOFF PASS | PASS, PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| lane setup / hold in sign-off | 0 ps | +4.2 / +1.0, +2.2 / +1.4 ps | +4.2 / +1.0 ps, SIGNOFF PASS | +2.2 / +1.4 ps, SIGNOFF PASS |
| flat timing, worst setup at SS / hold at FF (project's check) | 0 ps | +5.08 / +3.62, +3.93 / +3.62 ps | +5.99 / +3.03 ps, PASS | +3.93 / +0.88 ps, PASS |
| flat timing, the review's crossing paths, setup / hold, worst of SS and FF | 0 ps | +5.20 / +14.15, +7.19 / +20.40 ps | +16.96 / +5.97 ps | +6.72 / +6.21 ps |
| steering / return skew by lane, worst of SS and FF | 5% of the period | 23.3 / 35.3, 23.3 / 35.4 ps | 21.6 / 23.0 ps | 21.5 / 23.4 ps |
| instances the 897 ps rounds touch, top / lane | 4% per level | 185 (1.27%) / 34 (0.07%) | | 52 (0.39%) / 34 (0.07%) |
| top hold buffers (`scripts/hold_buffers.py`) | | 2,728 | 984 | |
| top clock-pin slew at TT | 60 ps | 29.8 ps | 42.6 ps | 42.6 ps |
| top static IR drop, lanes included | 1.7% per rail | 1.35%, 1.38% | 1.35% (9.44 mV, 375.8 mW) | 1.38% (9.63 mV, 383.7 mW) |
| SLVT share of the top's logic cells | at most 28% | 8.9% placed, 11.5% final | 8.8% placed | 13.7% final |
| top cell area, wire length | | 2,349.1 um2 | 2,357.9 um2, 382,550 um | 2,357.9 um2, 382,650 um |
| line / branch coverage, mutants caught (top) | 90%, 85% | 99.8% / 99.4%, 96.7% | 99.8% / 99.4%, 96.7% (`runs/mutants.rst`) | same RTL and bench |
| scan shift through every chain (35 at the top) | every chain | pass | pass | pass |

Release 1.1 figures (RTL of `45382d9`, before the bridge was mended), all from its release run:

| target (specification) | limit | base, 930 ps | ECO revision, 897 ps |
|---|---|---|---|
| cycles per snapshot per lane, all lanes busy | at most 65,536 | 65,536 | 65,536 |
| credit latency without back-pressure | at most 6 cycles | 6 | 6 |
| lane cells (estimate 26,000) | at most 52,000 | 45,255 at synthesis, 46,416 placed | 45,255, 46,428 placed |
| lane setup and hold, routed, SS/TT/FF, both modes | 0 ps | +4.2 ps, +1.0 ps | +2.2 ps, +1.4 ps |
| lane clock-pin slew at TT | 60 ps | 24.1 ps | 24.1 ps |
| lane static IR drop | 0.8% per rail | 0.65% (4.52 mV) | 0.67% (4.68 mV) |
| lane power on the power run, TT | | 45.6 mW | 46.5 mW |
| lane DRC, LVS, routing | no class beyond a stock block's | pass | pass |
| macro power (256x64 and 256x128: 2.5 mW, smaller: 1.5 mW) | each figure once | 19.656 mW, pass | 19.656 mW, pass |
| top setup and hold, routed, SS/TT/FF, both modes | 0 ps | +1.1 ps, +1.2 ps | +2.4 ps, +1.4 ps |
| top slew, capacitance | 320 ps, cells' limits | pass | pass |
| top clock-pin slew at TT, port-register skew | 60 ps, 5% of the period | 29.8 ps, pass | 29.8 ps, pass |
| top static IR drop, lanes' power included | 1.7% per rail | 1.35% (9.43 mV, 373.7 mW) | 1.38% (9.63 mV, 381.5 mW) |
| top DRC, LVS, routing, levels | no class beyond a stock block's | pass | pass |
| instances the 897 ps ECO touches, against the 930 ps databases | at most 4% per level | | lane 34 (0.07%), top 185 (1.27%) |
| flat timing across the lane boundary, func and shift (project's check) | 0 ps | pass: setup +5.08 ps at SS, hold +3.62 ps at FF | pass: setup +3.93 ps at SS, hold +3.62 ps at FF |
| flat timing, the review's crossing paths, setup / hold | 0 ps | +5.20 / +14.15 ps | +7.19 / +20.40 ps |
| skew from steering to the lanes' port registers, by lane, worst of SS and FF | 5% of the period | 23.3 ps (46.5 ps) | 23.3 ps (44.85 ps) |
| skew from the lanes' outputs to the top's registers, by lane, worst of SS and FF | 5% of the period | 35.3 ps (46.5 ps) | 35.4 ps (44.85 ps) |
| scan shift through every chain (35) | every chain | pass | pass |
| channels between lanes | at most 12 um | 11.88 um central, 11.99 um between columns | frozen |
| lane outline (frozen) | 23,000 um2 | 145.152 x 158.220 um (22,966 um2) | frozen |
| top outline | 226,000 um2 | 671.814 x 335.880 um (225,649 um2) | frozen |
| SLVT share of logic cells | at most 28% | lane 0.0%, top 8.9% (placed) | top 11.5% (final) |
| line and branch coverage | at least 90% | lane 99.7% and 98.7%, top 99.8% and 99.4% | same |
| mutants caught | at least 85% | lane 93.3%, top 96.7% | same |

The run's chain of steps (`runs/release.md`, `runs/release.rst`): the lane to GDS 50.6
minutes, its views 6.3, the top to GDS 63.8, the top's 930 ps ECO rounds
56.8, the top's sign-off 52.7, scan shift 19.6 and flat timing
10.3; the lane's ECO rounds (35.4 and 44.0 minutes) and sign-off
runs (20.9 and 19.2), and the top's 897 ps rounds (67.6),
its scan shift and flat timing (17.8 and 10.8) and sign-off
(50.8) ran beside that chain, on an otherwise quiet machine. The SLVT shares come
from the floorplan check that `make signoff` runs: the lane and the top on their placed
databases, and the top's 897 ps revision on its final database.

How release 1.1 moved the figures that held release 1.0 back, each from its release run
(`runs/flat_timing.rst` splits the gap term by term):

| figure | limit | release 1.0 (`a4c2b33`) | release 1.1 (`230f02f`) |
|---|---|---|---|
| flat timing, worst setup at SS, 930 / 897 ps | 0 ps | -33.8 / -32.4 ps | +5.08 / +3.93 ps |
| flat timing, worst hold, 930 / 897 ps | 0 ps | -12.0 / -11.5 ps (SS) | +3.62 / +3.62 ps (FF) |
| return skew by lane, worst of SS and FF, 930 / 897 ps | 46.5 / 44.85 ps | 104.9 / 104.8 ps | 35.3 / 35.4 ps |
| steering skew by lane, worst of SS and FF, 930 / 897 ps | 46.5 / 44.85 ps | 44.6 / 44.6 ps | 23.3 / 23.3 ps |
| top's worst sign-off setup / hold, 930 ps | 0 ps | +3.1 / +3.4 ps | +1.1 / +1.2 ps |
| top's worst sign-off setup / hold, 897 ps | 0 ps | +4.1 / +1.6 ps | +2.4 / +1.4 ps |
| instances the top's 897 ps rounds touch | 4% | 106 (0.71%) | 185 (1.27%) |
| top cells placed | | 14,852 | 14,533 |

What is closed for release 1.1: both levels of both revisions gave SIGNOFF PASS with the release
flag, which takes every check that the configuration names (lock, design, bench, coverage,
mutants, gate-level simulation, size, equivalence, structure, crossings, placement, macros, grid,
routing, power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, exceptions,
goals and record, and frozen, rebuilt and levels where they apply), and every own check passed on
that run's databases. On the mended RTL the same checks stand as described at the top.

What is open:

- The 860 ps grade is not signed off. Its best figures come from attempt 3 on the earlier RTL
  (`99c0db6`): sign-off and flat timing met at 860 ps, but the ECO touched 780 top instances,
  6.01% against the 4% budget (`runs/grade_860.rst`, `signoff/pending`). The 860 ps revision was
  not rebuilt on the mended RTL.
- No release has been cut on the mended RTL, since a release run (`make signoff
  SIGNOFF_FLAGS=--release` from a clean checkout) needs an empty `signoff/pending`.
- The margins are thin. On the mended RTL, flat timing holds +0.88 ps of hold at FF at 897 ps,
  and the top's 897 ps sign-off setup is +2.3 ps.
- Weaknesses of the bench, not mended (`runs/apb_reset_cut.rst`): `reset_apb` holds `presetn`
  low for 3 `pclk` cycles, below the 16 that the interface asks for, and `reset_apb_cut` writes
  plain staging words, so a write applied twice would not show there.
- The lane has 45,255 cells against the estimate of 26,000, and `PROCESSORS` stays at 4,
  because P = 3 misses the throughput target (`runs/synthesis.rst`).
- Surviving mutants that no port shows are explained in `runs/mutants.rst`.
- Paths through the SRAMs rest on their typical-only views, so slack on those paths and the
  SRAMs' power are estimates.

`runs/signoff.csv` holds the figures that the record check compares: the lane's from the
stage-by-stage record, which release 1.0, release 1.1 and the mended RTL's run all equalled, and
the top's cell area and wire length from the mended RTL's run.

The project's own checks, each with a self-test that breaks its input and sees it fail:
`scripts/check_floorplan.py` (floorplan, scan and SLVT targets; in the release 1.1 run it passed
on the lane's and the top's placed databases and the top's 897 ps final database),
`scripts/four_state/run.py` (no control output unknown after reset; both levels pass on the
RTL), `scripts/scan_shift/scan_shift.py` (every chain shifts; passes on both levels' final
netlists of both revisions, `runs/scan_shift.rst`), `scripts/flat_timing/flat_timing.py` (flat
timing and clock skew across the lane boundary; passes at 930 and 897 ps in the release 1.1 run,
`runs/flat_timing.rst`), `scripts/macro_power.py` (each SRAM's power against its figure; passes
on both lane revisions) and `scripts/eco_count.py` (instances an ECO touches, per round and in
total, held to 4%; passes at both levels). `make signoff` runs each of them.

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
Liberty view. `make ci` (`.ci/run`) from a fresh clone of the release commit `a4c2b33`, with
`HOME` an empty folder, passed all 8 steps in 430 s on a new machine while the release run's lane
flow ran beside it, one of `ddd910b` in 488 s (`runs/release.rst`), one of `a4b738f` in 535 s
beside the top's routing, one of `62e7c04` in 625 s beside a flat timing self-test, and one of `8b69f22` in 817 s
beside the top's sign-off runs. The longest branch is
the lane's global placement.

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
| `make signoff` | both levels of both revisions to GDS, the four whole sign-off runs and the own checks, timed (4 h 56 min on 15 cores for the release 1.1 run, 3 h 38 min for release 1.0's; `SIGNOFF_FLAGS=--release` passes the release flag) |
| `make release-figures`, `make readme-picture` | `runs/release.md` from the last `make signoff` (release 1.1's; release 1.0's is `runs/release_1.0.md`), and the README's picture from the routed top |

`build/` holds every result and may be a link to a cache folder; `make` rebuilds everything
from the committed files.

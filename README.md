# Silverfish-DFI

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes 4-bit
complex voltages of 256 antennas for eight fine channels over a credit-based link, forms a
32 x 32-pixel sky image per channel in eight identical lanes, and integrates pixel power until
the station's snapshot sync closes the integration. Each lane streams one antenna per cycle
through a complex gain and a seed-phasor multiply into a linear array of four pixel processors
that pass phasors neighbor to neighbor. The design is built in ASAP7 for 930 ps (1.075 GHz), and
a timing ECO on the frozen netlist takes it to 897 ps (1.115 GHz) for the next stepping.

![routed top from the release run: the M8 and M9 supply mesh over eight lanes in two rows of four, with the central channel across the middle](runs/silverfish_small.png)

Top 16, routed, from the clean-checkout run of `08ecfa5`: `runs/silverfish_top16_route.png`.

**Release 1.0 is commit `a4c2b33`.** One `make signoff SIGNOFF_FLAGS=--release`, from a fresh
clone of that commit with `build/` an empty link to a cache folder, rebuilt both levels of both
revisions from the RTL to GDS in 3 h 38 min and gave SIGNOFF PASS in `signoff run --release` on
`lane`, `silverfish`, `lane-eco` and `silverfish-eco` (`runs/release.md`). **The design is not
signed off, though:** the project's flat timing across the lane boundary fails at both periods, a
listed miss in `signoff/pending` after three routed attempts and one at the tree stage. Every
other own check that the run made passed. The RTL is frozen at `45382d9`. Every figure below
comes from that run's databases; the few checks run by hand on them afterwards are named.

**Main has moved on from the release and is not signed off either.** Commits after `a4c2b33`
build top 15 on the same RTL and lane layout: each configuration return gate is fenced with its
33 registers at its lane's `cfg_rdata` pins, the lanes' Liberty views are written as flat timing
reads them (input checks as derated tables on input slew, and an output hold margin beside each
view), and the lanes' side of the clock tree is built alike on both halves. Run stage by stage
with the make targets at `a4b738f` (not one clean-checkout `make signoff`), top 15 gives:

| top 15 (runs of `a4b738f`) | limit | 930 ps | 897 ps |
|---|---|---|---|
| flat timing, crossing setup and hold at SS | 0 ps | +8.9 ps, +7.0 ps | +7.9 ps, +6.8 ps |
| flat timing, worst hold at FF | 0 ps | **-5.6 ps** (`u_lane3` to the readout chain) | **-5.5 ps** |
| flat timing, worst setup (an ingest port path) | 0 ps | **-0.12 ps** | **-0.35 ps** |
| steering skew by lane, SS / FF | 5% of the period | 14.8 / 23.4 ps | 14.8 / 23.5 ps |
| return skew by lane, SS / FF | 5% of the period | 24.4 / 31.5 ps | 24.2 / 30.4 ps |
| sign-off, `silverfish` and `silverfish-eco` | SIGNOFF PASS | **fails** hold at FF (-5.9 ps, ingest inputs) and port-register skew (76.6 ps at SS); the record check failed on the new cell area and wire length, which `runs/signoff.csv` now holds, and every other check passes | **fails** the ingest inputs both ways (-3.5 ps setup at SS, -8.3 ps hold at FF) and the same port-register skew |
| instances the 897 ps rounds touch | at most 4% | | 62 (0.46%) |
| scan shift through every chain | every chain | pass | not run |

A trial of the 930 ps ECO rounds with the corrected hold search (`2289645`, in a flow variant
of its own) then passed flat timing in func mode: setup +0.26 ps at SS, hold +2.34 ps at FF,
skews by lane at most 31.1 ps (`runs/flat_timing.rst`). Shift mode, the 897 ps rounds and
sign-off were not run on it. Release 1.0 is the design of record until a clean-checkout run of
main passes.

**Top 16, the release candidate `08ecfa5`: every check passes but the record.** Top 15's
placement on a new clock tree (`1f3bc81`: a repair copy of a leaf buffer is tuned as a leaf of
its own), with port windows in the top's ECO rounds (`flow/common/eco.tcl`). An ingest input's
hold at FF and setup at SS bound the same short path from both sides, since the port budgets
count from the mean register and the derates of the two clock paths share nothing to credit; on
top 15 the path had 186 ps of data delay to spend at SS and needed 79 ps at FF, and its RVT hold
buffers ran too slow at SS for that. A window keeps the chain in SLVT, which drifts least between
the corners, and takes buffers and Vt steps in or out only while they raise the smaller of the
two margins (`runs/flat_timing.rst`). One `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone of `08ecfa5` (`build/` an empty link under /var/cache, 4 h 58 min beside other runs)
gave (`runs/release.rst`, `runs/release_candidate_08ecfa5.md`):

| top 16, clean-checkout run of `08ecfa5` | limit | 930 ps | 897 ps |
|---|---|---|---|
| `signoff run --release` | SIGNOFF PASS | lane PASS; silverfish **FAIL** on the record check only | lane-eco PASS; silverfish-eco **FAIL** on the record check only |
| record check | within 2% of `runs/signoff.csv` | cell area 2349.1 um2 against 2275.9 (+3.2%) | 2350.5 against 2276.3 (+3.3%) |
| sign-off slack, worst setup / hold, every mode and corner | 0 ps | +1.1 / +1.2 ps | +2.4 / +1.4 ps |
| sign-off port-register skew | 5% of the period | pass | pass |
| flat timing, setup SS / hold FF, func and shift | 0 ps | +5.08 / +3.62 ps, PASS | +3.93 / +3.62 ps, PASS |
| flat timing, crossing setup / hold | 0 ps | +5.20 / +14.15 ps | +7.19 / +20.40 ps |
| steering / return skew by lane, worst of SS and FF | 5% of the period | 23.3 / 35.3 ps | 23.3 / 35.4 ps |
| instances the 897 ps rounds touch | at most 4% | | 185 (1.27%) |
| scan shift through every chain | every chain | pass | pass |

So flat timing across the lane boundary is closed at both periods in a clean-checkout run, and
the top's timing signs off at both. The release was not cut: the record of the two tops still
held top 15's cell area. `runs/signoff.csv` on main now holds this run's figures (recorded with
`signoff run --record` on size, placement and routing from its databases), and the flow on main
is that of `08ecfa5`, file for file, so a clean-checkout run of main is expected to repeat this
one and pass; it has not been run. Release 1.0 stays the release of record until it does. A
build in `build/` beside the run, whose 930 ps rounds mixed two versions of the script, missed
hold by 1.5 ps at 897 ps; that and the trials are in `runs/flat_timing.rst`.

Release 1.0 figures, all from the release run:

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
| macro power (256x64 and 256x128: 2.5 mW, smaller: 1.5 mW) | each figure once | 19.656 mW, pass | 19.656 mW, pass (run by hand) |
| top setup and hold, routed, SS/TT/FF, both modes | 0 ps | +3.1 ps, +3.4 ps | +4.1 ps, +1.6 ps |
| top slew, capacitance | 320 ps, cells' limits | pass | pass |
| top clock-pin slew at TT, port-register skew | 60 ps, 46.5 ps | 32.9 ps, pass | 32.9 ps, pass |
| top static IR drop, lanes' power included | 1.7% per rail | 1.38% (9.65 mV, 374.6 mW) | 1.43% (9.99 mV, 382.4 mW) |
| top DRC, LVS, routing, levels | no class beyond a stock block's | pass | pass |
| instances the 897 ps ECO touches, against the 930 ps databases | at most 4% per level | | lane 34 (0.07%), top 106 (0.71%) |
| flat timing across the lane boundary (project's check) | 0 ps | **fail**: -33.8 ps setup, -12.0 ps hold (SS) | **fail**: -32.4 ps setup, -11.5 ps hold (SS) |
| skew from steering to the lanes' port registers | 5% of the period | 44.6 ps at SS, 38.5 ps at FF (46.5 ps) | 44.6 ps at SS, 38.4 ps at FF (44.85 ps) |
| skew from the lanes' outputs to the top's registers | 5% of the period | **fail**: 104.9 ps at SS, 76.8 ps at FF (46.5 ps) | **fail**: 104.8 ps at SS, 76.7 ps at FF (44.85 ps) |
| scan shift through every chain (35) | every chain | pass | pass |
| channels between lanes | at most 12 um | 11.88 um central, 11.99 um between columns | frozen |
| lane outline (frozen) | 23,000 um2 | 145.152 x 158.220 um (22,966 um2) | frozen |
| top outline | 226,000 um2 | 671.814 x 335.880 um (225,649 um2) | frozen |
| SLVT share of logic cells | at most 28% | lane 0.3%, top 7.3% | lane 0.4%, top 7.9% |
| line and branch coverage | at least 90% | lane 99.7% and 98.7%, top 99.8% and 99.4% | same |
| mutants caught | at least 85% | lane 93.3%, top 96.7% | same |

The run's chain of steps (`runs/release.md`, `runs/release.rst`): the lane to GDS 38.9 minutes,
its views 1.3, the top to GDS 47.6, the top's 930 ps ECO rounds 47.7, the top's sign-off 42.3
(DRC most of it), scan shift 18.4 and flat timing 11.3; the lane's ECO rounds (26.1 and 32.2)
and sign-off runs (14.6 and 15.2), and the top's 897 ps rounds (34.4) and sign-off (48.1), ran
beside that chain. Flat timing at 897 ps did not run inside `make signoff`: its step waited on
the 930 ps one and was left unrun when that failed. It ran by hand on the same databases after
the run and failed as at 930 ps; the step driver now waits for such steps to end, not to pass.
The SLVT shares above come from the floorplan check on the final databases, run by hand after
`make signoff`, once that check counted logic cells only (it had counted fillers, taps and
decaps too, and read the top at 2.0%).

What is closed: both levels of both revisions give SIGNOFF PASS with the release flag, which
takes every check that the configuration names (lock, design, bench, coverage, mutants,
gate-level simulation, size, equivalence, structure, crossings, placement, macros, grid, routing,
power, IR, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, exceptions, goals and
record, and frozen, rebuilt and levels where they apply). The own checks that pass on the
release run's databases: four-state, scan shift through every chain of both levels and both
revisions, the floorplan, scan and SLVT check, macro power, and the ECO instance count.

What is open:

- Flat timing (`runs/flat_timing.rst`). On release 1.0 it fails, a row of that release's `signoff/pending`: -33.8 ps of
  setup at SS on the beat bus into `u_lane3`, -12.0 ps of hold at SS from the lanes'
  configuration read data into `u_config_bus.g_return`, and a return skew of 104.9 ps at SS and
  76.8 ps at FF against 46.5 ps (-32.4 ps, -11.5 ps and 104.8 ps at 897 ps). The record splits
  that gap into its terms: the lanes' views left out the derates and the input slew in their
  input checks (47 ps of setup on the routed path of record), and an output arc cannot carry the
  lane's early path (20 to 33 ps of hold). Top 15 fixes the views, carries the hold term as a
  margin, and fences the return gates, which took both skews under 32 ps. It still fails flat
  timing by -5.6 ps of hold at FF on one readout path, which the ECO rounds never saw because
  they searched only the 500 worst paths under their targets (`flow/common/eco.tcl` now searches
  the lanes' paths on their own), and by -0.35 ps of setup on an ingest port path. Its own sign-off fails hold at FF on 16 ingest inputs and the
  port-register skew of two registers.
  Top 16 (the clean-checkout run of `08ecfa5`) passes flat timing at both periods in func and
  shift, and its sign-off passes every check but the record; no clean-checkout run of main has
  been made, so no release carries it yet.
- The lane has 45,255 cells against the estimate of 26,000, and `PROCESSORS` stays at 4,
  because P = 3 misses the throughput target (`runs/synthesis.rst`).
- Surviving mutants that no port shows are explained in `runs/mutants.rst`.
- Paths through the SRAMs rest on their typical-only views, so slack on those paths and the
  SRAMs' power are estimates.

Every figure of the release run's four sign-off reports equals the stage-by-stage record of
earlier commits (`runs/signoff.csv` at `a4c2b33`; on main the file now holds top 15's cell area
and wire length), and the ECO rounds printed the same figures and touched the same instances
(`runs/release.rst`).

The project's own checks, each with a self-test that breaks its input and sees it fail:
`scripts/check_floorplan.py` (floorplan, scan and SLVT targets; passes on the placed and final
databases of both levels and revisions), `scripts/four_state/run.py` (no control output unknown
after reset; both levels pass on the RTL), `scripts/scan_shift/scan_shift.py` (every chain
shifts; passes on both levels' final netlists of both revisions, `runs/scan_shift.rst`),
`scripts/flat_timing/flat_timing.py` (flat timing and clock skew across the lane boundary;
fails, `runs/flat_timing.rst`), `scripts/macro_power.py` (each SRAM's power against its figure;
passes on both lane revisions) and `scripts/eco_count.py` (instances an ECO touches, per round
and in total, held to 4%; passes at both levels). `make signoff` runs each of them; the release
run ran macro power on the 897 ps lane, flat timing at 897 ps and the floorplan check on the
final databases by hand afterwards; `make signoff` now runs the first two itself, whatever the
930 ps checks give.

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
beside the top's routing, and one of `62e7c04` in 625 s beside a flat timing self-test. The longest branch is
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
| `make signoff` | both levels of both revisions to GDS, the four whole sign-off runs and the own checks, timed (3 h 38 min on 15 cores for the release run; `SIGNOFF_FLAGS=--release` passes the release flag) |
| `make release-figures`, `make readme-picture` | `runs/release.md` from the last `make signoff`, and the README's picture from the routed top |

`build/` holds every result and may be a link to a cache folder; `make` rebuilds everything
from the committed files.

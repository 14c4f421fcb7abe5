# Silverfish-DFI

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes 4-bit
complex voltages of 256 antennas for eight fine channels over a credit-based link, forms a
32 x 32-pixel sky image per channel in eight identical lanes, and integrates pixel power until
the station's snapshot sync closes the integration. Each lane streams one antenna per cycle
through a complex gain and a seed-phasor multiply into a linear array of four pixel processors
that pass phasors neighbor to neighbor. The design is built in ASAP7 for 930 ps (1.075 GHz), and
a later timing ECO on the frozen netlist is to take it to 897 ps (1.115 GHz).

![placed top level, eight lanes in two rows](runs/silverfish_place.png)

**Status: not signed off.** Both levels are placed at 930 ps on their generated floorplans, and
the testbench and mutant analysis pass. Clock trees, routing, GDS and the whole sign-off run of
either level have not been completed yet. The figures below come from runs at commit `ae6318a`.
The lane's placement ran at `26ca792`, whose lane RTL and flow inputs are the same, and the
mutant analysis at `f88ee79`, before the readout changes of `ae6318a`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cycles per snapshot per lane, all lanes busy | at most 65,536 | 65,536 | `+test=workload`, sign-off bench |
| credit latency without back-pressure | at most 6 cycles | 6 | `+test=workload`, `+test=credit` |
| lane cells (estimate 26,000) | | 45,173 at synthesis | `runs/synthesis.rst` |
| top cells (estimate 12,000) | | 7,928 at synthesis | `runs/synthesis.rst` |
| lane setup slack at SS, placed, 930 ps | no worse than -46 ps | +33.8 ps | `runs/lane_place.rst` |
| top setup slack at SS, placed, 930 ps | no worse than -46 ps | +55.0 ps | `runs/silverfish_place.rst` |
| lane utilization | 54% | 52.9% placed | `runs/lane_place.rst` |
| channels between lanes | at most 12 um | 11.88 um central, 11.99 um between columns | `runs/silverfish_place.rst` |
| top outline | 2:1 | 671.814 x 335.880 um | `runs/silverfish_place.rst` |
| SLVT share per level | at most 28% | lane 0%, top 3.1%, placed | placement runs |
| mutants caught | at least 85% | 96.7% (29 of 30) | `runs/mutants.rst` |
| setup and hold, both modes, SS and FF, routed | 0 ps | not run yet | |
| static IR drop | 2.5% per rail, shared between levels | not run yet | |
| macro power (256x64 and 256x128: 2.5 mW, smaller: 1.5 mW) | | not run yet | |

The slack figures rest on estimated wires, ideal clocks and typical-only SRAM views, and the
top's on the lane's abstract, so they are estimates.

What is open:

- Clock trees, routing, GDS and `signoff run` of both levels, in both modes.
- Flat timing across the lane boundary, the scan shift simulation, the four-state reset
  simulation and the project's other scripts for targets that `signoff` does not measure.
- The lane has 45,173 cells against the estimate of 26,000, and `PROCESSORS` stays at 4,
  because P = 3 misses the throughput target (`runs/synthesis.rst`).
- One mutant survives: an inverted clock at one readout FIFO slot's clock gate, which moves
  that slot's write by half a cycle and which no zero-delay simulation can see
  (`runs/mutants.rst`).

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

It runs the model's self-test, checks that the committed bench data are what the generator
writes, runs `signoff run signoff/silverfish.toml --only lock,design,bench` and the mutant
analysis, takes the lane through global placement, holds the placed lane to the floorplan and
scan targets (`scripts/check_floorplan.py`, with a self-test on broken copies of the
database), and runs `signoff run --early` on both levels.

Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks |
| `make model-p3` (p5, p6) | the workload at another array size against the model |
| `make lane-place`, `make top-place` | a level through placement |
| `make signoff` | both levels to GDS and the whole sign-off run (hours) |

`build/` holds every result and may be a link to a cache folder; `make` rebuilds everything
from the committed files.

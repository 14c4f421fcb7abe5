# Silverfish-DFI

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes 4-bit
complex voltages of 256 antennas for eight fine channels over a credit-based link, forms a
32 x 32-pixel sky image per channel in eight identical lanes, and integrates pixel power until
the station's snapshot sync closes the integration. Each lane streams one antenna per cycle
through a complex gain and a seed-phasor multiply into a linear array of four pixel processors
that pass phasors neighbor to neighbor. The design is built in ASAP7 for 930 ps (1.075 GHz), and
a later timing ECO on the frozen netlist is to take it to 897 ps (1.115 GHz).

![placed top level, eight lanes in two rows](runs/silverfish_place.png)

**Status: not signed off.** Both levels are placed at 930 ps on their generated floorplans.
The lane has been routed to GDS twice. The first routing had one whole `signoff run` (SIGNOFF
FAIL, 19 checks passed), and the second, with the fixes from that run, was routed and partly
checked (`runs/lane_route.rst`). Every miss stands in `signoff/pending`. The top has a clock
tree and a global route without overflow, but no detailed route, GDS or sign-off run yet. The
figures below name their run and commit.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cycles per snapshot per lane, all lanes busy | at most 65,536 | 65,536 | `+test=workload`, sign-off bench, `a91a713` |
| credit latency without back-pressure | at most 6 cycles | 6 | `+test=workload`, `+test=credit`, `a91a713` |
| lane cells (estimate 26,000) | | 45,173 at synthesis | `runs/synthesis.rst`, `26ca792` |
| top cells (estimate 12,000) | | 7,928 at synthesis | `runs/synthesis.rst`, `ae6318a` |
| lane setup slack at SS, placed, 930 ps | no worse than -46 ps | +33.8 ps | `runs/lane_place.rst`, `26ca792` |
| top setup slack at SS, placed, 930 ps | no worse than -46 ps | +55.0 ps | `runs/silverfish_place.rst`, `ae6318a` |
| lane setup and hold, routed, SS and FF, both modes | 0 ps | -4.8 ps setup, -7.2 ps hold | `runs/lane_route.rst` run 2, `d0b5f62` |
| lane DRC and LVS | no class beyond a stock block's | pass, pass | `runs/lane_route.rst` runs 1 and 2 |
| lane utilization | 54% | 54.0% routed | `runs/lane_route.rst` run 1 |
| channels between lanes | at most 12 um | 11.88 um central, 11.99 um between columns | `runs/silverfish_place.rst` |
| top outline | 2:1 | 671.814 x 335.880 um | `runs/silverfish_place.rst` |
| SLVT share per level | at most 28% | lane 0%, top 3.1%, placed | `scripts/check_floorplan.py` |
| line and branch coverage | at least 90% | 98.3% and 95.6% | lane sign-off run 1 |
| mutants caught, top's draw | at least 85% | 96.7% (29 of 30) | `runs/mutants.rst`, `f88ee79` |
| mutants caught, lane's draw | at least 85% | 83.3% (25 of 30), tests added since | `runs/mutants.rst`, `7e4029f` |
| top setup and hold, routed | 0 ps | not routed yet | `runs/silverfish_route.rst` |
| static IR drop | 2.5% per rail, shared between levels | not measured, the power run timed out | `runs/lane_route.rst` |
| macro power (256x64 and 256x128: 2.5 mW, smaller: 1.5 mW) | | not measured, as above | |

Placed slack rests on estimated wires and ideal clocks, the top's on the lane's abstract, and
every figure on paths through the SRAMs on their typical-only views, so these are estimates.

What is open:

- The top: its clock tree is balanced at SS only and leaves -34.8 ps of hold with 1,734 hold
  buffers; global routing needed 55 minutes to clear the central channel, and on its routes
  setup missed by up to 468 ps on the beat bus to `u_lane7` (`runs/silverfish_route.rst`).
  No top detailed route, GDS or `signoff run` yet.
- The lane: the misses of its first sign-off run (`signoff/pending`). Power and IR need the
  workload on eight lanes of gates, which did not finish within the check's 40 minutes.
- Flat timing across the lane boundary has not run on routed data yet.
- Register bits that are always 0 (low bits of the rotation products and front-end phasors)
  stand in the RTL and fail the RTL-to-netlist comparison. The RTL is not frozen.
- The lane has 45,173 cells against the estimate of 26,000, and `PROCESSORS` stays at 4,
  because P = 3 misses the throughput target (`runs/synthesis.rst`).
- Surviving mutants that no port shows are explained in `runs/mutants.rst`.

The project's own checks: `scripts/check_floorplan.py` (floorplan, scan and SLVT targets),
`scripts/four_state/run.py` (no control output unknown after reset, both levels pass),
`scripts/scan_shift/scan_shift.py` (every chain of both levels shifts, `runs/scan_shift.rst`),
each with a self-test that breaks its input and sees it fail.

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
writes, runs `signoff run signoff/silverfish.toml --only lock,design,bench,coverage,mutants`,
takes the lane through detailed placement beside it, holds the placed lane to the floorplan,
scan and SLVT targets (`scripts/check_floorplan.py`, with its self-test on broken copies of
the database), writes the lane's abstract views, synthesizes the top and runs
`signoff run --early` on both levels. A run of `.ci/run` from a fresh clone of commit
`129afe0`, with an empty HOME, passed all 10 steps in 23 minutes on a machine running the top's
routing beside it, against an aim of 20 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks |
| `make model-p3` (p5, p6) | the workload at another array size against the model |
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-finish`, `make lane-abstract` | the lane to GDS, and its LEF and Liberty views |
| `make top-cts`, `make top-finish` | the top through its clock tree, and to GDS |
| `make four-state`, `make scan-shift` | the project's reset and scan shift simulations, with `-selftest` variants |
| `make signoff` | both levels to GDS and the whole sign-off run (hours; not yet completed) |

`build/` holds every result and may be a link to a cache folder; `make` rebuilds everything
from the committed files.

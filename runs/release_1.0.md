Written by `scripts/release_figures.py` from the reports of `make signoff SIGNOFF_FLAGS=--release` at commit `a4c2b33`.

| configuration | verdict | release run | checks passed | checks N/A | checks failed |
|---|---|---|---|---|---|
| lane | PASS | yes | 29 | 5 | 0 |
| silverfish | PASS | yes | 30 | 4 | 0 |
| lane-eco | PASS | yes | 30 | 4 | 0 |
| silverfish-eco | PASS | yes | 31 | 3 | 0 |

| figure | lane | silverfish | lane-eco | silverfish-eco |
|---|---|---|---|---|
| clk period (ns) | 0.930 | 0.930 | 0.897 | 0.897 |
| worst setup slack, every mode and corner (ps) | +4.2 | +3.1 | +2.2 | +4.1 |
| worst hold slack, every mode and corner (ps) | +1.0 | +3.4 | +1.4 | +1.6 |
| clock-pin slew, TT (ps) | 24.1 | 32.9 | 24.1 | 32.9 |
| static IR drop (%) | 0.65 | 1.38 | 0.67 | 1.43 |
| static IR drop (mV) | 4.52 | 9.65 | 4.68 | 9.99 |
| power on the workload, TT (mW) | 45.6 | 374.6 | 46.5 | 382.4 |
| cells at synthesis | 45,255 | 7,924 | 45,255 | 7,924 |
| placed cells | 46,416 | 14,852 | 46,428 | 14,855 |
| die area (um2) | 22,966 | 225,649 | 22,966 | 225,649 |
| utilisation (%) | 54.7 | 83.5 | 54.7 | 83.5 |
| DRC violations | 0 | 0 | 0 | 0 |
| router violations | 0 | 0 | 0 | 0 |
| cycles per snapshot |  | 65,536 |  | 65,536 |
| credit latency (cycles) | 6 | 6 | 6 | 6 |
| line coverage (%) | 99.7 | 99.8 | 99.7 | 99.8 |
| branch coverage (%) | 98.7 | 99.4 | 98.7 | 99.4 |
| mutants caught (%) | 93.3 | 96.7 | 93.3 | 96.7 |

| step | result | wall time (min) |
|---|---|---|
| four-state | pass | 0.0 |
| lane-finish | pass | 38.9 |
| lane-abstract | pass | 1.3 |
| lane-eco | pass | 26.1 |
| lane-eco-abstract | pass | 1.3 |
| lane-floorplan-check | pass | 0.0 |
| lane-signoff | pass | 14.6 |
| macro-power | pass | 0.0 |
| top-finish | pass | 47.6 |
| lane-eco897 | pass | 32.2 |
| lane-eco897-abstract | pass | 1.4 |
| eco-count-lane | pass | 0.1 |
| lane-eco-signoff | pass | 15.2 |
| top-eco | pass | 47.7 |
| top-floorplan-check | pass | 0.0 |
| top-eco897 | pass | 34.4 |
| eco-count-top | pass | 0.1 |
| floorplan-check-eco897 | pass | 0.0 |
| top-signoff | pass | 42.3 |
| scan-shift | pass | 18.4 |
| flat-timing | fail | 11.3 |
| scan-shift-eco897 | pass | 19.9 |
| flat-timing-eco897 | fail (not run, flat-timing failed) | 0.0 |
| top-eco-signoff | pass | 48.1 |
| whole run | | 218 |

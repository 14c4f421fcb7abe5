Written by `scripts/release_figures.py` from the reports of `make signoff SIGNOFF_FLAGS=--release` at commit `230f02f`.

| configuration | verdict | release run | checks passed | checks N/A | checks failed |
|---|---|---|---|---|---|
| lane | PASS | yes | 29 | 5 | 0 |
| silverfish | PASS | yes | 30 | 4 | 0 |
| lane-eco | PASS | yes | 30 | 4 | 0 |
| silverfish-eco | PASS | yes | 31 | 3 | 0 |

| figure | lane | silverfish | lane-eco | silverfish-eco |
|---|---|---|---|---|
| clk period (ns) | 0.930 | 0.930 | 0.897 | 0.897 |
| worst setup slack, every mode and corner (ps) | +4.2 | +1.1 | +2.2 | +2.4 |
| worst hold slack, every mode and corner (ps) | +1.0 | +1.2 | +1.4 | +1.4 |
| clock-pin slew, TT (ps) | 24.1 | 29.8 | 24.1 | 29.8 |
| static IR drop (%) | 0.65 | 1.35 | 0.67 | 1.38 |
| static IR drop (mV) | 4.52 | 9.43 | 4.68 | 9.63 |
| power on the workload, TT (mW) | 45.6 | 373.7 | 46.5 | 381.5 |
| cells at synthesis | 45,255 | 7,924 | 45,255 | 7,924 |
| placed cells | 46,416 | 14,533 | 46,428 | 14,533 |
| die area (um2) | 22,966 | 225,649 | 22,966 | 225,649 |
| utilisation (%) | 54.7 | 83.4 | 54.7 | 83.4 |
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
| lane-finish | pass | 50.6 |
| lane-abstract | pass | 6.3 |
| lane-eco | pass | 35.4 |
| lane-eco-abstract | pass | 6.5 |
| lane-floorplan-check | pass | 0.1 |
| lane-signoff | pass | 20.9 |
| macro-power | pass | 0.0 |
| top-finish | pass | 63.8 |
| lane-eco897 | pass | 44.0 |
| lane-eco897-abstract | pass | 5.2 |
| eco-count-lane | pass | 0.1 |
| top-eco | pass | 56.8 |
| top-floorplan-check | pass | 0.0 |
| lane-eco-signoff | pass | 19.2 |
| macro-power-eco897 | pass | 0.0 |
| top-signoff | pass | 52.7 |
| top-eco897 | pass | 67.6 |
| eco-count-top | pass | 0.2 |
| floorplan-check-eco897 | pass | 0.1 |
| scan-shift | pass | 19.6 |
| flat-timing | pass | 10.3 |
| scan-shift-eco897 | pass | 17.8 |
| flat-timing-eco897 | pass | 10.8 |
| top-eco-signoff | pass | 50.8 |
| whole run | | 296 |

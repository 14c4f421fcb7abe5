# Silverfish-DFI: model, bench, sign-off and the flow of both levels.
SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

.PHONY: all model-test cases cases-check bench ci-function mutants early signoff ci clean ir-map

all: signoff

include flow/lane.mk
include flow/silverfish.mk
include flow/handoff.mk
include scripts/scan_shift.mk
include scripts/four_state.mk
include scripts/flat_timing.mk
include scripts/macro_power.mk
include scripts/eco_count.mk

# MODEL AND BENCH DATA
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

# The committed bench data must be what the generator writes today.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/generate_cases.py --processors 4 --output build/cases-check
	diff -r -q build/cases-check tests/cases

# SIGN-OFF OF THE FUNCTION
bench:
	signoff run signoff/silverfish.toml --only lock,design,bench --out build/signoff/bench

ci-function:
	signoff run signoff/silverfish.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

early: lane-early top-early

# Both levels to GDS, both whole sign-off runs and the project's own checks (hours).
signoff:
	scripts/signoff.sh

ci:
	scripts/ci.sh

# Verdicts, figures and step times of the last make signoff, and the README's small picture of
# the routed top. RELEASE_COMMIT names the commit that run was made from.
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_COMMAND ?= make signoff SIGNOFF_FLAGS=--release
.PHONY: release-figures readme-picture
release-figures:
	$(PYTHON) scripts/release_figures.py --report lane=build/signoff/lane/report.json \
		--report silverfish=build/signoff/silverfish/report.json \
		--report lane-eco=build/signoff/lane-eco/report.json \
		--report silverfish-eco=build/signoff/silverfish-eco/report.json \
		--report lane-eco860=build/signoff/lane-eco860/report.json \
		--report silverfish-eco860=build/signoff/silverfish-eco860/report.json \
		--times build/signoff_times.txt --commit $(RELEASE_COMMIT) \
		--command "$(SIGNOFF_COMMAND)" > runs/release.md.tmp
	mv runs/release.md.tmp runs/release.md

readme-picture:
	klayout -zz -r scripts/scale_image.py -rd source=$(TOP_BUILD)/reports/asap7/silverfish/eco/final_all.webp.png \
		-rd out=runs/silverfish_small.png -rd width=700

# The lane's early run takes the globally placed database, so that it runs beside detailed
# placement. CI does not place the top, so the top's early run takes its synthesized netlist.
.PHONY: ci-lane-early ci-top-early
ci-lane-early: lane-gpl
	signoff run signoff/lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j 2 \
		--out build/signoff/ci-lane-early

ci-top-early: top-synth
	signoff run signoff/silverfish.toml --early $(TOP_BUILD)/synth.v -j 1 --out build/signoff/ci-top-early

# FLOORPLAN AND SCAN TARGETS
# The placed lane against the specification's floorplan and scan targets; the self-test breaks
# a copy of the database once for each rule and must see each fail.
LANE_PLACED_ODB = $(LANE_RESULTS)/3_place.odb
.PHONY: lane-check-floorplan top-check-floorplan check-floorplan-selftest
lane-check-floorplan: lane-place
	openroad -python -exit scripts/check_floorplan.py lane $(LANE_PLACED_ODB) flow/lane/config.mk

top-check-floorplan:
	openroad -python -exit scripts/check_floorplan.py silverfish $(TOP_RESULTS)/3_place.odb flow/silverfish/config.mk

check-floorplan-selftest: lane-place
	openroad -python -exit scripts/check_floorplan.py lane $(LANE_PLACED_ODB) flow/lane/config.mk --selftest

# The top's IR drop map from its last sign-off run, the worst drop of both rails in 2 um bins.
IR_MAP_RUN ?= build/signoff/silverfish
ir-map:
	$(PYTHON) scripts/ir_map.py $(IR_MAP_RUN)/ir runs/silverfish_ir.png

clean:
	rm -rf build/*

# OTHER ARRAY SIZES
# The sign-off bench cannot override PROCESSORS, so these runs build a copy of the RTL with
# another default and check the workload against the model at that size.
.PHONY: model-p3 model-p5 model-p6
model-p3 model-p5 model-p6: model-p%: bench
	scripts/run_processors.sh $*

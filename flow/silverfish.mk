TOP_BUILD ?= build/silverfish
TOP_RESULTS := $(TOP_BUILD)/results/asap7/silverfish/base

# Four threads while the lane is still being placed, eight after.
TOP_CORES ?= $(if $(wildcard build/lane/results/asap7/lane/base/3_place.odb),8,4)

# LANE VIEWS
TOP_LANE_DIRS = build/lane $(wildcard build/lane/results/asap7/lane/*)
TOP_LANE_LEF ?= $(firstword $(wildcard $(addsuffix /lane.lef,$(TOP_LANE_DIRS))))
TOP_LANE_LIB_SLOW ?= $(firstword $(wildcard $(addsuffix /lane_slow.lib,$(TOP_LANE_DIRS))))
TOP_LANE_LIB_FAST ?= $(firstword $(wildcard $(addsuffix /lane_fast.lib,$(TOP_LANE_DIRS))))
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)
# Every stage times the top on the views, and the tree stage tunes to the insertion beside them.
TOP_LANE_TIMING = $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST) \
	$(TOP_LANE_LIB_SLOW:.lib=.insertion) $(TOP_LANE_LIB_FAST:.lib=.insertion)

# TOOLS
# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform overwrites a
# configuration's list, so the list is given here.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/silverfish/config.mk \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	TOP_BUILD=$(abspath $(TOP_BUILD)) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
	LANE_LIB_SLOW=$(abspath $(TOP_LANE_LIB_SLOW)) \
	LANE_LIB_FAST=$(abspath $(TOP_LANE_LIB_FAST))
TOP_PYTHON = openroad -python -exit -no_splash -threads $(TOP_CORES)
TOP_STAMP = python3 flow/common/stamp.py

# STAGE INPUTS
TOP_CONFIG = flow/silverfish/config.mk constraints/silverfish.sdc flow/silverfish/synth_canonicalize.tcl
TOP_SYNTH_INPUTS = design.json $(wildcard rtl/*.sv) $(TOP_CONFIG) $(TOP_LANE_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_CONFIG) $(TOP_LANE_VIEWS) \
	flow/silverfish/floorplan.py flow/silverfish/pdn.tcl \
	flow/common/scan.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) $(TOP_LANE_TIMING) \
	flow/silverfish/scan_stitch.tcl flow/silverfish/global_connect.tcl flow/common/scan.tcl \
	flow/silverfish/report_place.tcl 	flow/common/layout_boxes.tcl flow/common/layout_image.py

.PHONY: top-synth top-floorplan top-place top-cts top-early top-clean FORCE

FORCE:

$(TOP_BUILD)/%.hash: FORCE
	@$(TOP_STAMP) $@ $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS) --text "$(TOP_DONT_USE)"

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/floorplan.odb

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
# The database starts here, because it needs the lane's LEF. floorplan.py sizes the outline
# from the lane, then places the lanes, pins and scan flops, and after the power grid writes the
# bump feed points into the sign-off configuration.
top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_ORFS) do-1_synth
	$(TOP_PYTHON) flow/silverfish/floorplan.py -- outline $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/outline.mk
	$(TOP_ORFS) do-2_1_floorplan
	$(TOP_PYTHON) flow/silverfish/floorplan.py -- place $(TOP_RESULTS)/2_1_floorplan.odb \
		$(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_BUILD)/bump_grid.tcl
	$(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(TOP_PYTHON) flow/silverfish/floorplan.py -- sources $(TOP_RESULTS)/2_floorplan.odb signoff/silverfish.toml
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# The report lists the worst paths at each corner, and the picture shows lanes, cells and pins.
TOP_PLACE_IMAGE ?= runs/silverfish_place.png

top-place: $(TOP_BUILD)/placed.odb

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.hash
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/silverfish/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	ODB=$(TOP_RESULTS)/3_place.odb BOXES=$(TOP_BUILD)/place_boxes.txt \
		openroad -exit flow/common/layout_boxes.tcl > $(TOP_BUILD)/place_boxes.log
	klayout -zz -r flow/common/layout_image.py -rd boxes=$(TOP_BUILD)/place_boxes.txt \
		-rd out=$(TOP_PLACE_IMAGE)
	cp $(TOP_RESULTS)/3_place.odb $@

# CLOCK TREE
TOP_CTS_INPUTS = $(TOP_BUILD)/placed.odb $(TOP_CONFIG) $(TOP_LANE_TIMING) flow/silverfish/clock_tree.tcl \
	flow/silverfish/post_cts.tcl flow/silverfish/clock_report.tcl

top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/placed.odb

# The clock report gives each group's latency at SS and FF, one corner a session.
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_ORFS) do-cts
	for corner in slow fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/silverfish/clock_report.tcl \
			RUN_LOG_NAME_STEM=4_clock_report_$$corner CORNERS=$$corner CLOCK_REPORT_STAGE=4_cts || exit 1; \
	done
	cp $(TOP_RESULTS)/4_cts.odb $@

# ROUTING AND FINISH
TOP_ROUTE_INPUTS = $(TOP_BUILD)/cts.odb $(TOP_CONFIG) $(TOP_LANE_TIMING) flow/silverfish/route_layers.tcl
TOP_FINISH_INPUTS = $(TOP_BUILD)/route.odb $(TOP_CONFIG) $(TOP_LANE_TIMING) flow/silverfish/final_report.tcl

.PHONY: top-route top-finish

top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/cts.odb

# TOP_ROUTE_REPAIR=0 leaves out the repair at global route, as in the first full pass.
TOP_ROUTE_REPAIR ?= 1

# The global router's layer adjustments are set for this stage alone (route_layers.tcl), so that
# placement keeps the platform's.
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(TOP_ORFS) do-route SKIP_INCREMENTAL_REPAIR=$(if $(filter 1,$(TOP_ROUTE_REPAIR)),0,1) \
		PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/silverfish/route_layers.tcl
	cp $(TOP_RESULTS)/5_route.odb $@

top-finish: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/finish.hash: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.hash
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $@

# EARLY SIGN-OFF
# Constraints and taps on the placed database, or on the netlist before there is one.
top-early:
	signoff run signoff/silverfish.toml --early $(if $(wildcard $(TOP_BUILD)/placed.odb),$(TOP_BUILD)/placed.odb,$(TOP_BUILD)/synth.v)

top-clean:
	rm -rf $(TOP_BUILD)

# TIMING ECO
# The top is built on the base lane's views. Its ECO rounds read the views of an ECO lane, whose
# interface is frozen, repair the routed top on extracted parasitics, and merge that lane's GDS.
# flow/common/eco.tcl is the lane's round script, with the top's own targets, and it reads the
# top's constraints again on each round's parasitics (ECO_SDC). The 930 ps closure starts from
# the finished top with the 930 ps ECO lane, and its first round balances the clock on the
# routed wires (flow/silverfish/clock_balance.tcl). The 897 ps stepping starts from that closure
# with the 897 ps lane, reads its own constraints and leaves the clock tree as it is.
TOP_ECO_ROUNDS ?= 4
TOP_ECO897_ROUNDS ?= 4

# $(1) variant, $(2) lane results folder with its views and GDS. Paths that a lane launches read
# hold better on its views than flat, by the margin that the lane's abstract stage writes beside
# each corner's view, so the rounds hold them at each corner to the plain target of 3 ps plus
# that corner's margin. The largest of them bounds the rounds' path searches.
top_eco_orfs = $(TOP_ORFS) FLOW_VARIANT=$(1) \
	LANE_LIB_SLOW=$(abspath $(2)/lane_slow.lib) \
	LANE_LIB_FAST=$(abspath $(2)/lane_fast.lib) \
	ECO_TYP_LIBS=$(abspath $(2)/lane_typ.lib) \
	ADDITIONAL_GDS=$(abspath $(2)/6_final.gds) \
	ECO_MACRO_HOLD_TARGET=$$(cat $(TOP_BUILD)/results/asap7/silverfish/$(1)/macro_hold_target) \
	ECO_MACRO_HOLD_TARGETS="$$(cat $(TOP_BUILD)/results/asap7/silverfish/$(1)/macro_hold_targets)" \
	$(TOP_ECO_TARGETS)
# Port paths are judged at sign-off's reference register and flat timing's mean at each corner
# (ECO_PORT_REFERENCES). Flat timing gives the lanes' registers the top's leaf transition at the
# lanes' clock pins, where the lane's own abstract session drives its clock with none: in the
# 860 ps flat timing of the new base (6d893e2) its reference came 7.5 ps later at SS and 3.0 ps
# later at FF (late latencies) than the lanes' taps plus their own insertion, which
# ECO_FLAT_LANE_TERMS adds.
# With port paths judged there, the windows' setup floor covers only the routed drift of a
# round's own edits: at 8 ps it stopped scan_in[33]'s window into the readout FIFO at -1.0 ps of
# hold beside 3.9 ps of setup (a fifth 860 ps round on the new base, judged at the references).
TOP_ECO_TARGETS = ECO_HOLD_TARGET=3.0 ECO_PORT_HOLD_TARGET=3.0 ECO_PORT_WINDOW=1 \
	ECO_WINDOW_SETUP_FLOOR=4.0 ECO_SETUP_TARGET=2.0 ECO_PORT_REFERENCES=1 \
	ECO_FLAT_LANE_TERMS='slow 7.5 fast 3.0'

# $(1) variant, $(2) start folder, $(3) constraints for the rounds, $(4) lane results folder,
# $(5) rounds, $(6) further settings of the round script
define top_eco_rounds
	rm -rf $(TOP_BUILD)/results/asap7/silverfish/$(1) $(TOP_BUILD)/reports/asap7/silverfish/$(1)
	mkdir -p $(TOP_BUILD)/results/asap7/silverfish/$(1)
	cp $(2)/6_final.odb $(2)/6_final.spef $(TOP_BUILD)/results/asap7/silverfish/$(1)/
	cp $(3) $(TOP_BUILD)/results/asap7/silverfish/$(1)/6_final.sdc
	python3 -c 'import sys; print(f"{3.0 + max(float(open(path).read()) for path in sys.argv[1:]):.2f}")' \
		$(4)/lane_slow.hold_margin $(4)/lane_fast.hold_margin > $(TOP_BUILD)/results/asap7/silverfish/$(1)/macro_hold_target
	for corner in slow fast typ; do \
		python3 -c 'import sys; print(f"{sys.argv[1]} {3.0 + float(open(sys.argv[2]).read()):.2f}")' \
			$$corner $(4)/lane_$$corner.hold_margin || exit 1; \
	done | tr '\n' ' ' > $(TOP_BUILD)/results/asap7/silverfish/$(1)/macro_hold_targets
	last=6_final; \
	for round in $$(seq 1 $(5)); do \
		$(call top_eco_orfs,$(1),$(4)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_round.tcl ECO_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
			RUN_LOG_NAME_STEM=eco_$$round ECO_ROUND=$$round ECO_REPAIR_DESIGN_ROUNDS=$(5) $(6) || exit 1; \
		if [ -f $(TOP_BUILD)/results/asap7/silverfish/$(1)/eco_done ]; then break; fi; \
		last=eco_round_$$round; \
	done; \
	cp $(TOP_BUILD)/results/asap7/silverfish/$(1)/$$last.odb $(TOP_BUILD)/results/asap7/silverfish/$(1)/6_1_fill.odb
	cp $(TOP_BUILD)/results/asap7/silverfish/$(1)/6_final.sdc $(TOP_BUILD)/results/asap7/silverfish/$(1)/6_1_fill.sdc
	$(call top_eco_orfs,$(1),$(4)) do-6_report do-gds
endef

# The 930 ps closure judges flat timing's reference at its widest (ECO_FLAT_SPREAD), which its
# windows have room for.
TOP_ECO_SETTINGS = ECO_SDC=$(abspath constraints/silverfish.sdc) \
	ECO_ROUND1_TCL=$(abspath flow/silverfish/clock_balance.tcl) ECO_FLAT_SPREAD=1
TOP_ECO897_SETTINGS = ECO_SDC=$(abspath constraints/eco/silverfish.sdc) ECO_ISOLATE_FANOUT=32

TOP_ECO_LANE ?= build/lane/results/asap7/lane/eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/silverfish/eco
TOP_ECO_INPUTS = $(TOP_BUILD)/final.odb flow/common/eco.tcl flow/common/eco_round.tcl flow/silverfish/clock_balance.tcl $(TOP_CONFIG) \
	$(addprefix $(TOP_ECO_LANE)/,lane_slow.lib lane_fast.lib lane_typ.lib lane_slow.hold_margin lane_fast.hold_margin lane_typ.hold_margin lane_slow.insertion lane_fast.insertion 6_final.gds 6_final.v)
TOP_ECO897_LANE ?= build/lane/results/asap7/lane/eco897
TOP_ECO897_INPUTS = $(TOP_BUILD)/eco.odb flow/common/eco.tcl flow/common/eco_round.tcl $(TOP_CONFIG) constraints/eco/silverfish.sdc \
	$(addprefix $(TOP_ECO897_LANE)/,lane_slow.lib lane_fast.lib lane_typ.lib lane_slow.hold_margin lane_fast.hold_margin lane_typ.hold_margin lane_slow.insertion lane_fast.insertion 6_final.gds 6_final.v)

.PHONY: top-eco top-eco897

top-eco: $(TOP_BUILD)/eco.odb

# The rounds' settings count as inputs too.
$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/final.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_ECO_INPUTS) --text "$(TOP_DONT_USE) $(TOP_ECO_TARGETS) $(TOP_ECO_ROUNDS) $(subst $(CURDIR)/,,$(TOP_ECO_SETTINGS))"

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	$(call top_eco_rounds,eco,$(TOP_RESULTS),$(TOP_RESULTS)/6_final.sdc,$(TOP_ECO_LANE),$(TOP_ECO_ROUNDS),$(TOP_ECO_SETTINGS))
	cp $(TOP_ECO_RESULTS)/6_final.odb $@

top-eco897: $(TOP_BUILD)/eco897.odb

$(TOP_BUILD)/eco897.hash: $(TOP_BUILD)/eco.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_ECO897_INPUTS) --text "$(TOP_DONT_USE) $(TOP_ECO_TARGETS) $(TOP_ECO897_ROUNDS) $(subst $(CURDIR)/,,$(TOP_ECO897_SETTINGS))"

$(TOP_BUILD)/eco897.odb: $(TOP_BUILD)/eco897.hash
	$(call top_eco_rounds,eco897,$(TOP_ECO_RESULTS),constraints/eco/silverfish.sdc,$(TOP_ECO897_LANE),$(TOP_ECO897_ROUNDS),$(TOP_ECO897_SETTINGS))
	cp $(TOP_BUILD)/results/asap7/silverfish/eco897/6_final.odb $@

# The 860 ps grade starts from the 930 ps closure with the 860 ps lane, as the 897 ps stepping
# does, and leaves the clock tree as it is.
TOP_ECO860_ROUNDS ?= 4
# The grade's windows also step their chains by drive strength within SLVT and take the path's
# gates to SLVT (ECO_WINDOW_SIZES, flow/common/eco.tcl).
TOP_ECO860_SETTINGS = ECO_SDC=$(abspath constraints/eco860/silverfish.sdc) ECO_ISOLATE_FANOUT=32 \
	ECO_WINDOW_SIZES=1
TOP_ECO860_LANE ?= build/lane/results/asap7/lane/eco860
TOP_ECO860_INPUTS = $(TOP_BUILD)/eco.odb flow/common/eco.tcl flow/common/eco_round.tcl $(TOP_CONFIG) constraints/eco860/silverfish.sdc \
	$(addprefix $(TOP_ECO860_LANE)/,lane_slow.lib lane_fast.lib lane_typ.lib lane_slow.hold_margin lane_fast.hold_margin lane_typ.hold_margin lane_slow.insertion lane_fast.insertion 6_final.gds 6_final.v)

.PHONY: top-eco860
top-eco860: $(TOP_BUILD)/eco860.odb

$(TOP_BUILD)/eco860.hash: $(TOP_BUILD)/eco.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_ECO860_INPUTS) --text "$(TOP_DONT_USE) $(TOP_ECO_TARGETS) $(TOP_ECO860_ROUNDS) $(subst $(CURDIR)/,,$(TOP_ECO860_SETTINGS))"

$(TOP_BUILD)/eco860.odb: $(TOP_BUILD)/eco860.hash
	$(call top_eco_rounds,eco860,$(TOP_ECO_RESULTS),constraints/eco860/silverfish.sdc,$(TOP_ECO860_LANE),$(TOP_ECO860_ROUNDS),$(TOP_ECO860_SETTINGS))
	cp $(TOP_BUILD)/results/asap7/silverfish/eco860/6_final.odb $@

# Clock latency by group on a routed variant and its parasitics, one corner a session.
TOP_CLOCK_VARIANT ?= eco
TOP_CLOCK_LANE ?= $(TOP_ECO_LANE)
.PHONY: top-clock-report
top-clock-report:
	for corner in slow fast; do \
		$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) LANE_LIB_SLOW=$(abspath $(TOP_CLOCK_LANE)/lane_slow.lib) \
			LANE_LIB_FAST=$(abspath $(TOP_CLOCK_LANE)/lane_fast.lib) run RUN_SCRIPT=$(CURDIR)/flow/silverfish/clock_report.tcl \
			RUN_LOG_NAME_STEM=clock_report_$$corner CORNERS=$$corner CLOCK_REPORT_STAGE=6_final || exit 1; \
	done

# Lane partition through OpenROAD-flow-scripts. Each stage reruns when the content of its inputs
# changes: a stamp holds their hash and is rewritten only when the hash moves.

LANE_BUILD ?= build/lane
LANE_CORES ?= 4
LANE_RESULTS = $(LANE_BUILD)/results/asap7/lane/base
LANE_STAMPS = $(LANE_BUILD)/stamps
LANE_STAMP = python3 flow/common/stamp.py

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
# Repair may size the SDFH scan flops that replace the plain ones after the floorplan.
# Synthesis maps to LVT alone: ABC sees no cost in SLVT and spread it over 40% of the cells,
# against a cap of 28%. Timing repair then brings in SLVT only where a path needs it.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
LANE_SYNTH_DONT_USE = $(LANE_DONT_USE) SDF* *_ASAP7_75t_R *_ASAP7_75t_SL
LANE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(abspath $(LANE_BUILD)) \
	LANE_BUILD=$(abspath $(LANE_BUILD)) \
	NUM_CORES=$(LANE_CORES)
LANE_ORFS = $(LANE_FLOW) DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_ORFS_SYNTH = $(LANE_FLOW) DONT_USE_CELLS="$(LANE_SYNTH_DONT_USE)"

LANE_KIT_LIBS = $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram_256x64 fakeregfile_128x64,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lane.json"))["files"]))')
LANE_CONFIG = flow/lane/config.mk designs/lane.json

.PHONY: lane-liberty lane-synth lane-floorplan lane-gpl lane-place lane-place-report lane-place-image lane-cts lane-route \
	lane-finish lane-early lane-clean FORCE
FORCE:

# MACRO LIBERTY
$(LANE_STAMPS)/liberty.sha: FORCE
	@$(LANE_STAMP) $@ flow/common/strip_macro_power.py $(LANE_KIT_LIBS)

$(LANE_STAMPS)/liberty.done: $(LANE_STAMPS)/liberty.sha
	python3 flow/common/strip_macro_power.py $(LANE_BUILD)/macros $(LANE_KIT_LIBS)
	touch $@

lane-liberty: $(LANE_STAMPS)/liberty.done

# SYNTHESIS
$(LANE_STAMPS)/synth.sha: $(LANE_STAMPS)/liberty.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/liberty.sha $(LANE_RTL) $(LANE_CONFIG) constraints/lane.sdc \
		--text "$(LANE_SYNTH_DONT_USE)"

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha $(LANE_STAMPS)/liberty.done
	$(LANE_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

lane-synth: $(LANE_STAMPS)/synth.done

# FLOORPLAN
# flow/lane/floorplan.py sizes the die from the synthesized netlist before the flow's floorplan.
LANE_INTERFACE = $(wildcard flow/lane/interface.json flow/lane/interface_pins.tcl)
LANE_FLOORPLAN_INPUTS = flow/lane/floorplan.py flow/lane/pdn.tcl flow/lane/scan_swap.tcl flow/common/scan.tcl \
	$(LANE_INTERFACE)

$(LANE_STAMPS)/floorplan.sha: $(LANE_STAMPS)/synth.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/synth.sha $(LANE_FLOORPLAN_INPUTS) --text "$(LANE_DONT_USE)"

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sha $(LANE_STAMPS)/synth.done
	openroad -python -exit flow/lane/floorplan.py $(if $(LANE_INTERFACE),--interface flow/lane/interface.json) \
		$(LANE_RESULTS)/1_synth.odb $(LANE_BUILD)/floorplan
	$(LANE_ORFS) do-floorplan
	touch $@

lane-floorplan: $(LANE_STAMPS)/floorplan.done

# PLACEMENT
# Global placement stands alone for CI, which stops there.
$(LANE_STAMPS)/gpl.sha: $(LANE_STAMPS)/floorplan.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/floorplan.sha flow/lane/scan_stitch.tcl

$(LANE_STAMPS)/gpl.done: $(LANE_STAMPS)/gpl.sha $(LANE_STAMPS)/floorplan.done
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

lane-gpl: $(LANE_STAMPS)/gpl.done

$(LANE_STAMPS)/place.sha: $(LANE_STAMPS)/gpl.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/gpl.sha flow/lane/global_connect.tcl

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sha $(LANE_STAMPS)/gpl.done
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

lane-place: $(LANE_STAMPS)/place.done

lane-place-report: $(LANE_STAMPS)/place.done
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

lane-place-image: $(LANE_STAMPS)/place.done
	ODB=$(LANE_RESULTS)/3_place.odb BOXES=$(LANE_BUILD)/place_boxes.txt \
		openroad -exit flow/common/layout_boxes.tcl > $(LANE_BUILD)/place_boxes.log
	klayout -zz -r flow/common/layout_image.py -rd boxes=$(LANE_BUILD)/place_boxes.txt \
		-rd out=runs/lane_place.png

# CLOCK TREE, ROUTING AND FINISH
$(LANE_STAMPS)/cts.sha: $(LANE_STAMPS)/place.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/place.sha flow/lane/post_cts.tcl

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sha $(LANE_STAMPS)/place.done
	$(LANE_ORFS) do-cts
	touch $@

lane-cts: $(LANE_STAMPS)/cts.done

$(LANE_STAMPS)/route.sha: $(LANE_STAMPS)/cts.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/cts.sha

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.sha $(LANE_STAMPS)/cts.done
	$(LANE_ORFS) do-route
	touch $@

lane-route: $(LANE_STAMPS)/route.done

$(LANE_STAMPS)/finish.sha: $(LANE_STAMPS)/route.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/route.sha

$(LANE_STAMPS)/finish.done: $(LANE_STAMPS)/finish.sha $(LANE_STAMPS)/route.done
	$(LANE_ORFS) do-finish do-gds
	touch $@

lane-finish: $(LANE_STAMPS)/finish.done

# EARLY SIGN-OFF
# Constraints and taps on the placed database.
lane-early: $(LANE_STAMPS)/place.done
	signoff run signoff/lane.toml --early $(LANE_RESULTS)/3_place.odb

lane-clean:
	rm -rf $(LANE_BUILD)

# ABSTRACT VIEWS
# LEF and a Liberty view per corner for the top, each corner in a session of its own. The stage
# that gives them is the placed lane for the trial top, and the finished lane once there is one.
LANE_ABSTRACT_STAGE ?= $(if $(wildcard $(LANE_STAMPS)/finish.done),6_final,3_place)
LANE_ABSTRACT_FROM = $(if $(filter 6_final,$(LANE_ABSTRACT_STAGE)),finish,place)

$(LANE_STAMPS)/abstract.sha: $(LANE_STAMPS)/$(LANE_ABSTRACT_FROM).sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/$(LANE_ABSTRACT_FROM).sha flow/lane/abstract.tcl --text "$(LANE_ABSTRACT_STAGE)"

$(LANE_STAMPS)/abstract.done: $(LANE_STAMPS)/abstract.sha $(LANE_STAMPS)/$(LANE_ABSTRACT_FROM).done
	for corner in slow fast typ; do \
		$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			CORNERS=$$corner LANE_ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) \
			LANE_ABSTRACT_DIR=$(abspath $(LANE_BUILD)) || exit 1; \
	done
	touch $@

.PHONY: lane-abstract
lane-abstract: $(LANE_STAMPS)/abstract.done

# TIMING ECO
# flow/common/eco.tcl repairs the finished lane on its extracted parasitics and reroutes what
# changed, one round a session, in a flow variant of its own. The rounds stop once a round finds
# the targets met, and the last database goes through the flow's final report and GDS. The
# 930 ps closure starts from the finished lane; the 897 ps stepping starts from that closure and
# reads its own constraints.
LANE_ECO_RESULTS = $(LANE_BUILD)/results/asap7/lane/eco
LANE_ECO897_RESULTS = $(LANE_BUILD)/results/asap7/lane/eco897
# A round that finds the targets met edits nothing and ends the rounds.
LANE_ECO_ROUNDS ?= 3

# $(1) variant, $(2) start folder, $(3) constraints for the rounds, $(4) rounds, $(5) further
# settings of the round script
define lane_eco_rounds
	rm -rf $(LANE_BUILD)/results/asap7/lane/$(1) $(LANE_BUILD)/reports/asap7/lane/$(1)
	mkdir -p $(LANE_BUILD)/results/asap7/lane/$(1)
	cp $(2)/6_final.odb $(2)/6_final.spef $(LANE_BUILD)/results/asap7/lane/$(1)/
	cp $(3) $(LANE_BUILD)/results/asap7/lane/$(1)/6_final.sdc
	last=6_final; \
	for round in $$(seq 1 $(4)); do \
		$(LANE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_round.tcl ECO_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
			RUN_LOG_NAME_STEM=eco_$$round ECO_ROUND=$$round $(5) || exit 1; \
		if [ -f $(LANE_BUILD)/results/asap7/lane/$(1)/eco_done ]; then break; fi; \
		last=eco_round_$$round; \
	done; \
	cp $(LANE_BUILD)/results/asap7/lane/$(1)/$$last.odb $(LANE_BUILD)/results/asap7/lane/$(1)/6_1_fill.odb
	cp $(LANE_BUILD)/results/asap7/lane/$(1)/6_final.sdc $(LANE_BUILD)/results/asap7/lane/$(1)/6_1_fill.sdc
	$(LANE_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# $(1) variant, $(2) constraints that the views are written from
define lane_variant_abstract
	for corner in slow fast typ; do \
		$(LANE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner LANE_ABSTRACT_STAGE=6_final \
			LANE_SDC_FILE=$(abspath $(2)) \
			LANE_ABSTRACT_DIR=$(abspath $(LANE_BUILD)/results/asap7/lane/$(1)) || exit 1; \
	done
endef

.PHONY: lane-eco lane-eco-abstract lane-eco897
$(LANE_STAMPS)/eco.sha: $(LANE_STAMPS)/finish.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/finish.sha flow/common/eco.tcl flow/common/eco_round.tcl --text "$(LANE_ECO_ROUNDS)"

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.sha $(LANE_STAMPS)/finish.done
	$(call lane_eco_rounds,eco,$(LANE_RESULTS),$(LANE_RESULTS)/6_final.sdc,$(LANE_ECO_ROUNDS))
	touch $@

lane-eco: $(LANE_STAMPS)/eco.done

# The ECO lane's views, beside its database, for the top's own ECO and sign-off.
$(LANE_STAMPS)/eco_abstract.sha: $(LANE_STAMPS)/eco.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/eco.sha flow/lane/abstract.tcl constraints/lane.sdc

$(LANE_STAMPS)/eco_abstract.done: $(LANE_STAMPS)/eco_abstract.sha $(LANE_STAMPS)/eco.done
	$(call lane_variant_abstract,eco,constraints/lane.sdc)
	touch $@

lane-eco-abstract: $(LANE_STAMPS)/eco_abstract.done

.PHONY: lane-eco897-abstract
# The 897 ps rounds read the constraints again on each round's parasitics, and take the
# non-critical loads of a net over 32 loads on a failing path off its driver.
LANE_ECO897_ROUNDS ?= 5
LANE_ECO897_SETTINGS = ECO_SDC=$(abspath constraints/eco/lane.sdc) ECO_ISOLATE_FANOUT=32

$(LANE_STAMPS)/eco897.sha: $(LANE_STAMPS)/eco.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/eco.sha flow/common/eco.tcl flow/common/eco_round.tcl constraints/eco/lane.sdc \
		--text "$(LANE_ECO897_ROUNDS) $(subst $(CURDIR)/,,$(LANE_ECO897_SETTINGS))"

$(LANE_STAMPS)/eco897.done: $(LANE_STAMPS)/eco897.sha $(LANE_STAMPS)/eco.done
	$(call lane_eco_rounds,eco897,$(LANE_ECO_RESULTS),constraints/eco/lane.sdc,$(LANE_ECO897_ROUNDS),$(LANE_ECO897_SETTINGS))
	touch $@

lane-eco897: $(LANE_STAMPS)/eco897.done

$(LANE_STAMPS)/eco897_abstract.sha: $(LANE_STAMPS)/eco897.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/eco897.sha flow/lane/abstract.tcl constraints/eco/lane.sdc

$(LANE_STAMPS)/eco897_abstract.done: $(LANE_STAMPS)/eco897_abstract.sha $(LANE_STAMPS)/eco897.done
	$(call lane_variant_abstract,eco897,constraints/eco/lane.sdc)
	touch $@

lane-eco897-abstract: $(LANE_STAMPS)/eco897_abstract.done

# The 860 ps grade starts from the 930 ps closure as the 897 ps stepping does, with its own
# constraints and the same round settings.
.PHONY: lane-eco860 lane-eco860-abstract
LANE_ECO860_RESULTS = $(LANE_BUILD)/results/asap7/lane/eco860
LANE_ECO860_ROUNDS ?= 5
LANE_ECO860_SETTINGS = ECO_SDC=$(abspath constraints/eco860/lane.sdc) ECO_ISOLATE_FANOUT=32

$(LANE_STAMPS)/eco860.sha: $(LANE_STAMPS)/eco.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/eco.sha flow/common/eco.tcl flow/common/eco_round.tcl constraints/eco860/lane.sdc \
		--text "$(LANE_ECO860_ROUNDS) $(subst $(CURDIR)/,,$(LANE_ECO860_SETTINGS))"

$(LANE_STAMPS)/eco860.done: $(LANE_STAMPS)/eco860.sha $(LANE_STAMPS)/eco.done
	$(call lane_eco_rounds,eco860,$(LANE_ECO_RESULTS),constraints/eco860/lane.sdc,$(LANE_ECO860_ROUNDS),$(LANE_ECO860_SETTINGS))
	touch $@

lane-eco860: $(LANE_STAMPS)/eco860.done

$(LANE_STAMPS)/eco860_abstract.sha: $(LANE_STAMPS)/eco860.sha FORCE
	@$(LANE_STAMP) $@ $(LANE_STAMPS)/eco860.sha flow/lane/abstract.tcl constraints/eco860/lane.sdc

$(LANE_STAMPS)/eco860_abstract.done: $(LANE_STAMPS)/eco860_abstract.sha $(LANE_STAMPS)/eco860.done
	$(call lane_variant_abstract,eco860,constraints/eco860/lane.sdc)
	touch $@

lane-eco860-abstract: $(LANE_STAMPS)/eco860_abstract.done

# HAND-OFF VIEWS
# Each OpenROAD session runs in a work folder of its own under HANDOFF_DIR/work, on links to the
# final database, so that the levels' build folders are only read.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORES ?= 4
HANDOFF_REVISIONS = base eco897 eco860
HANDOFF_CORNERS = slow typ fast

# REVISIONS
# Each level's 930 ps ECO result is its database of record for the base revision. The top's
# folders can be pointed at another variant of the top.
HANDOFF_LANE_base ?= $(if $(wildcard $(LANE_ECO_RESULTS)),$(LANE_ECO_RESULTS),$(LANE_RESULTS))
HANDOFF_LANE_eco897 ?= $(LANE_ECO897_RESULTS)
HANDOFF_TOP_base ?= $(TOP_ECO_RESULTS)
HANDOFF_TOP_eco897 ?= $(TOP_BUILD)/results/asap7/silverfish/eco897
HANDOFF_LANE_eco860 ?= $(LANE_ECO860_RESULTS)
HANDOFF_TOP_eco860 ?= $(TOP_BUILD)/results/asap7/silverfish/eco860
HANDOFF_SDC_base = constraints
HANDOFF_SDC_eco897 = constraints/eco
HANDOFF_SDC_eco860 = constraints/eco860
# The mode files hold no period, and the 860 ps grade reads the base's.
HANDOFF_MODES_base = constraints
HANDOFF_MODES_eco897 = constraints/eco
HANDOFF_MODES_eco860 = constraints

HANDOFF_LANE_TARGETS = $(addprefix handoff-lane-,$(HANDOFF_REVISIONS))
HANDOFF_TOP_TARGETS = $(addprefix handoff-silverfish-,$(HANDOFF_REVISIONS))
HANDOFF_TOP_CHECKS = $(addprefix handoff-check-silverfish-,$(HANDOFF_REVISIONS))

.PHONY: handoff $(HANDOFF_LANE_TARGETS) $(HANDOFF_TOP_TARGETS) $(HANDOFF_TOP_CHECKS)

handoff: $(HANDOFF_TOP_TARGETS)

# FOLDERS
# Expanded in the recipes below, where $* is the revision.
HANDOFF_LANE_OUT = $(abspath $(HANDOFF_DIR)/$*/lane)
HANDOFF_LANE_WORK = $(abspath $(HANDOFF_DIR)/work/$*/lane)
HANDOFF_LANE_RUN = $(HANDOFF_LANE_WORK)/results/asap7/lane/base
HANDOFF_TOP_OUT = $(abspath $(HANDOFF_DIR)/$*/silverfish)
HANDOFF_TOP_WORK = $(abspath $(HANDOFF_DIR)/work/$*/silverfish)
HANDOFF_TOP_RUN = $(HANDOFF_TOP_WORK)/results/asap7/silverfish/base

# TOOLS
HANDOFF_LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(HANDOFF_LANE_WORK) \
	LANE_BUILD=$(abspath $(LANE_BUILD)) \
	NUM_CORES=$(HANDOFF_CORES) \
	DONT_USE_CELLS="$(LANE_DONT_USE)"
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/silverfish/config.mk \
	WORK_HOME=$(HANDOFF_TOP_WORK) \
	TOP_BUILD=$(abspath $(TOP_BUILD)) \
	NUM_CORES=$(HANDOFF_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	LANE_LEF=$(HANDOFF_LANE_OUT)/lane.lef \
	LANE_LIB_SLOW=$(HANDOFF_LANE_OUT)/lane_slow.lib \
	LANE_LIB_FAST=$(HANDOFF_LANE_OUT)/lane_fast.lib \
	LANE_LIB_TYP=$(HANDOFF_LANE_OUT)/lane_typ.lib

# LANE
# One session a corner extracts the SPEF, and the next writes that corner's Liberty view from it
# with the functional constraints. The slow corner's sessions also write the netlist and LEF.
$(HANDOFF_LANE_TARGETS): handoff-lane-%:
	$(if $(filter base,$*),$(if $(wildcard $(LANE_ECO_RESULTS)),,@echo "$@: $(LANE_ECO_RESULTS) does not exist yet and the lane before its ECO stands in"))
	@echo "$@: lane from $(HANDOFF_LANE_$*)"
	@test -f $(HANDOFF_LANE_$*)/6_final.odb -a -f $(HANDOFF_LANE_$*)/6_final.gds || \
		{ echo "$@: no finished lane in $(HANDOFF_LANE_$*) (6_final.odb and 6_final.gds)"; exit 1; }
	rm -rf $(HANDOFF_LANE_OUT) $(HANDOFF_LANE_WORK)
	mkdir -p $(HANDOFF_LANE_OUT) $(HANDOFF_LANE_RUN)
	ln -s $(abspath $(HANDOFF_LANE_$*)/6_final.odb) $(HANDOFF_LANE_RUN)/6_final.odb
	cp $(HANDOFF_LANE_$*)/6_final.gds $(HANDOFF_LANE_OUT)/lane.gds
	cat $(HANDOFF_MODES_$*)/lane_func.sdc $(HANDOFF_SDC_$*)/lane.sdc > $(HANDOFF_LANE_OUT)/lane_func.sdc
	cat $(HANDOFF_MODES_$*)/lane_shift.sdc $(HANDOFF_SDC_$*)/lane.sdc > $(HANDOFF_LANE_OUT)/lane_shift.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_LANE_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
			RUN_LOG_NAME_STEM=extract_$$corner HANDOFF_SPEF=$(HANDOFF_LANE_OUT)/lane_$$corner.spef \
			$$(test $$corner = slow && echo HANDOFF_NETLIST=$(HANDOFF_LANE_OUT)/lane.v) || exit 1; \
		ln -sf $(HANDOFF_LANE_OUT)/lane_$$corner.spef $(HANDOFF_LANE_RUN)/6_final.spef; \
		$(HANDOFF_LANE_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner LANE_ABSTRACT_STAGE=6_final \
			LANE_SDC_FILE=$(HANDOFF_LANE_OUT)/lane_func.sdc LANE_ABSTRACT_DIR=$(HANDOFF_LANE_WORK)/views || exit 1; \
	done
	cp $(HANDOFF_LANE_WORK)/views/lane.lef $(addprefix $(HANDOFF_LANE_WORK)/views/lane_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
		$(HANDOFF_LANE_OUT)/
	@ls -l $(HANDOFF_LANE_OUT)

# TOP
# As for the lane, with the lane's views of the same revision loaded. The top's GDS is streamed
# again from its final DEF with the revision's lane GDS, because the top's first pass merges the
# GDS of the lane before its ECO.
$(HANDOFF_TOP_CHECKS): handoff-check-silverfish-%:
	@echo "handoff-silverfish-$*: top from $(HANDOFF_TOP_$*)"
	@test -f $(HANDOFF_TOP_$*)/6_final.odb -a -f $(HANDOFF_TOP_$*)/6_final.def -a -f $(HANDOFF_TOP_$*)/6_final.gds || \
		{ echo "handoff-silverfish-$*: no finished top in $(HANDOFF_TOP_$*) (6_final.odb, 6_final.def and 6_final.gds)"; exit 1; }

$(HANDOFF_TOP_TARGETS): handoff-silverfish-%: handoff-check-silverfish-% handoff-lane-%
	rm -rf $(HANDOFF_TOP_OUT) $(HANDOFF_TOP_WORK)
	mkdir -p $(HANDOFF_TOP_OUT) $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_WORK)/logs/asap7/silverfish/base
	ln -s $(abspath $(HANDOFF_TOP_$*)/6_final.odb) $(HANDOFF_TOP_RUN)/6_final.odb
	ln -s $(abspath $(HANDOFF_TOP_$*)/6_final.def) $(HANDOFF_TOP_RUN)/6_final.def
	$(HANDOFF_TOP_ORFS) ADDITIONAL_GDS=$(HANDOFF_LANE_OUT)/lane.gds do-gds
	cp $(HANDOFF_TOP_RUN)/6_final.gds $(HANDOFF_TOP_OUT)/silverfish.gds
	cat $(HANDOFF_MODES_$*)/silverfish_func.sdc $(HANDOFF_SDC_$*)/silverfish.sdc > $(HANDOFF_TOP_OUT)/silverfish_func.sdc
	cat $(HANDOFF_MODES_$*)/silverfish_shift.sdc $(HANDOFF_SDC_$*)/silverfish.sdc > $(HANDOFF_TOP_OUT)/silverfish_shift.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl \
			RUN_LOG_NAME_STEM=extract_$$corner HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/silverfish_$$corner.spef \
			$$(test $$corner = slow && echo HANDOFF_NETLIST=$(HANDOFF_TOP_OUT)/silverfish.v) || exit 1; \
		ln -sf $(HANDOFF_TOP_OUT)/silverfish_$$corner.spef $(HANDOFF_TOP_RUN)/6_final.spef; \
		$(HANDOFF_TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/silverfish/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner TOP_ABSTRACT_SDC=$(HANDOFF_TOP_OUT)/silverfish_func.sdc \
			TOP_ABSTRACT_DIR=$(HANDOFF_TOP_OUT) || exit 1; \
	done
	@ls -l $(HANDOFF_TOP_OUT)

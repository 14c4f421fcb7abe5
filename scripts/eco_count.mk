# ECO INSTANCE COUNT
# Instances that the 897 ps ECO, or the 860 ps grade's with ECO_COUNT_*_RESULT set to its
# folder, touches at each level against its routed base, held to 4% of the base's instances,
# with no cell moved beyond 5 um. Each level's base is its 930 ps closure, the timing ECO on its
# routed database. The self-test plants changes in
# copies of the lane's base in memory: two good inputs must pass with the planted counts, and
# resizes, Vt swaps and moves over the budget and one long move must each fail.
ECO_COUNT = openroad -threads 4 -python -exit scripts/eco_count.py
ECO_COUNT_LANE_BASE ?= build/lane/results/asap7/lane/eco
ECO_COUNT_LANE_RESULT ?= build/lane/results/asap7/lane/eco897
ECO_COUNT_TOP_BASE ?= build/silverfish/results/asap7/silverfish/eco
ECO_COUNT_TOP_RESULT ?= build/silverfish/results/asap7/silverfish/eco897

# Each round is counted against the one before it, and the result against the base.
# $(1) level, $(2) base folder, $(3) result folder, $(4) reports folder
define eco_count_rounds
	mkdir -p $(4)
	previous=$(2)/6_final.odb; \
	for round in $$(ls $(3)/eco_round_*.odb | sed 's/.*eco_round_\([0-9]*\).odb/\1/' | sort -n); do \
		$(ECO_COUNT) $(1) $$previous $(3)/eco_round_$$round.odb \
			--report $(4)/eco_count_round_$$round.txt || exit 1; \
		previous=$(3)/eco_round_$$round.odb; \
	done
	$(ECO_COUNT) $(1) $(2)/6_final.odb $(3)/6_final.odb --report $(4)/eco_count.txt
endef

.PHONY: eco-count-lane eco-count-top eco-count-selftest
eco-count-lane:
	$(call eco_count_rounds,lane,$(ECO_COUNT_LANE_BASE),$(ECO_COUNT_LANE_RESULT),build/lane/reports/asap7/lane/$(notdir $(ECO_COUNT_LANE_RESULT)))

eco-count-top:
	$(call eco_count_rounds,silverfish,$(ECO_COUNT_TOP_BASE),$(ECO_COUNT_TOP_RESULT),build/silverfish/reports/asap7/silverfish/$(notdir $(ECO_COUNT_TOP_RESULT)))

eco-count-selftest:
	$(ECO_COUNT) lane build/lane/results/asap7/lane/base/6_final.odb --selftest \
		--report build/eco_count/selftest.txt

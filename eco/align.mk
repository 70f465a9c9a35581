# RELEASE 1.8 TREE
# The 1.3 tree with the aligner mends of release 1.5, the dropped-burst rule of
# release 1.6, the held sets and recent markers of release 1.7 and the mixed-word
# classes of release 1.8, in copies under build/align. The patches apply with no fuzz
# on top of the release 1.3 and 1.4 sets, and release 1.8 lays this tree out again from
# synthesis on the compact outline. The 1.5 tree keeps the cases that the 1.6 rule
# mends, the 1.6 tree those that the 1.7 rules mend, and the 1.7 tree those of 1.8.
ALIGN := $(BUILD)/align
ALIGN_SRC := $(ALIGN)/src
ALIGN_OLD_RTL := $(ALIGN)/old_rtl
ALIGN_BEFORE := $(ALIGN)/before
ALIGN_PRIOR := $(ALIGN)/prior
ALIGN_LAST := $(ALIGN)/last
ALIGN_RTL_PATCH := eco/align_rtl.patch
ALIGN_DROP_PATCH := eco/align_drop_rtl.patch
ALIGN_FAR_PATCH := eco/align_far_rtl.patch
ALIGN_MIXED_PATCH := eco/align_mixed_rtl.patch
ALIGN_BENCH_PATCH := eco/align_bench.patch
ALIGN_DROP_BENCH_PATCH := eco/align_drop_bench.patch
ALIGN_FAR_BENCH_PATCH := eco/align_far_bench.patch
ALIGN_MIXED_BENCH_PATCH := eco/align_mixed_bench.patch
ALIGN_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\)$$|\1|p' $(ALIGN_RTL_PATCH) $(ALIGN_DROP_PATCH) \
    $(ALIGN_FAR_PATCH) $(ALIGN_MIXED_PATCH) 2>/dev/null)
ALIGN_RTL := $(ALIGN_SRC)/$(PACKAGE) $(addprefix $(ALIGN_SRC)/,$(sort $(filter-out $(PACKAGE),$(RTL) $(ECO_NEW_RTL) \
    $(ECO2_NEW_RTL) $(MENDS_NEW_RTL) $(ALIGN_NEW_RTL))))

.PHONY: align-src align-bench align-bench-old align-bench-before align-bench-prior align-bench-last align-unit \
    fourstate-align seed-sweep-align

align-src: $(ALIGN_SRC)/patched

# PATCHED COPIES
# Each tree is a copy of the 1.3 tree with its patches applied in order. The old-RTL
# tree is the 1.3 tree with the new bench cases alone, the before tree the 1.5 tree,
# the prior tree the 1.6 RTL and the last tree the 1.7 RTL, both with every bench patch.
ALIGN_TREE_PATCHES := $(ALIGN_RTL_PATCH) $(ALIGN_DROP_PATCH) $(ALIGN_FAR_PATCH) $(ALIGN_MIXED_PATCH) \
    $(ALIGN_BENCH_PATCH) $(ALIGN_DROP_BENCH_PATCH) $(ALIGN_FAR_BENCH_PATCH) $(ALIGN_MIXED_BENCH_PATCH)
ALIGN_PRIOR_PATCHES := $(filter-out $(ALIGN_FAR_PATCH) $(ALIGN_MIXED_PATCH),$(ALIGN_TREE_PATCHES))
ALIGN_LAST_PATCHES := $(filter-out $(ALIGN_MIXED_PATCH),$(ALIGN_TREE_PATCHES))
ALIGN_BEFORE_PATCHES := $(ALIGN_RTL_PATCH) $(ALIGN_BENCH_PATCH)
ALIGN_OLD_PATCHES := $(ALIGN_BENCH_PATCH)

align_copy = rm -rf $(1) && mkdir -p $(1)/tests && \
    cp -r $(MENDS_SRC)/rtl $(MENDS_SRC)/tb $(1)/ && cp -r $(MENDS_SRC)/tests/unit $(1)/tests/ && \
    $(foreach patch,$(2),patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $(patch) &&) touch $(1)/patched

$(ALIGN_SRC)/patched: $(MENDS_SRC)/patched $(ALIGN_TREE_PATCHES)
	$(call align_copy,$(ALIGN_SRC),$(ALIGN_TREE_PATCHES))

$(ALIGN_PRIOR)/patched: $(MENDS_SRC)/patched $(ALIGN_PRIOR_PATCHES)
	$(call align_copy,$(ALIGN_PRIOR),$(ALIGN_PRIOR_PATCHES))

$(ALIGN_LAST)/patched: $(MENDS_SRC)/patched $(ALIGN_LAST_PATCHES)
	$(call align_copy,$(ALIGN_LAST),$(ALIGN_LAST_PATCHES))

$(ALIGN_BEFORE)/patched: $(MENDS_SRC)/patched $(ALIGN_BEFORE_PATCHES)
	$(call align_copy,$(ALIGN_BEFORE),$(ALIGN_BEFORE_PATCHES))

$(ALIGN_OLD_RTL)/patched: $(MENDS_SRC)/patched $(ALIGN_OLD_PATCHES)
	$(call align_copy,$(ALIGN_OLD_RTL),$(ALIGN_OLD_PATCHES))

# BENCHES
# Every system run of the sign-off bench list and of the earlier trees passes on the
# 1.8 tree, with far_move_repeat at seed 23 and the new runs. On the 1.3 RTL each new
# run must fail with its own line. latest_lane_early and rctl_move_late hold trainings
# after legal lane moves whose words reach the decoder only after the set, or show
# only across RCTL. rctl_far_slip holds a set spread by 25 bits, which loads and
# slips. realign_payload_marker holds a payload marker that ends short right after a
# realigning training. short_marker_lanes, which also passes on the 1.3 RTL, ends a
# marker run after 9 bits on each lane in turn at a first alignment, as no sign-off
# run does for most lanes.
#
# latest_lane_early also runs at seeds 6 and 17, which move lane 15 13 and 14 bits
# earlier, so that the training control words show as type 1 control words with a
# DIP-4 error on the old pointers before the set completes. The listed miss axi_reset
# keeps that of release 1.4 and must fail on its own line.
#
# far_lane_early moves one of lanes 0 to 3 and 13 to 15 17 to 20 bits earlier, to 2
# to 4 bits before the others, which show no mixed training word before the set.
# stale_marker_late moves one of lanes 0 to 3 14 to 17 bits later and sends a burst
# that leaves a marker on it 31 bits ahead of its training marker. Both must fail on
# the 1.6 tree with the line of a garbled or lost packet. far_lane_edge moves a lane
# to 0 or 1 bits, the skew's limit before the others, which a held set would deliver
# too late. stale_marker_kept leaves the lane of stale_marker_late 14 to 16 bits late,
# where the payload marker is not held and the pointers must be kept.
# stale_marker_edge is stale_marker_late with the lane 15 or 16 bits late,
# where the stale marker lies within the skew of the newest; it is a listed miss and
# must fail on its own line.
#
# lane15_far_early moves lane 15 16 to 18 bits earlier, to 15 or 16 bits before the
# others, and back, and far_lane_mixed moves one of lanes 0 to 3, 13 and 14 20 to 27
# bits earlier to 12 to 16 bits before the others, ahead of trainings of 2 or 3
# patterns. The moved lane turns idles and training control words into type 1 control
# words or idles that are not 000F, which the 1.7 training-word test did not count as
# mixed. Both must fail on the 1.7 tree with the line of a garbled or lost packet.
ALIGN_SIM := $(abspath $(ALIGN))/sim
ALIGN_CASES := latest_lane_early rctl_move_late rctl_far_slip realign_payload_marker
ALIGN_FAR_CASES := far_lane_early stale_marker_late
ALIGN_MIXED_CASES := lane15_far_early far_lane_mixed
ALIGN_RUNS := $(addprefix +test=,$(ALIGN_CASES) $(ALIGN_FAR_CASES) $(ALIGN_MIXED_CASES)) +test=far_lane_edge \
    +test=stale_marker_kept +test=short_marker_lanes
ALIGN_PRIOR_LINE := packets garbled or lost
ALIGN_EDGE_MISS := stale_marker_edge
ALIGN_EDGE_LINE := ^BENCH FAIL at [0-9]*: stale_marker_edge: port 0 round 0, .*packets garbled or lost
ALIGN_SYSTEM_RUNS := $(sort $(MENDS_SYSTEM_RUNS) $(MENDS_RUNS) $(ALIGN_RUNS))
ALIGN_OLD_LINE_latest_lane_early := packets garbled or lost
ALIGN_OLD_LINE_rctl_move_late := packets garbled or lost
ALIGN_OLD_LINE_rctl_far_slip := no slip in ERRORS
ALIGN_OLD_LINE_realign_payload_marker := after the training loaded the set
ALIGN_LANE15_SEEDS := 6 17
ALIGN_BEFORE_LINE := lane 15 moved from 1[34] to 1 bits.*, ERRORS 11$$

align-bench: $(ALIGN_SRC)/patched
	@(cd $(ALIGN_SRC) && $(call eco_system_list,system.f))
	@failed=0; \
	$(foreach run,$(ALIGN_SYSTEM_RUNS),\
	    ($(call eco_sim,$(ALIGN_SRC)) $(ALIGN_SIM)/patched/$(call mends_run_dir,$(run)) spi4rx_tb system.f 1 $(run)) \
	    || failed=$$((failed + 1));) \
	($(call eco_sim,$(ALIGN_SRC)) $(ALIGN_SIM)/patched/far_move_repeat_23 spi4rx_tb system.f 23 +test=far_move_repeat) \
	    || failed=$$((failed + 1)); \
	$(foreach seed,$(ALIGN_LANE15_SEEDS),\
	    ($(call eco_sim,$(ALIGN_SRC)) $(ALIGN_SIM)/patched/latest_lane_early_$(seed) spi4rx_tb system.f $(seed) \
	    +test=latest_lane_early) || failed=$$((failed + 1));) \
	echo "align-bench: $$(($(words $(ALIGN_SYSTEM_RUNS)) + 3)) system runs on the 1.8 tree, $$failed failed"; \
	[ $$failed -eq 0 ]
	! ($(call eco_sim,$(ALIGN_SRC)) $(ALIGN_SIM)/patched/axi_reset spi4rx_tb system.f 1 $(MENDS_MISSES))
	grep -q "$(MENDS_MISS_LINE)" $(ALIGN_SIM)/patched/axi_reset/sim.log
	! grep "^BENCH FAIL at" $(ALIGN_SIM)/patched/axi_reset/sim.log | grep -v "$(MENDS_MISS_LINE)"
	@echo "align-bench: axi_reset fails on its listed miss alone"
	! ($(call eco_sim,$(ALIGN_SRC)) $(ALIGN_SIM)/patched/$(ALIGN_EDGE_MISS) spi4rx_tb system.f 1 +test=$(ALIGN_EDGE_MISS))
	grep -q "$(ALIGN_EDGE_LINE)" $(ALIGN_SIM)/patched/$(ALIGN_EDGE_MISS)/sim.log
	@echo "align-bench: $(ALIGN_EDGE_MISS) fails on its listed miss"

# On the 1.5 tree latest_lane_early fails at seeds 6 and 17 on the dropped-burst
# flag alone.
align-bench-before: $(ALIGN_BEFORE)/patched
	@(cd $(ALIGN_BEFORE) && $(call eco_system_list,system.f))
	$(foreach seed,$(ALIGN_LANE15_SEEDS),\
	    ! ($(call eco_sim,$(ALIGN_BEFORE)) $(ALIGN_SIM)/before/latest_lane_early_$(seed) spi4rx_tb system.f $(seed) \
	        +test=latest_lane_early) && \
	    grep -q "$(ALIGN_BEFORE_LINE)" $(ALIGN_SIM)/before/latest_lane_early_$(seed)/sim.log && \
	    ! grep "^BENCH FAIL at" $(ALIGN_SIM)/before/latest_lane_early_$(seed)/sim.log | grep -v "$(ALIGN_BEFORE_LINE)" &&) true
	@echo "align-bench-before: latest_lane_early fails at seeds $(ALIGN_LANE15_SEEDS) on the 1.5 tree with its line"

align-bench-prior: $(ALIGN_PRIOR)/patched
	@(cd $(ALIGN_PRIOR) && $(call eco_system_list,system.f))
	$(foreach case,$(ALIGN_FAR_CASES),\
	    ! ($(call eco_sim,$(ALIGN_PRIOR)) $(ALIGN_SIM)/prior/$(case) spi4rx_tb system.f 1 +test=$(case)) && \
	    grep -q "^BENCH FAIL at [0-9]*: $(case): .*$(ALIGN_PRIOR_LINE)" $(ALIGN_SIM)/prior/$(case)/sim.log &&) true
	@echo "align-bench-prior: $(ALIGN_FAR_CASES) fail on the 1.6 tree with their line"

align-bench-last: $(ALIGN_LAST)/patched
	@(cd $(ALIGN_LAST) && $(call eco_system_list,system.f))
	$(foreach case,$(ALIGN_MIXED_CASES),\
	    ! ($(call eco_sim,$(ALIGN_LAST)) $(ALIGN_SIM)/last/$(case) spi4rx_tb system.f 1 +test=$(case)) && \
	    grep -q "^BENCH FAIL at [0-9]*: $(case): .*$(ALIGN_PRIOR_LINE)" $(ALIGN_SIM)/last/$(case)/sim.log &&) true
	@echo "align-bench-last: $(ALIGN_MIXED_CASES) fail on the 1.7 tree with their line"

align-bench-old: $(ALIGN_OLD_RTL)/patched
	@(cd $(ALIGN_OLD_RTL) && $(call eco_system_list,system.f))
	@failed=0; \
	$(foreach case,$(ALIGN_CASES),\
	    if ($(call eco_sim,$(ALIGN_OLD_RTL)) $(ALIGN_SIM)/old/$(case) spi4rx_tb system.f 1 +test=$(case)); then \
	        echo "$(case) passes on the 1.3 RTL"; failed=1; \
	    elif ! grep -q "$(ALIGN_OLD_LINE_$(case))" $(ALIGN_SIM)/old/$(case)/sim.log; then \
	        echo "$(case) fails on the 1.3 RTL without its line"; failed=1; fi;) \
	[ $$failed -eq 0 ]
	@echo "align-bench-old: every new case fails on the 1.3 RTL"

# MIXED-WORD MODEL
# scripts/mixed_words.py runs the training-word test of lane_front on the words that
# the old pointers read after single-lane moves of 16 to 32 bits and random moves of
# several data lanes, and fails where a set that needs mixed words has none in the
# 8 cycles before it. The rule of release 1.7 must fail.
.PHONY: mixed-words
mixed-words:
	python3 scripts/mixed_words.py
	! python3 scripts/mixed_words.py --release 1.7 > $(BUILD)/mixed_words_1_7.txt
	grep -q "^  lane 15, 1 pattern: moves 16 to" $(BUILD)/mixed_words_1_7.txt
	@echo "mixed-words: the rule of release 1.7 fails, with lane 15 from a move of 16 bits"

# READ-SIDE CARVE CHECK
# The partition bench's configuration check must fail on a copy that binds the read
# side's clear low, at the carve changes of its config_edges run.
ALIGN_BAD := $(abspath $(ALIGN))/bad
ALIGN_BAD_LINE := carve changed while the read side may take it

.PHONY: test-read-clear
test-read-clear: $(ALIGN_SRC)/patched
	@rm -rf $(ALIGN_BAD) && mkdir -p $(ALIGN_BAD)
	sed 's/(u_read.clear)/(1'"'"'b0)/' $(ALIGN_SRC)/tests/unit/spi4rx_port_tb.sv > $(ALIGN_BAD)/spi4rx_port_tb.sv
	! cmp -s $(ALIGN_SRC)/tests/unit/spi4rx_port_tb.sv $(ALIGN_BAD)/spi4rx_port_tb.sv
	sed 's#^tests/unit/spi4rx_port_tb.sv$$#$(ALIGN_BAD)/spi4rx_port_tb.sv#' $(ALIGN_SRC)/tests/unit/spi4rx_port.f \
	    > $(ALIGN_BAD)/spi4rx_port.f
	grep -q "^$(ALIGN_BAD)/spi4rx_port_tb.sv$$" $(ALIGN_BAD)/spi4rx_port.f
	! (cd $(ALIGN_SRC) && THREADS=$(UNIT_THREADS) $(CURDIR)/tools/unit_sim.sh $(ALIGN_BAD)/run spi4rx_port_tb \
	    $(ALIGN_BAD)/spi4rx_port.f 1 +test=config_edges)
	grep -q "$(ALIGN_BAD_LINE)" $(ALIGN_BAD)/run/sim.log
	@echo "test-read-clear: the configuration check fails with the read side's clear bound low"

# UNIT RUNS
# Every unit run at seed 1 on the 1.8 tree, with the set check bound wherever the
# aligner is, and the latency bound from them.
ALIGN_UNIT := $(abspath $(ALIGN))/unit
ALIGN_LISTS := $(abspath $(ALIGN))/lists
align_list = $(ALIGN_LISTS)/$(notdir $(call unit_list,$(1)))

align-unit: $(ALIGN_SRC)/patched
	@rm -rf $(ALIGN_LISTS) && mkdir -p $(ALIGN_LISTS)
	@cd $(ALIGN_SRC) && for list in tests/unit/*.f; do cp $$list $(ALIGN_LISTS)/ && \
	    if grep -qx rtl/lane_align.sv $$list; then echo $(ECO2_SET_CHECK) >> $(ALIGN_LISTS)/$${list##*/}; fi; done
	@grep -lqx $(ECO2_SET_CHECK) $(ALIGN_LISTS)/*.f
	@failed=0; $(foreach run,$(UNIT_RUNS),(cd $(ALIGN_SRC) && THREADS=$(UNIT_THREADS) $(CURDIR)/tools/unit_sim.sh \
	    $(call unit_dir,$(run),$(ALIGN_UNIT)) $(call unit_bench,$(run)) $(call align_list,$(call unit_bench,$(run))) \
	    $(call unit_seed,$(run)) $(addprefix +test=,$(call unit_test,$(run)))) || failed=$$((failed + 1));) \
	echo "align-unit: $(words $(UNIT_RUNS)) runs on the 1.8 tree, $$failed failed"; [ $$failed -eq 0 ]
	@$(call latency_judge,$(call unit_dir,$(LATENCY_FRONT),$(ALIGN_UNIT))/sim.log,$(foreach run,$(LATENCY_BACK),$(call \
	    unit_dir,$(run),$(ALIGN_UNIT))/sim.log),$(LATENCY_PENDING))

# FOUR-STATE RESET CHECK
fourstate-align: $(ALIGN_SRC)/patched
	taskset -c $(UNIT_CORES) env FOURSTATE_SRC=$(ALIGN_SRC) FOURSTATE_BUILD=$(abspath $(ALIGN))/fourstate tools/fourstate.sh

# SEED SWEEP
seed-sweep-align: $(ALIGN_SRC)/patched
	$(MAKE) seed-sweep SWEEP_SRC=$(ALIGN_SRC) SWEEP_EXTRA="$(ECO2_RUNS) $(MENDS_RUNS) $(ALIGN_RUNS)" \
	    SWEEP_SEEDS="$(shell seq -s ' ' 1 24)"

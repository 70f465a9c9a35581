# RELEASE 1.3 TREE
# The 1.1 tree with the mends of release 1.3, in copies under build/mends. The RTL
# patch and the bench patch each apply with no fuzz on top of the two earlier sets.
# Release 1.3 lays this tree out again from synthesis on the compact outline.
MENDS := $(BUILD)/mends
MENDS_SRC := $(MENDS)/src
MENDS_OLD_RTL := $(MENDS)/old_rtl
MENDS_RTL_PATCH := eco/mends_rtl.patch
MENDS_BENCH_PATCH := eco/mends_bench.patch
MENDS_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\)$$|\1|p' $(MENDS_RTL_PATCH) 2>/dev/null)
MENDS_RTL := $(MENDS_SRC)/$(PACKAGE) $(addprefix $(MENDS_SRC)/,$(sort $(filter-out $(PACKAGE),$(RTL) $(ECO_NEW_RTL) \
    $(ECO2_NEW_RTL) $(MENDS_NEW_RTL))))

.PHONY: mends-src mends-bench mends-bench-old mends-unit fourstate-mends seed-sweep-mends

mends-src: $(MENDS_SRC)/patched

# PATCHED COPIES
# The old-RTL tree is the 1.1 tree with the new bench cases alone.
$(MENDS_SRC)/patched: $(ECO2_SRC)/patched $(MENDS_RTL_PATCH) $(MENDS_BENCH_PATCH)
	rm -rf $(MENDS_SRC) && mkdir -p $(MENDS_SRC)/tests
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(MENDS_SRC)/ && cp -r $(ECO2_SRC)/tests/unit $(MENDS_SRC)/tests/
	patch -d $(MENDS_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(MENDS_RTL_PATCH)
	patch -d $(MENDS_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(MENDS_BENCH_PATCH)
	touch $@

$(MENDS_OLD_RTL)/patched: $(ECO2_SRC)/patched $(MENDS_BENCH_PATCH)
	rm -rf $(MENDS_OLD_RTL) && mkdir -p $(MENDS_OLD_RTL)/tests
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(MENDS_OLD_RTL)/ && cp -r $(ECO2_SRC)/tests/unit $(MENDS_OLD_RTL)/tests/
	patch -d $(MENDS_OLD_RTL) -p1 --fuzz=0 --no-backup-if-mismatch < $(MENDS_BENCH_PATCH)
	touch $@

# BENCHES
# Every system run of the sign-off bench list and of the 1.1 tree passes on the 1.3
# tree, with the new runs. On the 1.1 RTL each new run must fail with its own line.
# axi_reset is a listed miss: a ready raised at the edge before can still be high at
# the first axi_clk edge after the system reset takes effect, so the run must fail
# on that line alone until it is mended. far_move_repeat at seed 23 is another: a
# marker that payload forms on lane 13 right after the realigning training ends
# short while the aligner watches the set's runs, and the port loses its alignment.
# errors_noclk needs rx0_clk never to have run, so it is always a run of its own.
# stale_rctl, far_move_repeat and flawed_training hold the set rule's recent-word
# windows and the decoder's hold after a load, which the sign-off bench does not
# reach. single_bin_windows, first_frames, payload_set, deep_wraps and
# short_run_wrap hold a bin's bit 5 in the vote, the status entries right after
# alignment, RCTL's training-word test, deep queues across backward wraps and a
# short marker run across a wrap.
MENDS_SIM := $(abspath $(MENDS))/sim
MENDS_RUNS := +test=axi_order +test=offline_realign +test=errors_noclk +test=train_realign +test=payload_marker \
    +test=credit_deadlock +test=credit_overgrant +test=stale_rctl +test=far_move_repeat +test=flawed_training \
    +test=single_bin_windows +test=first_frames +test=payload_set +test=deep_wraps +test=short_run_wrap
MENDS_MISSES := +test=axi_reset
MENDS_MISS_LINE := AXI ready high at an axi_clk edge with the system reset synchronizer asserted
MENDS_FAR_LINE := port 1 status channel: framing slot repeated
MENDS_SYSTEM_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spi4rx_port_compact.json"))["bench"]["plusargs"]))') \
    $(ECO2_RUNS)
mends_run_dir = $(subst +,_,$(subst +test=,,$(1)))

mends-bench: $(MENDS_SRC)/patched
	@(cd $(MENDS_SRC) && $(call eco_system_list,system.f))
	@failed=0; \
	$(foreach run,$(sort $(MENDS_SYSTEM_RUNS) $(MENDS_RUNS)),\
	    ($(call eco_sim,$(MENDS_SRC)) $(MENDS_SIM)/patched/$(call mends_run_dir,$(run)) spi4rx_tb system.f 1 $(run)) \
	    || failed=$$((failed + 1));) \
	echo "mends-bench: $(words $(sort $(MENDS_SYSTEM_RUNS) $(MENDS_RUNS))) system runs on the 1.3 tree, $$failed failed"; \
	[ $$failed -eq 0 ]
	! ($(call eco_sim,$(MENDS_SRC)) $(MENDS_SIM)/patched/axi_reset spi4rx_tb system.f 1 $(MENDS_MISSES))
	grep -q "$(MENDS_MISS_LINE)" $(MENDS_SIM)/patched/axi_reset/sim.log
	! grep "^BENCH FAIL at" $(MENDS_SIM)/patched/axi_reset/sim.log | grep -v "$(MENDS_MISS_LINE)"
	@echo "mends-bench: axi_reset fails on its listed miss alone"
	! ($(call eco_sim,$(MENDS_SRC)) $(MENDS_SIM)/patched/far_move_repeat_23 spi4rx_tb system.f 23 +test=far_move_repeat)
	grep -q "$(MENDS_FAR_LINE)" $(MENDS_SIM)/patched/far_move_repeat_23/sim.log
	! grep "^BENCH FAIL at" $(MENDS_SIM)/patched/far_move_repeat_23/sim.log | grep -v -e "$(MENDS_FAR_LINE)" \
	    -e "bytes never delivered" -e "packets still owed" -e "packets garbled or lost"
	@echo "mends-bench: far_move_repeat at seed 23 fails on its listed miss alone"

mends-bench-old: $(MENDS_OLD_RTL)/patched
	@(cd $(MENDS_OLD_RTL) && $(call eco_system_list,system.f))
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/axi_order spi4rx_tb system.f 1 +test=axi_order)
	grep -q "answered before the read of 444, which arrived" $(MENDS_SIM)/old/axi_order/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/axi_reset spi4rx_tb system.f 1 +test=axi_reset)
	grep -q "answered 00 after it, expected SLVERR" $(MENDS_SIM)/old/axi_reset/sim.log
	grep -q "AXI ready high at an axi_clk edge with a register bank in reset" $(MENDS_SIM)/old/axi_reset/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/offline_realign spi4rx_tb system.f 1 +test=offline_realign)
	grep -q "with no training since it went offline" $(MENDS_SIM)/old/offline_realign/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/errors_noclk spi4rx_tb system.f 1 +test=errors_noclk)
	grep -q "with no event of the port since" $(MENDS_SIM)/old/errors_noclk/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/train_realign spi4rx_tb system.f 1 +test=train_realign)
	grep -q "packets garbled or lost" $(MENDS_SIM)/old/train_realign/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/payload_marker spi4rx_tb system.f 1 +test=payload_marker)
	grep -q "packets garbled or lost" $(MENDS_SIM)/old/payload_marker/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/credit_deadlock spi4rx_tb system.f 1 +test=credit_deadlock)
	grep -q "hangs at packet" $(MENDS_SIM)/old/credit_deadlock/sim.log
	! ($(call eco_sim,$(MENDS_OLD_RTL)) $(MENDS_SIM)/old/credit_overgrant spi4rx_tb system.f 1 +test=credit_overgrant)
	grep -q "a burst was dropped for lack of room with every burst inside its credit" $(MENDS_SIM)/old/credit_overgrant/sim.log
	@echo "mends-bench-old: every new case fails on the 1.1 RTL"

# UNIT RUNS
# Every unit run at seed 1 on the 1.3 tree, with the set check bound wherever the
# aligner is, and the latency bound from them.
MENDS_UNIT := $(abspath $(MENDS))/unit
MENDS_LISTS := $(abspath $(MENDS))/lists
mends_list = $(MENDS_LISTS)/$(notdir $(call unit_list,$(1)))

mends-unit: $(MENDS_SRC)/patched
	@rm -rf $(MENDS_LISTS) && mkdir -p $(MENDS_LISTS)
	@cd $(MENDS_SRC) && for list in tests/unit/*.f; do cp $$list $(MENDS_LISTS)/ && \
	    if grep -qx rtl/lane_align.sv $$list; then echo $(ECO2_SET_CHECK) >> $(MENDS_LISTS)/$${list##*/}; fi; done
	@grep -lqx $(ECO2_SET_CHECK) $(MENDS_LISTS)/*.f
	@failed=0; $(foreach run,$(UNIT_RUNS),(cd $(MENDS_SRC) && THREADS=$(UNIT_THREADS) $(CURDIR)/tools/unit_sim.sh \
	    $(call unit_dir,$(run),$(MENDS_UNIT)) $(call unit_bench,$(run)) $(call mends_list,$(call unit_bench,$(run))) \
	    $(call unit_seed,$(run)) $(addprefix +test=,$(call unit_test,$(run)))) || failed=$$((failed + 1));) \
	echo "mends-unit: $(words $(UNIT_RUNS)) runs on the 1.3 tree, $$failed failed"; [ $$failed -eq 0 ]
	@$(call latency_judge,$(call unit_dir,$(LATENCY_FRONT),$(MENDS_UNIT))/sim.log,$(foreach run,$(LATENCY_BACK),$(call \
	    unit_dir,$(run),$(MENDS_UNIT))/sim.log),$(LATENCY_PENDING))

# FOUR-STATE RESET CHECK
# The check of make fourstate on the RTL of the 1.3 tree.
fourstate-mends: $(MENDS_SRC)/patched
	taskset -c $(UNIT_CORES) env FOURSTATE_SRC=$(MENDS_SRC) FOURSTATE_BUILD=$(abspath $(MENDS))/fourstate tools/fourstate.sh

# SEED SWEEP
seed-sweep-mends: $(MENDS_SRC)/patched
	$(MAKE) seed-sweep SWEEP_SRC=$(MENDS_SRC) SWEEP_EXTRA="$(ECO2_RUNS) $(MENDS_RUNS)" SWEEP_SEEDS="$(shell seq -s ' ' 1 24)"

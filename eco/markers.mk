# MARKER-SET ECO
# The fault fix of release 1.1 is a second ECO, on the routed partition of the
# starved-window ECO. Its patches apply on top of the first ones, in copies under
# build/eco2, and its layout starts from the released ECO database.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_OLD_RTL := $(ECO2)/old_rtl
ECO2_PORT := $(BUILD)/spi4rx_port_eco2
ECO2_TOP := $(BUILD)/spi4rx_eco2
ECO2_RTL_PATCH := eco/markers_rtl.patch
ECO2_BENCH_PATCH := eco/markers_bench.patch
ECO2_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\)$$|\1|p' $(ECO2_RTL_PATCH) 2>/dev/null)
ECO2_RTL := $(ECO2_SRC)/$(PACKAGE) $(addprefix $(ECO2_SRC)/,$(sort $(filter-out $(PACKAGE),$(RTL) $(ECO_NEW_RTL) \
    $(ECO2_NEW_RTL))))

.PHONY: eco2 eco2-src eco2-synth eco2-layout eco2-views eco2-equiv eco2-scan-flush eco2-compare eco2-top \
    eco2-bench eco2-bench-old flat-timing-eco2

eco2: $(ECO2_PORT)/final.gds $(ECO2_PORT)/views/spi4rx_port.lef $(ECO2_SRC)/patched
eco2-src: $(ECO2_SRC)/patched
eco2-synth: $(ECO2_PORT)/synth.v
eco2-layout: $(ECO2_PORT)/eco.def
eco2-views: $(ECO2_PORT)/views/spi4rx_port.lef
eco2-top: $(ECO2_TOP)/final.gds $(ECO2_SRC)/patched

# PATCHED COPIES
# The 1.1 tree is the 1.0 tree with both patches, and the old-RTL tree the 1.0 tree
# with the new bench cases alone. Each patch applies with no fuzz.
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/ && cp -r $(ECO_SRC)/tests/unit $(ECO2_SRC)/tests/
	patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	patch -d $(ECO2_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO2_BENCH_PATCH)
	touch $@

$(ECO2_OLD_RTL)/patched: $(ECO_SRC)/patched $(ECO2_BENCH_PATCH)
	rm -rf $(ECO2_OLD_RTL) && mkdir -p $(ECO2_OLD_RTL)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_OLD_RTL)/ && cp -r $(ECO_SRC)/tests/unit $(ECO2_OLD_RTL)/tests/
	patch -d $(ECO2_OLD_RTL) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO2_BENCH_PATCH)
	touch $@

# DELTA
# The change is small and written by hand: the set's gates, its strobe and two gates
# a lane, added to the released ECO netlist, whose registers are found by name.
$(ECO2_PORT)/synth.v $(ECO2)/delta.tcl &: $(ECO_PORT)/synth.v scripts/eco_markers_delta.py
	@mkdir -p $(ECO2_PORT) $(ECO2)
	python3 scripts/eco_markers_delta.py --netlist $(ECO_PORT)/synth.v \
	    --netlist-out $(ECO2_PORT)/synth.v --tcl-out $(ECO2)/delta.tcl

# LAYOUT
$(ECO2_PORT)/eco.def: $(ECO2)/delta.tcl eco/marker_set.tcl $(ECO_PORT)/eco.def
	@mkdir -p $(@D)
	$(call layout_env,spi4rx_port) FLOW_BUILD=$(ECO2_PORT) ECO_START=$(ECO_PORT)/eco.odb \
	    ECO_DELTA=$(ECO2)/delta.tcl $(call pnr_run,eco/marker_set.tcl,$(ECO2_PORT)/eco.log)

$(ECO2_PORT)/views/spi4rx_port.lef: $(ECO2_PORT)/eco.def
	$(foreach corner,$(CORNERS),$(call layout_env,spi4rx_port) FLOW_BUILD=$(ECO2_PORT) FLOW_CORNER=$(corner) \
	    $(call pnr_run,flow/spi4rx_port/views.tcl,$(ECO2_PORT)/views.$(corner).log) &&) true

$(foreach corner,$(CORNERS),$(ECO2_PORT)/views/spi4rx_port_$(corner).lib): $(ECO2_PORT)/views/spi4rx_port.lef ;

# EQUIVALENCE
eco2-equiv: $(ECO2_PORT)/eco.v $(ECO2_SRC)/patched
	$(call equiv_run,spi4rx_port,$<,$(BUILD)/spi4rx_port/stages,$(ECO2_PORT)/equiv,$(clocks_spi4rx_port),$(strip \
	    $(resets_spi4rx_port)),,$(ECO2_RTL))

# SCAN FLUSH
eco2-scan-flush: $(ECO2_PORT)/eco.v
	python3 scripts/scan_flush.py trace --top spi4rx_port --netlist $< --out $(ECO2)/scan
	THREADS=$(SCAN_THREADS) tools/scan_sim.sh $(ECO2)/scan spi4rx_port $<

# PLACEMENT AND PINS
# Against the released ECO database, 2 % of its cells.
eco2-compare: $(ECO2_PORT)/eco.def
	python3 scripts/eco_compare.py --start $(ECO_PORT)/eco.def --eco $(ECO2_PORT)/eco.def \
	    $(addprefix --lef ,$(ECO_LEFS)) | tee $(ECO2_PORT)/compare.txt

# TOP
$(ECO2_TOP)/final.gds: $(BUILD)/spi4rx/eco.def $(ECO2_PORT)/final.gds $(ECO2_PORT)/views/spi4rx_port.lef scripts/gds_merge.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/gds_merge.py -rd routed=$(BUILD)/spi4rx/eco.def -rd out=$@ \
	    -rd blocks="$(ECO2_PORT)/views/spi4rx_port.lef:$(ECO2_PORT)/final.gds" > $(@D)/final.log 2>&1

flat-timing-eco2:
	$(MAKE) flat-timing FLAT_OUT=$(BUILD)/flat_eco2 FLAT_TOP_RUN=$(SIGNOFF_OUT)/spi4rx_eco2 \
	    FLAT_PORT_RUN=$(SIGNOFF_OUT)/spi4rx_port_eco2

# BENCHES
# The new system-bench runs and the sign-off bench list pass on the 1.1 tree. On the
# 1.0 RTL with the 1.1 benches, the two false-marker faults and the trainings back to
# back must fail, each with its own line. false_marker_late and starved_drift pass on both trees.
ECO2_SIM := $(abspath $(ECO2))/sim
ECO2_RUNS := +test=false_marker_early +test=false_marker_late +test=clock_stop_train +test=starved_drift \
    +test=train_repeat
ECO2_SYSTEM_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spi4rx_port_eco2.json"))["bench"]["plusargs"]))') \
    $(ECO2_RUNS)
eco2_run_dir = $(subst +,_,$(subst +test=,,$(1)))

eco2-bench: $(ECO2_SRC)/patched
	@(cd $(ECO2_SRC) && $(call eco_system_list,system.f))
	@failed=0; \
	$(foreach run,$(ECO2_SYSTEM_RUNS),\
	    ($(call eco_sim,$(ECO2_SRC)) $(ECO2_SIM)/patched/$(call eco2_run_dir,$(run)) spi4rx_tb system.f 1 $(run)) \
	    || failed=1;) \
	[ $$failed -eq 0 ]

eco2-bench-old: $(ECO2_OLD_RTL)/patched
	@(cd $(ECO2_OLD_RTL) && $(call eco_system_list,system.f))
	! ($(call eco_sim,$(ECO2_OLD_RTL)) $(ECO2_SIM)/old/false_marker_early spi4rx_tb system.f 1 +test=false_marker_early)
	grep -q "ERRORS 00000001 after a kept training with a false marker on lane 13" \
	    $(ECO2_SIM)/old/false_marker_early/sim.log
	grep -q "slipped at the training after its receive reset" $(ECO2_SIM)/old/false_marker_early/sim.log
	! ($(call eco_sim,$(ECO2_OLD_RTL)) $(ECO2_SIM)/old/clock_stop_train spi4rx_tb system.f 1 +test=clock_stop_train)
	grep -q "ERRORS 00000002 after the training after the clock restart" $(ECO2_SIM)/old/clock_stop_train/sim.log
	! ($(call eco_sim,$(ECO2_OLD_RTL)) $(ECO2_SIM)/old/train_repeat spi4rx_tb system.f 1 +test=train_repeat)
	grep -q "ERRORS 00000003 after two trainings back to back" $(ECO2_SIM)/old/train_repeat/sim.log
	$(call eco_sim,$(ECO2_OLD_RTL)) $(ECO2_SIM)/old/false_marker_late spi4rx_tb system.f 1 +test=false_marker_late
	$(call eco_sim,$(ECO2_OLD_RTL)) $(ECO2_SIM)/old/starved_drift spi4rx_tb system.f 1 +test=starved_drift
	@echo "eco2-bench-old: the false-marker and back-to-back cases fail on the 1.0 RTL"

# SEED SWEEP OF THE 1.1 TREE
# Every unit run and system run, the new runs included, at seeds 1 to 24.
.PHONY: seed-sweep-eco2
seed-sweep-eco2: $(ECO2_SRC)/patched
	$(MAKE) seed-sweep SWEEP_SRC=$(ECO2_SRC) SWEEP_EXTRA="$(ECO2_RUNS)" SWEEP_SEEDS="$(shell seq -s ' ' 1 24)"

# UNIT RUNS OF THE 1.1 TREE
# Every unit run at seed 1 on the patched copies, and the latency bound from them.
# The runs take copies of the lists, and each list with the aligner also gets the
# bind of the set check. The 1.0 lists stay without it, because under the old rule a
# kept set stays armed past the fresh age.
ECO2_UNIT := $(abspath $(ECO2))/unit
ECO2_LISTS := $(abspath $(ECO2))/lists
ECO2_SET_CHECK := tests/unit/align_set_check.sv
eco2_list = $(ECO2_LISTS)/$(notdir $(call unit_list,$(1)))

.PHONY: eco2-unit
eco2-unit: $(ECO2_SRC)/patched
	@rm -rf $(ECO2_LISTS) && mkdir -p $(ECO2_LISTS)
	@cd $(ECO2_SRC) && for list in tests/unit/*.f; do cp $$list $(ECO2_LISTS)/ && \
	    if grep -qx rtl/lane_align.sv $$list; then echo $(ECO2_SET_CHECK) >> $(ECO2_LISTS)/$${list##*/}; fi; done
	@grep -lqx $(ECO2_SET_CHECK) $(ECO2_LISTS)/*.f
	@failed=0; $(foreach run,$(UNIT_RUNS),(cd $(ECO2_SRC) && THREADS=$(UNIT_THREADS) $(CURDIR)/tools/unit_sim.sh \
	    $(call unit_dir,$(run),$(ECO2_UNIT)) $(call unit_bench,$(run)) $(call eco2_list,$(call unit_bench,$(run))) \
	    $(call unit_seed,$(run)) $(addprefix +test=,$(call unit_test,$(run)))) || failed=$$((failed + 1));) \
	echo "eco2-unit: $(words $(UNIT_RUNS)) runs on the 1.1 tree, $$failed failed"; [ $$failed -eq 0 ]
	@$(call latency_judge,$(call unit_dir,$(LATENCY_FRONT),$(ECO2_UNIT))/sim.log,$(foreach run,$(LATENCY_BACK),$(call \
	    unit_dir,$(run),$(ECO2_UNIT))/sim.log),$(LATENCY_PENDING))

# STALE MARKER SET
# A copy of the 1.1 aligner that never withdraws a complete set keeps it past the
# fresh age, and the lane front end bench must then fail on the set check.
ECO2_BAD_ALIGN := $(abspath $(ECO2))/bad_align

.PHONY: test-align-fresh
test-align-fresh: $(ECO2_SRC)/patched
	@rm -rf $(ECO2_BAD_ALIGN) && mkdir -p $(ECO2_BAD_ALIGN)
	sed "s/set_done <= set_full;/set_done <= 1'b0;/" $(ECO2_SRC)/rtl/lane_align.sv > $(ECO2_BAD_ALIGN)/lane_align.sv
	! cmp -s $(ECO2_SRC)/rtl/lane_align.sv $(ECO2_BAD_ALIGN)/lane_align.sv
	(sed 's#^rtl/lane_align.sv$$#$(ECO2_BAD_ALIGN)/lane_align.sv#' $(ECO2_SRC)/tests/unit/lane_front.f; \
	    echo $(ECO2_SET_CHECK)) > $(ECO2_BAD_ALIGN)/lane_front.f
	grep -qx $(ECO2_BAD_ALIGN)/lane_align.sv $(ECO2_BAD_ALIGN)/lane_front.f
	! (cd $(ECO2_SRC) && THREADS=$(UNIT_THREADS) $(CURDIR)/tools/unit_sim.sh $(ECO2_BAD_ALIGN)/align lane_front_tb \
	    $(ECO2_BAD_ALIGN)/lane_front.f 1 +test=align) > $(ECO2_BAD_ALIGN)/verdict.txt
	cat $(ECO2_BAD_ALIGN)/verdict.txt
	grep -q "^FAIL  lane_front_tb +test=align seed 1: simulator exit code 1" $(ECO2_BAD_ALIGN)/verdict.txt
	grep -q "ALIGN SET STALE: every lane marked" $(ECO2_BAD_ALIGN)/align/sim.log
	@echo "test-align-fresh: the aligner copy that keeps its markers fails on the set check"

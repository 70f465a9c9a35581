# STARVED-WINDOW ECO
# The change is taken into the routed partition as an ECO. The frozen RTL, benches and
# layout scripts stay as they are, and the patches apply to copies under build/eco.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FROZEN_BENCH := $(ECO)/frozen_bench
ECO_PORT := $(BUILD)/spi4rx_port_eco
ECO_RTL_PATCH := eco/starved_rtl.patch
ECO_BENCH_PATCH := eco/starved_bench.patch
ECO_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\)$$|\1|p' $(ECO_RTL_PATCH))
ECO_RTL := $(ECO_SRC)/$(PACKAGE) $(addprefix $(ECO_SRC)/,$(sort $(filter-out $(PACKAGE),$(RTL) $(ECO_NEW_RTL))))
ECO_COPIES := rtl tb tests/unit

.PHONY: eco eco-src eco-synth eco-layout eco-views eco-equiv eco-scan-flush eco-compare test-eco-compare eco-bench \
    eco-bench-frozen

eco: $(ECO_PORT)/final.gds $(ECO_PORT)/views/spi4rx_port.lef
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_PORT)/synth.v
eco-layout: $(ECO_PORT)/eco.def
eco-views: $(ECO_PORT)/views/spi4rx_port.lef

# PATCHED COPIES
# Both patches apply with no fuzz, or the copy is not made. The frozen RTL with the
# patched benches shows what the new bench cases catch.
# eco/frozen.sha256 holds the sums of the frozen RTL and benches that the patches were
# cut against (make eco-freeze writes it). The copies are not made from other sources.
ECO_FROZEN_SUMS := eco/frozen.sha256
ECO_FROZEN_FILES = $(RTL) $(sort $(wildcard tb/*.sv tests/unit/*))

.PHONY: eco-freeze
eco-freeze:
	(echo "# written by make eco-freeze: sums of the frozen RTL and benches"; sha256sum $(ECO_FROZEN_FILES)) \
	    > $(ECO_FROZEN_SUMS)

$(ECO_SRC)/patched: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_FROZEN_SUMS) $(RTL) $(wildcard tb/*.sv tests/unit/*)
	sha256sum --quiet --strict -c $(ECO_FROZEN_SUMS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/ && cp -r tests/unit $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

$(ECO_FROZEN_BENCH)/patched: $(ECO_BENCH_PATCH) $(ECO_FROZEN_SUMS) $(RTL) $(wildcard tb/*.sv tests/unit/*)
	sha256sum --quiet --strict -c $(ECO_FROZEN_SUMS)
	rm -rf $(ECO_FROZEN_BENCH) && mkdir -p $(ECO_FROZEN_BENCH)/tests
	cp -r rtl tb $(ECO_FROZEN_BENCH)/ && cp -r tests/unit $(ECO_FROZEN_BENCH)/tests/
	patch -d $(ECO_FROZEN_BENCH) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

# DELTA
# Only the window total of one engine is synthesized, with the frozen settings. The
# delta adds it to every engine with window_starved and the gates on the request
# registers, both to the frozen netlist for the equivalence checks and as the list of
# new cells for the layout.
$(ECO)/cone/synth.v: $(ECO_SRC)/patched eco/vote_total.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=vote_total SYNTH_OUT=$(@D) SYNTH_SDC=eco/vote_total.sdc SYNTH_FILES="$(ECO_SRC)/rtl/vote_total.sv" \
	SYNTH_BLACKBOX= $(call synth_run,$(@D)/synth.log)

$(ECO_PORT)/synth.v $(ECO)/delta.tcl &: $(ECO)/cone/synth.v $(BUILD)/spi4rx_port/synth.v scripts/eco_delta.py
	@mkdir -p $(ECO_PORT)
	python3 scripts/eco_delta.py --cone $(ECO)/cone/synth.v --netlist $(BUILD)/spi4rx_port/synth.v \
	    --netlist-out $(ECO_PORT)/synth.v --tcl-out $(ECO)/delta.tcl

# LAYOUT
# The ECO works on the frozen routed database and writes its own.
$(ECO_PORT)/eco.def: $(ECO)/delta.tcl eco/starved_windows.tcl $(BUILD)/spi4rx_port/eco.def
	@mkdir -p $(@D)
	$(call layout_env,spi4rx_port) FLOW_BUILD=$(ECO_PORT) ECO_START=$(BUILD)/spi4rx_port/eco.odb \
	    ECO_DELTA=$(ECO)/delta.tcl $(call pnr_run,eco/starved_windows.tcl,$(ECO_PORT)/eco.log)

$(ECO_PORT)/views/spi4rx_port.lef: $(ECO_PORT)/eco.def
	$(foreach corner,$(CORNERS),$(call layout_env,spi4rx_port) FLOW_BUILD=$(ECO_PORT) FLOW_CORNER=$(corner) \
	    $(call pnr_run,flow/spi4rx_port/views.tcl,$(ECO_PORT)/views.$(corner).log) &&) true

$(foreach corner,$(CORNERS),$(ECO_PORT)/views/spi4rx_port_$(corner).lib): $(ECO_PORT)/views/spi4rx_port.lef ;

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL.
eco-equiv: $(ECO_PORT)/eco.v
	$(call equiv_run,spi4rx_port,$<,$(BUILD)/spi4rx_port/stages,$(ECO_PORT)/equiv,$(clocks_spi4rx_port),$(strip \
	    $(resets_spi4rx_port)),,$(ECO_RTL))

# SCAN FLUSH
# Every chain of the ECO netlist traced and shifted, window_starved included.
eco-scan-flush: $(ECO_PORT)/eco.v
	python3 scripts/scan_flush.py trace --top spi4rx_port --netlist $< --out $(ECO)/scan
	THREADS=$(SCAN_THREADS) tools/scan_sim.sh $(ECO)/scan spi4rx_port $<

# PLACEMENT AND PINS
# Start and ECO databases compared cell by cell, with the moved-cell share judged
# against the 2 % of the specification.
ECO_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

eco-compare: $(ECO_PORT)/eco.def
	python3 scripts/eco_compare.py --start $(BUILD)/spi4rx_port/eco.def --eco $(ECO_PORT)/eco.def \
	    $(addprefix --lef ,$(ECO_LEFS)) | tee $(ECO_PORT)/compare.txt

# COMPARISON CASES
# Each case changes one thing in a copy of a small start DEF, and must fail with its
# own line. The case with new cells, a rewired D pin and fillers changed passes.
ECO_CASES := tests/cases/eco_bad
ECO_CASES_OUT := $(BUILD)/tests/eco_compare
eco_case = python3 scripts/eco_compare.py --start $(ECO_CASES)/start.def --eco $(ECO_CASES)/$(1).def \
    --lef $(ECO_CASES)/macro.lef > $(ECO_CASES_OUT)/$(1).txt

test-eco-compare:
	@rm -rf $(ECO_CASES_OUT) && mkdir -p $(ECO_CASES_OUT)
	! $(call eco_case,moved)
	grep -q "^FAIL  moved cells 3 of 40 (7.50 %)" $(ECO_CASES_OUT)/moved.txt
	! $(call eco_case,flipped)
	grep -q "^FAIL  moved cells 3 of 40 (7.50 %)" $(ECO_CASES_OUT)/flipped.txt
	! $(call eco_case,rewired_moved)
	grep -q "^FAIL  moved cells 1 of 40 (2.50 %)" $(ECO_CASES_OUT)/rewired_moved.txt
	! $(call eco_case,pin_shift)
	grep -q "^FAIL  pin in_b unchanged" $(ECO_CASES_OUT)/pin_shift.txt
	grep -q "^PASS  pin order on every edge" $(ECO_CASES_OUT)/pin_shift.txt
	! $(call eco_case,pin_swap)
	grep -q "^FAIL  pin order on the south edge" $(ECO_CASES_OUT)/pin_swap.txt
	! $(call eco_case,pin_layer)
	grep -q "^FAIL  pin in_c unchanged (layer" $(ECO_CASES_OUT)/pin_layer.txt
	! $(call eco_case,pin_edge)
	grep -q "^FAIL  pin in_d on the south edge (now west)" $(ECO_CASES_OUT)/pin_edge.txt
	! $(call eco_case,macro)
	grep -q "^FAIL  macro u_ram0 unchanged" $(ECO_CASES_OUT)/macro.txt
	grep -q "^FAIL  macro u_ram1 unchanged" $(ECO_CASES_OUT)/macro.txt
	! $(call eco_case,outline)
	grep -q "^FAIL  die area unchanged" $(ECO_CASES_OUT)/outline.txt
	! $(call eco_case,removed)
	grep -q "^FAIL  no start cell removed (1:" $(ECO_CASES_OUT)/removed.txt
	! $(call eco_case,resized)
	grep -q "^FAIL  no held cell resized (1:" $(ECO_CASES_OUT)/resized.txt
	$(call eco_case,good)
	grep -q "^PASS  moved cells 0 of 40 (0.00 %)" $(ECO_CASES_OUT)/good.txt
	@echo "test-eco-compare: every bad case fails on its own line and the good case passes"

# BENCHES
# The patched benches on the patched RTL must pass. On the frozen RTL the engine bench
# and the voting run must fail, which shows that the new cases catch the old rule.
ECO_SIM := $(abspath $(ECO))/sim
ECO_SIM_LIMIT := 900
ECO_VOTING := +test=voting
ECO_SYSTEM_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spi4rx_port_eco.json"))["bench"]["plusargs"]))')
# The system bench takes the clock-gate model in place of the wrapper, as the unit
# benches do. A tree with tb/spi4rx_tb_cases.sv also compiles the cases that it
# switches on, which the sign-off command's build of the bench leaves out.
eco_system_list = (echo $(PACKAGE); ls rtl/*.sv | grep -v -e '^$(PACKAGE)$$' -e '^rtl/clock_gate.sv$$' | sort; \
    echo tests/unit/clock_gate_model.sv; echo tb/spi4rx_tb_pkg.sv; ls tb/spi4rx_tb_cases.sv 2>/dev/null; \
    echo tb/spi4rx_tb.sv) > $(1)
eco_sim = cd $(1) && THREADS=$(UNIT_THREADS) UNIT_SIM_LIMIT=$(ECO_SIM_LIMIT) $(CURDIR)/tools/unit_sim.sh

eco-bench: $(ECO_SRC)/patched
	@failed=0; \
	($(call eco_sim,$(ECO_SRC)) $(ECO_SIM)/patched/edge_vote_tb edge_vote_tb tests/unit/edge_vote.f 1) || failed=1; \
	($(call eco_sim,$(ECO_SRC)) $(ECO_SIM)/patched/spi4rx_port_tb spi4rx_port_tb tests/unit/spi4rx_port.f 1) || failed=1; \
	($(call eco_sim,$(ECO_SRC)) $(ECO_SIM)/patched/spi4rx_port_tb_wander spi4rx_port_tb tests/unit/spi4rx_port.f 1 \
	    +test=latency_wander) || failed=1; \
	$(foreach test,recover align drift latency force,\
	    ($(call eco_sim,$(ECO_SRC)) $(ECO_SIM)/patched/lane_front_tb_$(test) lane_front_tb tests/unit/lane_front.f 1 \
	    +test=$(test)) || failed=1;) \
	(cd $(ECO_SRC) && $(call eco_system_list,system.f)); \
	$(foreach run,$(ECO_SYSTEM_RUNS),\
	    ($(call eco_sim,$(ECO_SRC)) $(ECO_SIM)/patched/$(subst +,_,$(subst +test=,,$(run))) spi4rx_tb system.f 1 $(run)) \
	    || failed=1;) \
	[ $$failed -eq 0 ]

eco-bench-frozen: $(ECO_FROZEN_BENCH)/patched
	@(cd $(ECO_FROZEN_BENCH) && $(call eco_system_list,system.f))
	! ($(call eco_sim,$(ECO_FROZEN_BENCH)) $(ECO_SIM)/frozen/edge_vote_tb edge_vote_tb tests/unit/edge_vote.f 1)
	grep -q "was decided, which must be withheld" $(ECO_SIM)/frozen/edge_vote_tb/sim.log
	! ($(call eco_sim,$(ECO_FROZEN_BENCH)) $(ECO_SIM)/frozen/voting spi4rx_tb system.f 1 $(ECO_VOTING))
	grep -q "LANE_LOCK after starved windows from the receive reset" $(ECO_SIM)/frozen/voting/sim.log
	grep -q "after starved windows of 31 at phase" $(ECO_SIM)/frozen/voting/sim.log
	grep -q "point through a starved run" $(ECO_SIM)/frozen/voting/sim.log
	@echo "eco-bench-frozen: the new cases fail on the frozen RTL"

# TOP ON THE ECO'D PARTITION
# The partition keeps its outline and pins, so the top's routed layout stands and
# only its GDS takes the ECO'd partition. Flat timing reads both levels' sign-off
# extractions of the ECO runs.
ECO_TOP := $(BUILD)/spi4rx_eco

.PHONY: eco-top flat-timing-eco
eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.gds: $(BUILD)/spi4rx/eco.def $(ECO_PORT)/final.gds $(ECO_PORT)/views/spi4rx_port.lef scripts/gds_merge.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/gds_merge.py -rd routed=$(BUILD)/spi4rx/eco.def -rd out=$@ \
	    -rd blocks="$(ECO_PORT)/views/spi4rx_port.lef:$(ECO_PORT)/final.gds" > $(@D)/final.log 2>&1

flat-timing-eco:
	$(MAKE) flat-timing FLAT_OUT=$(BUILD)/flat_eco FLAT_TOP_RUN=$(SIGNOFF_OUT)/spi4rx_eco \
	    FLAT_PORT_RUN=$(SIGNOFF_OUT)/spi4rx_port_eco

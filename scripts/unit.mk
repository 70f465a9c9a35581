# UNIT TESTBENCHES
# A run is BENCH:TEST:SEED, with - for a bench that takes no test name. Every test
# that a bench offers is run, which includes each unit run of the design review.
UNIT := $(or $(BUILD),build)/unit
UNIT_THREADS := 3
UNIT_CORES := 0-2

UNIT_RUNS := \
  edge_vote_tb:-:1 \
  lane_front_tb:recover:1 lane_front_tb:align:1 lane_front_tb:drift:1 lane_front_tb:latency:1 \
  lane_front_tb:force:1 \
  status_gen_tb:-:1 \
  rx_back_tb:random:1 rx_back_tb:dip:1 rx_back_tb:dcdc:1 rx_back_tb:short:1 rx_back_tb:back2back:1 \
  rx_back_tb:lengths:1 rx_back_tb:overflow:1 rx_back_tb:abort:1 rx_back_tb:unmatched:1 \
  rx_back_tb:offline:1 rx_back_tb:segments:1 rx_back_tb:slots:1 rx_back_tb:starts:1 \
  port_link_tb:all:1 port_link_tb:resets:1 port_link_tb:raise:1 port_link_tb:slips:1 \
  port_link_tb:stops:1 port_link_tb:monitor:1 \
  port_regs_tb:-:1 \
  port_read_tb:-:1 \
  spi4rx_port_tb:-:1 spi4rx_port_tb:latency_wander:1 spi4rx_port_tb:config_edges:1 \
  top_units_tb:axi:1 top_units_tb:throughput:1 top_units_tb:short:1 top_units_tb:mixed:1 \
  top_units_tb:backpressure:1 top_units_tb:offline:1 top_units_tb:latency:1

unit_field = $(word $(2),$(subst :, ,$(1)))
unit_bench = $(call unit_field,$(1),1)
unit_test = $(filter-out -,$(call unit_field,$(1),2))
unit_seed = $(call unit_field,$(1),3)
unit_list = $(firstword $(wildcard tests/unit/$(patsubst %_tb,%,$(1)).f) tests/unit/$(1).f)
unit_dir = $(or $(2),$(UNIT))/$(call unit_bench,$(1))/$(or $(call unit_test,$(1)),default).$(call unit_seed,$(1))

# $(call unit_run,RUN[,FOLDER])
unit_run = THREADS=$(UNIT_THREADS) tools/unit_sim.sh $(call unit_dir,$(1),$(2)) $(call unit_bench,$(1)) \
    $(call unit_list,$(call unit_bench,$(1))) $(call unit_seed,$(1)) $(addprefix +test=,$(call unit_test,$(1)))

.PHONY: unit fourstate latency test-unit
unit:
	@failed=0; $(foreach run,$(UNIT_RUNS),$(call unit_run,$(run)) || failed=$$((failed + 1));) \
	echo "unit: $(words $(UNIT_RUNS)) runs, $$failed failed"; [ $$failed -eq 0 ]

# FOUR-STATE RESET CHECK
# The check asks the simulator for four threads, so it is held to three cores here.
fourstate:
	taskset -c $(UNIT_CORES) tools/fourstate.sh

# RECEIVE LATENCY
# The lane front end bench gives the edge at which a line's first word leaves the
# deskew queues (FIGURE lane_latency_edges). The back end bench gives the edges from
# there to the line's last pair write, worst over all its runs. The sum is judged
# against the bound of 12 receive cycles. The benches' own checks are judged by
# make unit, so only a missing figure or the sum fails this target.
LATENCY_BOUND := 12
LATENCY_PENDING ?= signoff/pending
LATENCY_FRONT := lane_front_tb:latency:1
LATENCY_BACK := $(filter rx_back_tb:%,$(UNIT_RUNS))
LATENCY_OUT := $(UNIT)/latency
LATENCY_BACK_LOGS = $(foreach run,$(LATENCY_BACK),$(call unit_dir,$(run),$(LATENCY_OUT))/sim.log)

# $(call latency_judge,FRONT_LOG,BACK_LOGS,PENDING)
define latency_judge
front=$$(awk '$$1 == "FIGURE" && $$2 == "lane_latency_edges" { value = $$3 } END { print value }' $(1)); \
back=$$(sed -n 's/^latency: last pair of a line at most \([0-9][0-9]*\) edges.*/\1/p' $(2) | sort -n | tail -n 1); \
if [ -z "$$front" ] || [ -z "$$back" ]; then echo "FAIL  latency figures missing (front '$$front', back '$$back')"; exit 1; fi; \
total=$$((front + back)); \
echo "NOTE  queue output at edge $$front, last pair written $$back edges later"; \
echo "MEASURE latency_edges $$total"; \
if [ $$total -le $(LATENCY_BOUND) ]; then echo "PASS  latency_edges $$total within $(LATENCY_BOUND) receive cycles"; exit 0; fi; \
row=$$(awk '$$1 == "latency_edges"' $(3) | head -n 1); \
allowed=$$(echo "$$row" | awk '{ print $$2 + 0 }'); \
reason=$$(echo "$$row" | sed 's/^latency_edges[[:space:]]*[^[:space:]]*[[:space:]]*//'); \
if [ -n "$$row" ] && [ $$allowed -ge $$total ]; then \
  echo "OPEN  latency_edges $$total above $(LATENCY_BOUND) receive cycles, pending up to $$allowed: $$reason"; \
else \
  echo "FAIL  latency_edges $$total above $(LATENCY_BOUND) receive cycles"; exit 1; \
fi
endef

latency:
	@$(foreach run,$(LATENCY_FRONT) $(LATENCY_BACK),$(call unit_run,$(run),$(LATENCY_OUT));) true
	@$(call latency_judge,$(call unit_dir,$(LATENCY_FRONT),$(LATENCY_OUT))/sim.log,$(LATENCY_BACK_LOGS),$(LATENCY_PENDING))

# SEED SWEEP
# Outside CI and make signoff. Every unit run and the system bench's runs of the
# sign-off bench check, with phases and marker_wrap also alone, at each seed of
# SWEEP_SEEDS, from the tree in SWEEP_SRC: the frozen one by default, the patched one
# with SWEEP_SRC=build/eco/src after make eco-src. Each run is judged by the bench's
# own verdict line, and a run without one fails. The failures that it finds are rows
# F6 to F10 of the design review, so the target fails while they stand.
SWEEP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SWEEP_SRC ?= .
SWEEP_JOBS ?= 4
SWEEP := $(abspath $(UNIT))/sweep/$(if $(filter .,$(SWEEP_SRC)),frozen,$(notdir $(SWEEP_SRC)))
SWEEP_EXTRA ?=
SWEEP_SYSTEM = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spi4rx.json"))["bench"]["plusargs"]))') \
    +test=phases +test=marker_wrap $(SWEEP_EXTRA)
sweep_unit = $(foreach seed,$(SWEEP_SEEDS),$(patsubst %:1,%:$(seed),$(UNIT_RUNS)))
sweep_unit_job = $(call unit_dir,$(1),$(SWEEP)/unit) $(call unit_bench,$(1)) $(call unit_list,$(call unit_bench,$(1))) \
    $(call unit_seed,$(1)) $(addprefix +test=,$(call unit_test,$(1)))
sweep_system_job = $(SWEEP)/system/$(subst +,_,$(subst +test=,,$(2))).$(1) spi4rx_tb $(SWEEP)/system.f $(1) $(2)

.PHONY: seed-sweep
seed-sweep:
	@rm -rf $(SWEEP) && mkdir -p $(SWEEP)
	@cd $(SWEEP_SRC) && $(call eco_system_list,$(SWEEP)/system.f)
	@{ $(foreach run,$(sweep_unit),echo "$(call sweep_unit_job,$(run))";) \
	   $(foreach seed,$(SWEEP_SEEDS),$(foreach run,$(SWEEP_SYSTEM),echo "$(call sweep_system_job,$(seed),$(run))";)) \
	 } | sed 's/ *$$//' > $(SWEEP)/jobs.txt
	@cd $(SWEEP_SRC) && THREADS=1 xargs -P $(SWEEP_JOBS) -L 1 $(CURDIR)/tools/unit_sim.sh \
	    < $(SWEEP)/jobs.txt > $(SWEEP)/verdicts.txt 2>&1 || true
	@sort -o $(SWEEP)/verdicts.txt $(SWEEP)/verdicts.txt; grep '^FAIL' $(SWEEP)/verdicts.txt || true
	@total=$$(grep -c . $(SWEEP)/jobs.txt); passed=$$(grep -c '^PASS ' $(SWEEP)/verdicts.txt); \
	echo "seed-sweep: $(SWEEP_SRC), seeds $(SWEEP_SEEDS): $$total runs, $$passed passed, $$((total - passed)) failed or without verdict"; \
	[ $$passed -eq $$total ]

# BROKEN COPIES
# The link bench runs on a copy of the link whose commit pointers chase their count
# only while offline, so no pointer crosses in traffic. It runs once into its own
# watchdog and once into the time limit. A copy of the status bench prints no pass
# line. The four-state check runs on a copy of the tree whose status output has no
# reset value. The latency judge reads hand-written logs that put the sum one edge
# over the bound, with no pending row, with a row that allows it and with a row
# below it.
UNIT_BAD := $(UNIT)/bad

test-unit:
	@rm -rf $(UNIT_BAD)
	@mkdir -p $(addprefix $(UNIT_BAD)/,link hang quiet latency fourstate/tools fourstate/tests)
	sed 's/end else if (rx_online && rx_commit_binary/end else if (!rx_online \&\& rx_commit_binary/' \
	    rtl/port_link.sv > $(UNIT_BAD)/link/port_link.sv
	! cmp -s rtl/port_link.sv $(UNIT_BAD)/link/port_link.sv
	sed 's#^rtl/port_link.sv$$#$(UNIT_BAD)/link/port_link.sv#' tests/unit/port_link.f > $(UNIT_BAD)/link/port_link.f
	grep -q "^$(UNIT_BAD)/link/port_link.sv$$" $(UNIT_BAD)/link/port_link.f
	! THREADS=$(UNIT_THREADS) tools/unit_sim.sh $(UNIT_BAD)/link port_link_tb $(UNIT_BAD)/link/port_link.f 1 \
	    +test=all > $(UNIT_BAD)/link/verdict.txt
	cat $(UNIT_BAD)/link/verdict.txt
	grep -q "^FAIL  port_link_tb +test=all seed 1" $(UNIT_BAD)/link/verdict.txt
	grep -q "too few pointer steps in traffic" $(UNIT_BAD)/link/sim.log
	! UNIT_SIM_LIMIT=3 THREADS=$(UNIT_THREADS) tools/unit_sim.sh $(UNIT_BAD)/hang port_link_tb \
	    $(UNIT_BAD)/link/port_link.f 1 +test=all > $(UNIT_BAD)/hang/verdict.txt
	cat $(UNIT_BAD)/hang/verdict.txt
	grep -q "^FAIL  port_link_tb +test=all seed 1: time-out after 3 s" $(UNIT_BAD)/hang/verdict.txt

	sed 's/\$$display("BENCH PASS")/$$display("BENCH DONE")/' tests/unit/status_gen_tb.sv > $(UNIT_BAD)/quiet/status_gen_tb.sv
	! cmp -s tests/unit/status_gen_tb.sv $(UNIT_BAD)/quiet/status_gen_tb.sv
	sed 's#^tests/unit/status_gen_tb.sv$$#$(UNIT_BAD)/quiet/status_gen_tb.sv#' tests/unit/status_gen.f \
	    > $(UNIT_BAD)/quiet/status_gen.f
	! THREADS=$(UNIT_THREADS) tools/unit_sim.sh $(UNIT_BAD)/quiet status_gen_tb $(UNIT_BAD)/quiet/status_gen.f 1 \
	    > $(UNIT_BAD)/quiet/verdict.txt
	cat $(UNIT_BAD)/quiet/verdict.txt
	grep -q "^FAIL  status_gen_tb seed 1: no pass line" $(UNIT_BAD)/quiet/verdict.txt

	cp -r rtl $(UNIT_BAD)/fourstate/
	cp -r tests/fourstate $(UNIT_BAD)/fourstate/tests/
	cp tools/fourstate.sh $(UNIT_BAD)/fourstate/tools/
	sed -i "/^      rx_stat <= 8'hFF;/d" $(UNIT_BAD)/fourstate/rtl/status_gen.sv
	! cmp -s rtl/status_gen.sv $(UNIT_BAD)/fourstate/rtl/status_gen.sv
	! taskset -c $(UNIT_CORES) $(UNIT_BAD)/fourstate/tools/fourstate.sh > $(UNIT_BAD)/fourstate/verdict.txt
	tail -n 3 $(UNIT_BAD)/fourstate/verdict.txt
	grep -q "^FOURSTATE FAIL" $(UNIT_BAD)/fourstate/verdict.txt

	echo "FIGURE lane_latency_edges 8" > $(UNIT_BAD)/latency/front.log
	echo "latency: last pair of a line at most 5 edges after its first word (edge 12)" > $(UNIT_BAD)/latency/back.log
	echo "spi4rx:mutants  17 of 30 caught" > $(UNIT_BAD)/latency/none
	echo "latency_edges  14 early wander past full depth" > $(UNIT_BAD)/latency/allowed
	echo "latency_edges  12 at alignment only" > $(UNIT_BAD)/latency/below
	@! ($(call latency_judge,$(UNIT_BAD)/latency/front.log,$(UNIT_BAD)/latency/back.log,$(UNIT_BAD)/latency/none)) \
	    > $(UNIT_BAD)/latency/none.txt
	grep -q "^MEASURE latency_edges 13$$" $(UNIT_BAD)/latency/none.txt
	grep -q "^FAIL  latency_edges 13 above 12" $(UNIT_BAD)/latency/none.txt
	@($(call latency_judge,$(UNIT_BAD)/latency/front.log,$(UNIT_BAD)/latency/back.log,$(UNIT_BAD)/latency/allowed)) \
	    > $(UNIT_BAD)/latency/allowed.txt
	grep -q "^OPEN  latency_edges 13 above 12 receive cycles, pending up to 14: early wander past full depth$$" \
	    $(UNIT_BAD)/latency/allowed.txt
	@! ($(call latency_judge,$(UNIT_BAD)/latency/front.log,$(UNIT_BAD)/latency/back.log,$(UNIT_BAD)/latency/below)) \
	    > $(UNIT_BAD)/latency/below.txt
	grep -q "^FAIL  latency_edges 13" $(UNIT_BAD)/latency/below.txt
	@! ($(call latency_judge,$(UNIT_BAD)/latency/none,$(UNIT_BAD)/latency/back.log,$(UNIT_BAD)/latency/none)) \
	    > $(UNIT_BAD)/latency/missing.txt
	grep -q "^FAIL  latency figures missing" $(UNIT_BAD)/latency/missing.txt
	@echo "test-unit: the broken link and status copies fail, and the judge fails or opens as its pending row says"

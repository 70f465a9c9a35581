include tools/tools.mk
include scripts/scan.mk
include scripts/unit.mk

.SECONDEXPANSION:
.SECONDARY:

LEVELS := spi4rx_port spi4rx
BUILD := build
PACKAGE := rtl/spi4rx_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
CORNERS := slow typ fast
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# LEVELS
rtl_spi4rx_port ?= $(RTL)
rtl_spi4rx ?= $(RTL)
blocks_spi4rx_port :=
blocks_spi4rx := spi4rx_port
views = $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/views/$(block).lef $(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib))

export FLOW_HOME PDK_ROOT
export FLOW_BLOCK_VIEWS := $(BUILD)

.PHONY: all synth floorplan place clock views route gds early check check-placed check-routed equiv views-spi4rx_port FORCE
.PHONY: $(foreach stage,synth floorplan place clock route gds early check check-placed check-routed equiv,$(addprefix $(stage)-,$(LEVELS)))
all: place

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
clock: $(addprefix clock-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
check-placed: $(addprefix check-placed-,$(LEVELS))
check-routed: $(addprefix check-routed-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
views: views-spi4rx_port

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.def
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.def
$(addprefix clock-,$(LEVELS)): clock-%: $(BUILD)/%/clock.def
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/eco.def
$(addprefix gds-,$(LEVELS)): gds-%: $(BUILD)/%/final.gds
views-spi4rx_port: $(BUILD)/spi4rx_port/views/spi4rx_port.lef
$(addprefix check-,$(LEVELS)): check-%: $(BUILD)/%/place.def $$(call views,$$*)
	python3 scripts/check_floorplan.py --level $* --def $< --floorplan $(BUILD)/$*/floorplan.def --flow flow/$*/setup.tcl \
	    $(if $(FLOW_VARIANT),--variant $(FLOW_VARIANT)) \
	    $(foreach block,$(blocks_$*),--lef $(BUILD)/$(block)/views/$(block).lef)

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml --early $<

# PLACED DESIGN CHECK
# Each mode in a session of its own. Items that signoff/pending lists are reported as
# open and do not fail.
MODES := func shift

$(addprefix check-placed-,$(LEVELS)): check-placed-%: $(BUILD)/%/place.def $$(call views,$$*)
	@failed=0; $(foreach mode,$(MODES),echo "$* $(mode) mode:"; \
	    $(call layout_env,$*) CHECK_MODE=$(mode) $(call pnr_run,scripts/check_placed.tcl,$(BUILD)/$*/placed.$(mode).log) || failed=1; \
	    grep -E '^(PASS|FAIL|OPEN|NOTE)  |failed$$' $(BUILD)/$*/placed.$(mode).log;) [ $$failed -eq 0 ]

# ROUTED DESIGN CHECK
# The placed checks again on the routed database after its ECO, with extracted wires,
# hold judged, and every net routed with no violation left in the router's report.
$(addprefix check-routed-,$(LEVELS)): check-routed-%: $(BUILD)/%/eco.def $$(call views,$$*)
	@failed=0; $(foreach mode,$(MODES),echo "$* $(mode) mode:"; \
	    $(call layout_env,$*) CHECK_MODE=$(mode) CHECK_STAGE=route CHECK_DESIGN=$(BUILD)/$*/eco.odb \
	    CHECK_DRC=$(BUILD)/$*/eco_drc.rpt \
	    $(call pnr_run,scripts/check_placed.tcl,$(BUILD)/$*/routed.$(mode).log) || failed=1; \
	    grep -E '^(PASS|FAIL|OPEN|NOTE)  |failed$$' $(BUILD)/$*/routed.$(mode).log;) [ $$failed -eq 0 ]

# EQUIVALENCE
# The routed netlist against the RTL, with the partition a black box at the top.
clocks_spi4rx_port := rx_clk sys_clk
clocks_spi4rx := sys_clk axi_clk rx0_clk rx1_clk rx2_clk rx3_clk
resets_spi4rx_port := rx_rst_n sys_rst_n
resets_spi4rx := sys_rst_n axi_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n

$(BUILD)/%/eco.v: $(BUILD)/%/eco.def ;

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/eco.v
	$(call equiv_run,$*,$<,$(BUILD)/$*/stages,$(BUILD)/$*/equiv,$(clocks_$*),$(resets_$*),$(blocks_$*),$(rtl_$*))

# STAMPS
# A stage's stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on a change of content and never on a touched file.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
synth_inputs = $(rtl_$(1)) constraints/$(1).func.sdc constraints/$(1).common.sdc tools/synth.tcl tools/tools.mk

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(call synth_inputs,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*.func.sdc SYNTH_FILES="$(rtl_$*)" \
	SYNTH_BLACKBOX="$(blocks_$*)" $(call synth_run,$(@D)/synth.log)

# FLOORPLAN
layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BLOCKS="$(blocks_$(1))" FLOW_VARIANT=$(FLOW_VARIANT)
# A top's stages time its partitions by their views, so every stage reads them.
flow_inputs = flow/common.tcl flow/$(1)/setup.tcl $(if $(FLOW_VARIANT),flow/$(1)/$(FLOW_VARIANT).tcl) constraints/$(1).func.sdc constraints/$(1).common.sdc tools/tools.mk $(FLOW_HOOKS) \
    $(call views,$(1))

$(BUILD)/%/floorplan.stamp: FORCE $(BUILD)/%/synth.v $$(call views,$$*)
	$(call stamp,$(BUILD)/$*/synth.v $(call views,$*) flow/$*/floorplan.tcl $(call flow_inputs,$*))

$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.stamp
	$(call layout_env,$*) $(call pnr_run,flow/$*/floorplan.tcl,$(@D)/floorplan.log)

# PLACEMENT
$(BUILD)/%/place.stamp: FORCE $(BUILD)/%/floorplan.def
	$(call stamp,$(BUILD)/$*/floorplan.def flow/$*/place.tcl $(call flow_inputs,$*))

$(BUILD)/%/place.def: $(BUILD)/%/place.stamp
	$(call layout_env,$*) $(call pnr_run,flow/$*/place.tcl,$(@D)/place.log)

# CLOCK TREE
$(BUILD)/%/clock.stamp: FORCE $(BUILD)/%/place.def
	$(call stamp,$(BUILD)/$*/place.def flow/$*/clock.tcl $(call flow_inputs,$*))

$(BUILD)/%/clock.def: $(BUILD)/%/clock.stamp
	$(call layout_env,$*) $(call pnr_run,flow/$*/clock.tcl,$(@D)/clock.log)

# ROUTING
$(BUILD)/%/route.stamp: FORCE $(BUILD)/%/clock.def
	$(call stamp,$(BUILD)/$*/clock.def flow/$*/route.tcl $(call flow_inputs,$*))

$(BUILD)/%/route.def: $(BUILD)/%/route.stamp
	$(call layout_env,$*) $(call pnr_run,flow/$*/route.tcl,$(@D)/route.log)

# ECO
# Timing repaired on extracted wires of the routed database.
$(BUILD)/%/eco.stamp: FORCE $(BUILD)/%/route.def
	$(call stamp,$(BUILD)/$*/route.def flow/$*/eco.tcl $(call flow_inputs,$*))

$(BUILD)/%/eco.def: $(BUILD)/%/eco.stamp
	$(call layout_env,$*) $(call pnr_run,flow/$*/eco.tcl,$(@D)/eco.log)

# GDS
# The routed DEF with the kit's cell and SRAM layouts, and at the top the partition's.
$(BUILD)/%/final.stamp: FORCE $(BUILD)/%/eco.def $$(foreach block,$$(blocks_$$*),$(BUILD)/$$(block)/final.gds)
	$(call stamp,$(BUILD)/$*/eco.def scripts/gds_merge.py $(foreach block,$(blocks_$*),$(BUILD)/$(block)/final.gds))

$(BUILD)/%/final.gds: $(BUILD)/%/final.stamp
	$(KLAYOUT) -b -r scripts/gds_merge.py -rd routed=$(BUILD)/$*/eco.def -rd out=$@ \
	    -rd blocks="$(foreach block,$(blocks_$*),$(BUILD)/$(block)/views/$(block).lef:$(BUILD)/$(block)/final.gds)" \
	    > $(BUILD)/$*/final.log 2>&1

# BLOCK VIEWS
# The partition's abstract and one timing view per corner, each corner in a session of
# its own.
PORT := $(BUILD)/spi4rx_port

$(PORT)/views.stamp: FORCE $(PORT)/eco.def
	$(call stamp,$(PORT)/eco.def flow/spi4rx_port/views.tcl $(call flow_inputs,spi4rx_port))

$(PORT)/views/spi4rx_port.lef: $(PORT)/views.stamp
	$(foreach corner,$(CORNERS),$(call layout_env,spi4rx_port) FLOW_CORNER=$(corner) \
	    $(call pnr_run,flow/spi4rx_port/views.tcl,$(PORT)/views.$(corner).log) &&) true

$(foreach corner,$(CORNERS),$(PORT)/views/spi4rx_port_$(corner).lib): $(PORT)/views/spi4rx_port.lef ;

# COMPACT OUTLINE
# Release 1.8 lays the RTL of the 1.8 tree out at both levels on the compact outline
# of release 1.2, in a build of its own: every stage above, with each level's compact
# settings on top of its own. make compact-route, compact-check and so on run the
# stage of that name.
COMPACT := $(BUILD)/compact
compact_make = $(MAKE) BUILD=$(COMPACT) FLOW_VARIANT=compact RTL="$(ALIGN_RTL)"

compact-%: $$(ALIGN_SRC)/patched
	$(compact_make) $*

# Rules outside the compact build only read its files.
COMPACT_FILES := $(foreach level,$(LEVELS),$(addprefix $(COMPACT)/$(level)/,synth.v eco.def eco.v final.gds)) \
    $(COMPACT)/spi4rx_port/views/spi4rx_port.lef $(foreach corner,$(CORNERS),$(COMPACT)/spi4rx_port/views/spi4rx_port_$(corner).lib \
    $(COMPACT)/spi4rx_port/views/spi4rx_port.$(corner).$(corner).spef)
$(COMPACT_FILES): ;

# FLOORPLAN CHECK CASES
# The partition's bad case has a pair whose lower SRAM is not mirrored, rx_clk on the
# north edge, signals routed to TopMetal1, no grid and no free rows. The top's has the
# old outline of 1.49:1, a 40 um channel, no grid and a nearly empty band. The check
# must name each of them. Neither case reads the pending list.
BAD_FLOORPLAN := tests/cases/floorplan_bad
BAD_TOP_FLOORPLAN := tests/cases/floorplan_bad_top
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	! python3 scripts/check_floorplan.py --level spi4rx_port --def $(BAD_FLOORPLAN)/place.def \
	    --floorplan $(BAD_FLOORPLAN)/place.def --flow $(BAD_FLOORPLAN)/setup.tcl --pending /dev/null \
	    > $(BUILD)/tests/floorplan_bad.txt
	grep -q "^FAIL  pair u_sram2 (N) over u_sram3 (N)" $(BUILD)/tests/floorplan_bad.txt
	grep -q "^FAIL  every pin on its edge (rx_clk on the north edge" $(BUILD)/tests/floorplan_bad.txt
	grep -q "^FAIL  flow routes signals up to TopMetal1" $(BUILD)/tests/floorplan_bad.txt
	grep -q "^FAIL  supply straps on Metal5 over the core" $(BUILD)/tests/floorplan_bad.txt
	grep -q "^FAIL  utilization at the start of placement: no free rows" $(BUILD)/tests/floorplan_bad.txt
	! python3 scripts/check_floorplan.py --level spi4rx --def $(BAD_TOP_FLOORPLAN)/place.def \
	    --floorplan $(BAD_TOP_FLOORPLAN)/place.def --flow $(BAD_TOP_FLOORPLAN)/setup.tcl \
	    --lef $(BAD_TOP_FLOORPLAN)/spi4rx_port.lef --pending /dev/null > $(BUILD)/tests/floorplan_bad_top.txt
	grep -q "^FAIL  outline 1.49:1" $(BUILD)/tests/floorplan_bad_top.txt
	grep -q "^FAIL  channel of 39.8 um between u_port1 and u_port2" $(BUILD)/tests/floorplan_bad_top.txt
	grep -q "^FAIL  supply straps on TopMetal2 over the core" $(BUILD)/tests/floorplan_bad_top.txt
	grep -q "^FAIL  utilization at the start of placement 0.0 %" $(BUILD)/tests/floorplan_bad_top.txt

# PLACED CHECK CASES
# The bad case has two overlapping SRAMs without a grid, a flop without VDD, an
# output without a delay, a false path from a port that does not exist and a setup
# miss beyond the figure that its pending row allows. One SRAM's grid is listed as
# pending, so it must show as open.
BAD_PLACED := tests/cases/placed_bad
.PHONY: test-check-placed
test-check-placed:
	@mkdir -p $(BUILD)/tests
	! FLOW_LEVEL=spi4rx_port FLOW_BUILD=$(BUILD)/tests FLOW_BLOCKS= CHECK_NAME=placed_bad \
	    CHECK_DESIGN=$(BAD_PLACED)/place.def CHECK_SDC=$(BAD_PLACED)/func.sdc CHECK_PENDING=$(BAD_PLACED)/pending \
	    $(call pnr_run,scripts/check_placed.tcl,$(BUILD)/tests/placed_bad.log)
	grep -q "^FAIL  every name in the func constraints matches" $(BUILD)/tests/placed_bad.log
	grep -q "^FAIL  no unconstrained endpoint" $(BUILD)/tests/placed_bad.log
	grep -q "^FAIL  setup slack .* worse than the -0.05 ns listed" $(BUILD)/tests/placed_bad.log
	grep -q "^FAIL  u_sram0 overlaps no other macro" $(BUILD)/tests/placed_bad.log
	grep -q "^FAIL  supply pins of u_capture on a supply net" $(BUILD)/tests/placed_bad.log
	grep -q "^FAIL  supply pins of u_sram0 reached by their grid" $(BUILD)/tests/placed_bad.log
	grep -q "^OPEN  supply pins of u_sram1 reached by their grid" $(BUILD)/tests/placed_bad.log

# ROUTED CHECK CASES
# The placed bad case read as routed: none of its nets has wire, and the router's
# report holds one short.
BAD_ROUTED := tests/cases/routed_bad
.PHONY: test-check-routed
test-check-routed:
	@mkdir -p $(BUILD)/tests
	! FLOW_LEVEL=spi4rx_port FLOW_BUILD=$(BUILD)/tests FLOW_BLOCKS= CHECK_NAME=routed_bad CHECK_STAGE=route \
	    CHECK_DESIGN=$(BAD_PLACED)/place.def CHECK_SDC=$(BAD_PLACED)/func.sdc CHECK_PENDING=$(BAD_PLACED)/pending \
	    CHECK_DRC=$(BAD_ROUTED)/route_drc.rpt $(call pnr_run,scripts/check_placed.tcl,$(BUILD)/tests/routed_bad.log)
	grep -q "^FAIL  every signal net routed" $(BUILD)/tests/routed_bad.log
	grep -q "^FAIL  router reports no violation (1 in" $(BUILD)/tests/routed_bad.log

# CONTINUOUS INTEGRATION
# Every step stops the run when it fails. A sign-off verdict of OPEN or PARTIAL passes.
# The benches of every tree run: the 1.0 RTL with the 1.0 ECO's bench, the 1.1 tree
# on its own and its cases on the 1.0 RTL, the 1.3 cases on the 1.1 RTL, and the 1.8
# tree on its own, its cases on the 1.3 RTL and on the 1.5, 1.6 and 1.7 trees. Only the
# layout of release 1.8 is built, at full size. The bench runs and the layout go side by side.
CI_BENCH := spi4rx_port:lock,design,bench spi4rx_port_compact:lock,design,bench,coverage \
    spi4rx_compact:lock,design,bench,coverage
.PHONY: ci
ci:
	python3 -m pytest model/tests -q
	$(MAKE) test-unit unit fourstate latency eco-bench
	$(MAKE) eco2-bench eco2-bench-old eco2-unit test-align-fresh
	$(MAKE) mends-bench-old align-bench align-bench-old align-bench-before align-bench-prior align-bench-last align-unit \
	    fourstate-align test-read-clear mixed-words
	@mkdir -p $(BUILD)/signoff; pids=; $(foreach run,$(CI_BENCH),signoff run signoff/$(word 1,$(subst :, ,$(run))).toml \
	    --only $(word 2,$(subst :, ,$(run))) --out $(BUILD)/signoff/ci_$(word 1,$(subst :, ,$(run)))_bench \
	    > $(BUILD)/signoff/ci_$(word 1,$(subst :, ,$(run)))_bench.log 2>&1 & pids="$$pids $$!";) \
	$(MAKE) compact-route compact-views > $(BUILD)/signoff/ci_layout.log 2>&1 & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach run,$(CI_BENCH),$(BUILD)/signoff/ci_$(word 1,$(subst :, ,$(run)))_bench.log); \
	tail -n 20 $(BUILD)/signoff/ci_layout.log; [ $$failed -eq 0 ]
	$(foreach level,$(LEVELS),signoff run signoff/$(level)_compact.toml --early $(COMPACT)/$(level)/place.def \
	    --out $(BUILD)/signoff/ci_$(level)_compact_early &&) true
	$(MAKE) test-check-floorplan compact-check test-record-rows
	$(MAKE) test-check-placed compact-check-placed
	$(MAKE) test-check-routed compact-check-routed
	$(MAKE) compact-test-scan-flush compact-scan-flush
	$(MAKE) compact-equiv
	$(foreach level,$(LEVELS),signoff run signoff/$(level)_compact.toml --only mutants -j 8 \
	    --out $(BUILD)/signoff/ci_$(level)_compact_mutants &&) true

# SIGN-OFF
# Release 1.8: both levels laid out on the compact outline from the 1.8 tree, the
# sign-off command on the partition and then on the top, then the project's own
# checks on the compact block, and the unit runs and the four-state check of the 1.8
# tree and of the 1.0 RTL. A failing step does not stop the next, and the target
# fails at the end. signoff-1.1 and signoff-1.0 run the configurations of the earlier
# releases the same way. SIGNOFF_ARGS=--record keeps the figures of a release run in
# runs/. The compact configurations run one at a time, so each takes 10 jobs.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
signoff_pairs = for pair in $(1); do \
	    pids=; \
	    for level in $$pair; do \
	        signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level \
	            > $(BUILD)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || failed=1; done; \
	    for level in $$pair; do cat $(BUILD)/signoff/$$level.log; done; \
	done
.PHONY: signoff signoff-1.1 signoff-1.0
signoff:
	@failed=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) compact-gds compact-views compact-equiv || failed=1; \
	$(call signoff_pairs,"spi4rx_port_compact" "spi4rx_compact"); \
	$(MAKE) flat-timing-compact || failed=1; \
	$(MAKE) measures-compact || failed=1; \
	$(MAKE) compact-scan-flush || failed=1; \
	$(MAKE) unit fourstate latency align-unit fourstate-align || failed=1; \
	[ $$failed -eq 0 ]

signoff-1.1:
	@failed=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) gds views eco eco2 eco2-equiv eco2-compare eco2-top || failed=1; \
	$(call signoff_pairs,"spi4rx_port spi4rx_port_eco2" "spi4rx_eco2"); \
	$(MAKE) flat-timing-eco2 || failed=1; \
	$(MAKE) measures-eco2 || failed=1; \
	$(MAKE) scan-flush eco2-scan-flush || failed=1; \
	$(MAKE) unit fourstate latency eco2-unit || failed=1; \
	[ $$failed -eq 0 ]

signoff-1.0:
	@failed=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) gds views eco eco-equiv eco-compare eco-top || failed=1; \
	$(call signoff_pairs,"spi4rx_port spi4rx_port_eco" "spi4rx spi4rx_eco"); \
	$(MAKE) flat-timing flat-timing-eco || failed=1; \
	$(MAKE) measures || failed=1; \
	$(MAKE) scan-flush eco-scan-flush || failed=1; \
	$(MAKE) unit fourstate latency || failed=1; \
	[ $$failed -eq 0 ]

# RECORDED FIGURES
# scripts/record_rows.py writes a configuration's recorded figures from the reports of
# its sign-off runs into runs/signoff.csv. A report of another configuration, or a set
# of reports without the power, must stop it.
BAD_RECORD := $(BUILD)/tests/record_bad
.PHONY: test-record-rows
test-record-rows:
	@rm -rf $(BAD_RECORD) && mkdir -p $(BAD_RECORD)
	cp runs/signoff.csv $(BAD_RECORD)/signoff.csv
	echo '{"name": "spi4rx", "checks": {}}' > $(BAD_RECORD)/other.json
	echo '{"name": "spi4rx_compact", "checks": {"slack": {"figures": {"setup_slack_ns": {"value": 0.1, "recorded": true}}}}}' \
	    > $(BAD_RECORD)/partial.json
	! python3 scripts/record_rows.py --name spi4rx_compact --report $(BAD_RECORD)/other.json \
	    --csv $(BAD_RECORD)/signoff.csv > $(BAD_RECORD)/other.txt
	grep -q "^FAIL  .*other.json is a run of spi4rx, not spi4rx_compact" $(BAD_RECORD)/other.txt
	! python3 scripts/record_rows.py --name spi4rx_compact --report $(BAD_RECORD)/partial.json \
	    --csv $(BAD_RECORD)/signoff.csv > $(BAD_RECORD)/partial.txt
	grep -q "^FAIL  no report gives .*power_mw" $(BAD_RECORD)/partial.txt
	cmp -s runs/signoff.csv $(BAD_RECORD)/signoff.csv

# PROTOCOL MODELS
# Outside CI. Each verifier exits 1 on a property failure or deadlock.
MURPHI := $(BUILD)/murphi
.PHONY: model
model:
	@mkdir -p $(MURPHI)
	sed -e 's/^  DATA       : true;/  DATA       : false;/' -e 's/^  CHECK_LIVE : false;/  CHECK_LIVE : true; /' \
	    model/murphi/link.m > $(MURPHI)/link_live.m
	$(foreach name,link pack,rumur --threads 4 --output $(MURPHI)/$(name).c model/murphi/$(name).m && \
	    cc -O2 -mcx16 -o $(MURPHI)/$(name) $(MURPHI)/$(name).c -lpthread && $(MURPHI)/$(name) &&) true
	rumur --threads 4 --output $(MURPHI)/link_live.c $(MURPHI)/link_live.m
	cc -O2 -mcx16 -o $(MURPHI)/link_live $(MURPHI)/link_live.c -lpthread
	$(MURPHI)/link_live

# LAYOUT PICTURES
# Placement of each level, units in colour, without the grid and the wires.
.PHONY: pictures
PYTHON_EXE ?= python3
picture_lefs = --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
pictures: route views
	$(PYTHON_EXE) scripts/picture.py --level spi4rx_port --def $(BUILD)/spi4rx_port/eco.def $(picture_lefs) \
	    --png $(BUILD)/spi4rx_port/placement.png --width 700
	$(PYTHON_EXE) scripts/picture.py --level spi4rx --def $(BUILD)/spi4rx/eco.def $(picture_lefs) \
	    --lef $(BUILD)/spi4rx_port/views/spi4rx_port.lef --png $(BUILD)/spi4rx/placement.png --width 1200

.PHONY: pictures-compact
pictures-compact: compact-route compact-views
	$(PYTHON_EXE) scripts/picture.py --level spi4rx_port --def $(COMPACT)/spi4rx_port/eco.def $(picture_lefs) \
	    --png $(COMPACT)/spi4rx_port/placement.png --width 700
	$(PYTHON_EXE) scripts/picture.py --level spi4rx --def $(COMPACT)/spi4rx/eco.def $(picture_lefs) \
	    --lef $(COMPACT)/spi4rx_port/views/spi4rx_port.lef --png $(COMPACT)/spi4rx/placement.png --width 1200

# TOP DRC WITH THE KIT'S EXTRA RULES
# Outside make signoff for its time (over an hour and a half on 8 cores). The
# sign-off command checks the partitions inside the top as black boxes, from a copy
# of the GDS that keeps only part of their shapes: there, a Metal4 wire of a partition
# lost the via that it ends on and broke the minimum area (M4.d), which the streamed
# GDS meets. check-area-markers holds every M4.d marker of the run against the merged
# Metal4 of the streamed GDS of both tops; test-area-markers feeds it the command's
# copy, where it must fail.
TOP_DRC_OUT = $(SIGNOFF_OUT)/spi4rx_drc
TOP_DRC_ECO2_OUT = $(SIGNOFF_OUT)/spi4rx_eco2_drc
TOP_DRC_COMPACT_OUT = $(SIGNOFF_OUT)/spi4rx_compact_drc
area_markers = $(PYTHON_EXE) scripts/check_area_markers.py --report $(or $(2),$(TOP_DRC_OUT))/drc/*.lyrdb --rule M4.d \
    --layer 50/0 --min-area 0.144 --gds $(1)
.PHONY: top-drc top-drc-eco2 top-drc-compact check-area-markers check-area-markers-eco2 check-area-markers-compact \
    test-area-markers
top-drc:
	signoff run signoff/spi4rx_drc.toml --only drc -j 8 --out $(TOP_DRC_OUT)

top-drc-eco2:
	signoff run signoff/spi4rx_eco2_drc.toml --only drc -j 8 --out $(TOP_DRC_ECO2_OUT)

top-drc-compact:
	signoff run signoff/spi4rx_compact_drc.toml --only drc -j 8 --out $(TOP_DRC_COMPACT_OUT)

check-area-markers:
	$(call area_markers,$(BUILD)/spi4rx/final.gds)
	$(call area_markers,$(BUILD)/spi4rx_eco/final.gds)

check-area-markers-eco2:
	$(call area_markers,$(BUILD)/spi4rx_eco2/final.gds,$(TOP_DRC_ECO2_OUT))

check-area-markers-compact:
	$(call area_markers,$(COMPACT)/spi4rx/final.gds,$(TOP_DRC_COMPACT_OUT))

test-area-markers:
	! $(call area_markers,$(TOP_DRC_OUT)/drc/checked.gds)

# FLAT TIMING
# Both levels as one netlist with the parasitics of their sign-off runs, each corner
# and mode in a session of its own.
FLAT_CORNERS := slow fast
SIGNOFF_OUT := $(BUILD)/signoff
FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP_RUN ?= $(SIGNOFF_OUT)/spi4rx
FLAT_PORT_RUN ?= $(SIGNOFF_OUT)/spi4rx_port
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),echo "flat $(mode) $(corner):"; \
	    FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_TOP=$(FLAT_TOP_RUN) FLAT_PORT=$(FLAT_PORT_RUN) \
	    $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_OUT)/$(mode).$(corner).log) || failed=1; \
	    grep -E '^(PASS|FAIL|OPEN|MEASURE)  ?|failed$$' $(FLAT_OUT)/$(mode).$(corner).log;)) [ $$failed -eq 0 ]

.PHONY: flat-timing-compact
flat-timing-compact:
	$(MAKE) flat-timing FLAT_OUT=$(BUILD)/flat_compact FLAT_TOP_RUN=$(SIGNOFF_OUT)/spi4rx_compact \
	    FLAT_PORT_RUN=$(SIGNOFF_OUT)/spi4rx_port_compact

# FLAT TIMING CASE
# The top's own parasitics swapped for the partition's: the nets do not match, and
# the check must say so.
BAD_FLAT := $(BUILD)/tests/flat_bad
.PHONY: test-flat-timing
test-flat-timing:
	@rm -rf $(BAD_FLAT) && mkdir -p $(BAD_FLAT)/layout $(BAD_FLAT)/parasitics
	cp $(SIGNOFF_OUT)/spi4rx/layout/final.v $(BAD_FLAT)/layout/
	cp $(SIGNOFF_OUT)/spi4rx_port/parasitics/slow_1p08V_125C.spef $(BAD_FLAT)/parasitics/
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=$(BAD_FLAT) FLAT_PORT=$(SIGNOFF_OUT)/spi4rx_port \
	    $(call pnr_run,scripts/flat_timing.tcl,$(BAD_FLAT)/flat.log)
	grep -q "^FAIL  every SPEF net found in the flat netlist" $(BAD_FLAT)/flat.log

# MEASURES
# Targets that the sign-off command does not judge: the IR-drop split between the
# levels, utilization and area, and clock latency across the hierarchy.
.PHONY: measures measures-eco2 measures-compact test-measures
measures:
	python3 scripts/measures.py --signoff $(SIGNOFF_OUT) --flat $(BUILD)/flat
	python3 scripts/measures.py --signoff $(SIGNOFF_OUT) --flat $(BUILD)/flat_eco --suffix _eco

measures-eco2:
	python3 scripts/measures.py --signoff $(SIGNOFF_OUT) --flat $(BUILD)/flat_eco2 --suffix _eco2

measures-compact:
	python3 scripts/measures.py --signoff $(SIGNOFF_OUT) --flat $(BUILD)/flat_compact --suffix _compact

BAD_MEASURES := $(BUILD)/tests/measures_bad
test-measures:
	@rm -rf $(BAD_MEASURES) && mkdir -p $(BAD_MEASURES)/spi4rx_port $(BAD_MEASURES)/spi4rx
	echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 2.5}}' > $(BAD_MEASURES)/spi4rx_port/report.json
	echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 0.8}}' > $(BAD_MEASURES)/spi4rx/report.json
	! python3 scripts/measures.py --signoff $(BAD_MEASURES) --flat $(BAD_MEASURES) --pending /dev/null \
	    > $(BAD_MEASURES)/measures.txt
	grep -q "^FAIL  static IR drop of both levels 3.30 %, limit 3.0 %" $(BAD_MEASURES)/measures.txt
	grep -q "^FAIL  spi4rx: no utilisation_pct in its sign-off report" $(BAD_MEASURES)/measures.txt
	grep -q "^FAIL  no clock latency across both levels" $(BAD_MEASURES)/measures.txt

include eco/eco.mk
include eco/markers.mk
include eco/mends.mk
include eco/align.mk
include scripts/handoff.mk

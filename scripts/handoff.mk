# HAND-OFF
# The block as the chip top receives it: the routed top with the partitions of the
# release, their views and constraints, and the partition's routed database with the
# patches of its RTL. The release is 1.8, the compact layout of the 1.8 tree;
# HANDOFF_RELEASE=1.1 and 1.0 write the earlier blocks, the routed top of release 1.0
# with the partitions of both ECOs or of the starved-window ECO alone.
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE ?= 1.8
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_PORT := $(ECO_PORT)
HANDOFF_TOP := $(ECO_TOP)
HANDOFF_ROUTED := $(BUILD)/spi4rx
HANDOFF_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)
HANDOFF_BUILD := eco eco-top views
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_PORT := $(ECO2_PORT)
HANDOFF_TOP := $(ECO2_TOP)
HANDOFF_ROUTED := $(BUILD)/spi4rx
HANDOFF_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)
HANDOFF_BUILD := eco2 eco2-top views
else
HANDOFF_PORT := $(COMPACT)/spi4rx_port
HANDOFF_TOP := $(COMPACT)/spi4rx
HANDOFF_ROUTED := $(COMPACT)/spi4rx
HANDOFF_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) $(MENDS_RTL_PATCH) \
    $(MENDS_BENCH_PATCH) $(ALIGN_RTL_PATCH) $(ALIGN_DROP_PATCH) $(ALIGN_FAR_PATCH) $(ALIGN_MIXED_PATCH) \
    $(ALIGN_BENCH_PATCH) $(ALIGN_DROP_BENCH_PATCH) $(ALIGN_FAR_BENCH_PATCH) $(ALIGN_MIXED_BENCH_PATCH)
HANDOFF_BUILD := compact-gds compact-views
endif
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/views
HANDOFF_BLOCK_VIEWS := $(HANDOFF_TOP)/blocks

.PHONY: handoff handoff-views check-handoff test-handoff

handoff-views: $(HANDOFF_TOP_VIEWS)/spi4rx.lef $(HANDOFF_PORT)/modes/spi4rx_port.func.sdc

# TOP VIEWS
# The routed top is read with the released partition's views, through a folder in which
# spi4rx_port stands for the partition's build folder. One corner a session.
top_view_inputs := $(HANDOFF_ROUTED)/eco.def $(HANDOFF_PORT)/views/spi4rx_port.lef \
    $(foreach corner,$(CORNERS),$(HANDOFF_PORT)/views/spi4rx_port_$(corner).lib) flow/common.tcl flow/spi4rx/setup.tcl \
    flow/spi4rx/views.tcl $(foreach mode,common $(MODES),constraints/spi4rx.$(mode).sdc) tools/tools.mk $(FLOW_HOOKS)

$(HANDOFF_TOP)/views.stamp: FORCE $(HANDOFF_ROUTED)/eco.def $(HANDOFF_PORT)/views/spi4rx_port.lef
	$(call stamp,$(top_view_inputs))

# A corner that fails takes the abstract with it, so that the next run starts again.
$(HANDOFF_TOP_VIEWS)/spi4rx.lef: $(HANDOFF_TOP)/views.stamp
	@mkdir -p $(HANDOFF_BLOCK_VIEWS) && ln -sfn ../../$(notdir $(HANDOFF_PORT)) $(HANDOFF_BLOCK_VIEWS)/spi4rx_port
	@rm -f $@
	($(foreach corner,$(CORNERS),$(call layout_env,spi4rx) FLOW_BUILD=$(HANDOFF_TOP) FLOW_BLOCK_VIEWS=$(HANDOFF_BLOCK_VIEWS) \
	    VIEWS_DESIGN=$(HANDOFF_ROUTED)/eco.odb FLOW_CORNER=$(corner) \
	    $(call pnr_run,flow/spi4rx/views.tcl,$(HANDOFF_TOP)/views.$(corner).log) &&) true) || { rm -f $@; false; }

$(foreach corner,$(CORNERS),$(HANDOFF_TOP_VIEWS)/spi4rx_$(corner).lib $(HANDOFF_TOP_VIEWS)/spi4rx.$(corner).$(corner).spef) \
    $(foreach mode,$(MODES),$(HANDOFF_TOP)/modes/spi4rx.$(mode).sdc): $(HANDOFF_TOP_VIEWS)/spi4rx.lef ;

# PARTITION CONSTRAINTS
$(HANDOFF_PORT)/modes/spi4rx_port.func.sdc: $(HANDOFF_PORT)/views/spi4rx_port.lef flow/spi4rx_port/modes.tcl \
    $(foreach mode,common $(MODES),constraints/spi4rx_port.$(mode).sdc)
	$(call layout_env,spi4rx_port) FLOW_BUILD=$(HANDOFF_PORT) FLOW_CORNER=slow \
	    $(call pnr_run,flow/spi4rx_port/modes.tcl,$(HANDOFF_PORT)/modes.log)

$(HANDOFF_PORT)/modes/spi4rx_port.shift.sdc: $(HANDOFF_PORT)/modes/spi4rx_port.func.sdc ;
$(HANDOFF_PORT)/eco.odb: $(HANDOFF_PORT)/eco.def ;

# FILES
# Each entry is the file's place in the hand-off and its source.
handoff_block := spi4rx.gds:$(HANDOFF_TOP)/final.gds spi4rx.lef:$(HANDOFF_TOP_VIEWS)/spi4rx.lef spi4rx.v:$(HANDOFF_ROUTED)/eco.v \
    $(foreach corner,$(CORNERS),spi4rx_$(corner).lib:$(HANDOFF_TOP_VIEWS)/spi4rx_$(corner).lib \
    spi4rx_$(corner).spef:$(HANDOFF_TOP_VIEWS)/spi4rx.$(corner).$(corner).spef) \
    $(foreach mode,$(MODES),spi4rx.$(mode).sdc:$(HANDOFF_TOP)/modes/spi4rx.$(mode).sdc)
handoff_partition := spi4rx_port.gds:$(HANDOFF_PORT)/final.gds spi4rx_port.lef:$(HANDOFF_PORT)/views/spi4rx_port.lef \
    spi4rx_port.v:$(HANDOFF_PORT)/eco.v \
    $(foreach corner,$(CORNERS),spi4rx_port_$(corner).lib:$(HANDOFF_PORT)/views/spi4rx_port_$(corner).lib \
    spi4rx_port_$(corner).spef:$(HANDOFF_PORT)/views/spi4rx_port.$(corner).$(corner).spef) \
    $(foreach mode,$(MODES),spi4rx_port.$(mode).sdc:$(HANDOFF_PORT)/modes/spi4rx_port.$(mode).sdc)
handoff_eco := eco.odb:$(HANDOFF_PORT)/eco.odb eco.def:$(HANDOFF_PORT)/eco.def \
    $(foreach patch,$(HANDOFF_PATCHES),$(notdir $(patch)):$(patch))
handoff_files := $(addprefix block/,$(handoff_block)) $(addprefix partition/,$(handoff_partition)) \
    $(addprefix eco/,$(handoff_eco))
handoff_place = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

# COPY AND MANIFEST
# Every source is looked at before anything is copied, and the folder is built beside
# the old one and takes its place only when complete. The MANIFEST gives each file's
# sha256 and size in bytes.
handoff: $(HANDOFF_BUILD) $(foreach entry,$(handoff_files),$(call handoff_source,$(entry)))
	@missing=0; $(foreach entry,$(handoff_files),[ -s $(call handoff_source,$(entry)) ] || \
	    { echo "handoff: $(call handoff_source,$(entry)) is missing or empty" >&2; missing=1; };) [ $$missing -eq 0 ]
	rm -rf $(HANDOFF).new && mkdir -p $(HANDOFF).new/block $(HANDOFF).new/partition $(HANDOFF).new/eco
	$(foreach entry,$(handoff_files),cp $(call handoff_source,$(entry)) $(HANDOFF).new/$(call handoff_place,$(entry)) &&) true
	cd $(HANDOFF).new && for file in $(sort $(foreach entry,$(handoff_files),$(call handoff_place,$(entry)))); do \
	    echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$file"; done > MANIFEST
	rm -rf $(HANDOFF) && mv $(HANDOFF).new $(HANDOFF)
	$(MAKE) --no-print-directory check-handoff

# HAND-OFF CHECK
# Every port of the routed netlist must be a pin of the abstract and of the slow
# model, every corner must have its model, and no constraint file may source another.
check_handoff = python3 scripts/check_handoff.py --dir $(1) --top $(2) --netlist $(3) --corners $(CORNERS)

check-handoff:
	$(call check_handoff,$(HANDOFF)/block,spi4rx,$(HANDOFF_ROUTED)/eco.v)
	$(call check_handoff,$(HANDOFF)/partition,spi4rx_port,$(HANDOFF_PORT)/eco.v)

# HAND-OFF CHECK CASE
# Made from the top's own views: the slow model without seg_data[100], the abstract
# without scan_in[7], no fast model, and a func constraint file that sources the
# original. The check must name each fault.
BAD_HANDOFF := $(BUILD)/tests/handoff_bad
drop_liberty_pin := '/^ *pin\("seg_data\[100\]"\) *\{/ { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }'
drop_lef_pin := '$$1 == "PIN" && $$2 == "scan_in[7]" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "scan_in[7]" { skip = 0 }'

test-handoff: $(HANDOFF_TOP_VIEWS)/spi4rx.lef $(HANDOFF_TOP_VIEWS)/spi4rx_slow.lib $(HANDOFF_TOP_VIEWS)/spi4rx_typ.lib
	@rm -rf $(BAD_HANDOFF) && mkdir -p $(BAD_HANDOFF)
	awk $(drop_liberty_pin) $(HANDOFF_TOP_VIEWS)/spi4rx_slow.lib > $(BAD_HANDOFF)/spi4rx_slow.lib
	awk $(drop_lef_pin) $(HANDOFF_TOP_VIEWS)/spi4rx.lef > $(BAD_HANDOFF)/spi4rx.lef
	cp $(HANDOFF_TOP_VIEWS)/spi4rx_typ.lib $(BAD_HANDOFF)/
	echo "source constraints/spi4rx.func.sdc" > $(BAD_HANDOFF)/spi4rx.func.sdc
	! $(call check_handoff,$(BAD_HANDOFF),spi4rx,$(HANDOFF_ROUTED)/eco.v) > $(BAD_HANDOFF)/check.txt
	grep -q "^FAIL  every port of spi4rx is a pin in spi4rx_slow.lib (1 missing: seg_data\[100\])" $(BAD_HANDOFF)/check.txt
	grep -q "^FAIL  every port of spi4rx is a pin in spi4rx.lef (1 missing: scan_in\[7\])" $(BAD_HANDOFF)/check.txt
	grep -q "^FAIL  spi4rx_fast.lib exists" $(BAD_HANDOFF)/check.txt
	grep -q "^FAIL  spi4rx.func.sdc sources no file (sources constraints/spi4rx.func.sdc)" $(BAD_HANDOFF)/check.txt
	grep -q "^PASS  spi4rx_typ.lib exists" $(BAD_HANDOFF)/check.txt
	@echo "test-handoff: the check names every fault of the bad case"

# SCAN FLUSH
# Every chain of a netlist is traced, then shifted in the simulator. The routed netlist
# is taken when there is one. The top's run reads the partition's netlist as well.
SCAN := $(or $(BUILD),build)/scan
SCAN_THREADS := 3
scan_netlist = $(firstword $(wildcard $(or $(BUILD),build)/$(1)/eco.v) $(or $(BUILD),build)/$(1)/place.v)

SCAN_NETLIST_spi4rx_port ?= $(call scan_netlist,spi4rx_port)
SCAN_NETLIST_spi4rx ?= $(call scan_netlist,spi4rx)
scan_blocks_spi4rx_port :=
scan_blocks_spi4rx := $(SCAN_NETLIST_spi4rx_port)

.PHONY: scan-flush scan-flush-spi4rx_port scan-flush-spi4rx test-scan-flush
scan-flush: scan-flush-spi4rx_port scan-flush-spi4rx

scan-flush-spi4rx_port scan-flush-spi4rx: scan-flush-%:
	python3 scripts/scan_flush.py trace --top $* --netlist $(SCAN_NETLIST_$*) \
	    $(addprefix --block ,$(scan_blocks_$*)) --out $(SCAN)/$*
	THREADS=$(SCAN_THREADS) tools/scan_sim.sh $(SCAN)/$* $* $(SCAN_NETLIST_$*) $(scan_blocks_$*)

# SCAN FLUSH CASES
# Two broken copies of the partition: in one a flop of chain 2 takes its scan input
# from two flops back, and in the other a flop of chain 4 sees its clock 1 ns late and
# so loses a bit. The tracer must name chain 2, and the simulation of each copy, with
# the testbench of the intact netlist, must fail on its chain alone.
SCAN_BAD := $(SCAN)/bad
SCAN_GOOD := $(SCAN)/intact

test-scan-flush:
	@mkdir -p $(SCAN_BAD)/skip $(SCAN_BAD)/late
	python3 scripts/scan_flush.py trace --top spi4rx_port --netlist $(SCAN_NETLIST_spi4rx_port) \
	    --out $(SCAN_GOOD) > $(SCAN_GOOD).txt
	python3 scripts/scan_flush.py break --top spi4rx_port --netlist $(SCAN_NETLIST_spi4rx_port) \
	    --chain 2 --fault skip --out $(SCAN_BAD)/skip/spi4rx_port.v
	python3 scripts/scan_flush.py break --top spi4rx_port --netlist $(SCAN_NETLIST_spi4rx_port) \
	    --chain 4 --fault late-clock --out $(SCAN_BAD)/late/spi4rx_port.v

	! python3 scripts/scan_flush.py trace --top spi4rx_port --netlist $(SCAN_BAD)/skip/spi4rx_port.v \
	    --out $(SCAN_BAD)/skip > $(SCAN_BAD)/skip/trace.txt
	grep -q "^FAIL  chain 2 forks after" $(SCAN_BAD)/skip/trace.txt
	grep -q "^FAIL  .* scan flops on no chain" $(SCAN_BAD)/skip/trace.txt

	$(foreach case,skip late,cp $(SCAN_GOOD)/scan_flush_tb.sv $(SCAN_BAD)/$(case)/ && \
	    ! THREADS=$(SCAN_THREADS) tools/scan_sim.sh $(SCAN_BAD)/$(case) spi4rx_port $(SCAN_BAD)/$(case)/spi4rx_port.v \
	    > $(SCAN_BAD)/$(case)/sim.txt &&) true
	grep -q "^FAIL  chain 2:" $(SCAN_BAD)/skip/sim.txt
	grep -q "^FAIL  chain 4:" $(SCAN_BAD)/late/sim.txt
	test $$(grep -c "^PASS  chain" $(SCAN_BAD)/skip/sim.txt) -eq 5
	test $$(grep -c "^PASS  chain" $(SCAN_BAD)/late/sim.txt) -eq 5
	@echo "test-scan-flush: both broken copies fail on their own chain"

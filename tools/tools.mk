# THREADS
THREADS ?= 8

# PROGRAMS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(call synth_run,log)
synth_run = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# layout steps that need the place and route program's own commands
export FLOW_HOOKS := tools/layout_hooks.tcl

# layout session: $(call pnr_run,script,log)
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence of a netlist with the RTL:
# $(call equiv_run,top,netlist,stages,out,clocks,resets,blackboxes,rtl)
equiv_run = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)

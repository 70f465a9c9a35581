source flow/common.tcl
source flow/$level/setup.tcl

# DESIGN
read_libraries
read_db $build/eco.odb

# PARASITICS
# The port budgets count from the mean clock arrival, which each mode measures as it
# is read, so the view's own extraction at this corner is read first.
read_spef $build/views/$level.$corner.$corner.spef

# MODE CONSTRAINTS
set ::clock_tree_built 1
file mkdir $build/modes
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$level.$mode.sdc
    write_sdc -mode $mode $build/modes/$level.$mode.sdc
}

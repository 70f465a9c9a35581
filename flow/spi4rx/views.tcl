source flow/common.tcl
source flow/$level/setup.tcl

# DESIGN
# The partitions are timed by the views under FLOW_BLOCK_VIEWS, which need not be the
# ones that the top was routed with.
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "$build/eco.odb"}]
read_libraries
read_db $design

# CONSTRAINTS
# The model is timed from a copy of the constraints without set_driving_cell, because
# the chip top drives the block's inputs through its own cells.
file mkdir $build/views/model
set common [open constraints/$level.common.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $common] {}]
close $common
set copy [open $build/views/model/$level.common.sdc w]
puts $copy $text
close $copy
set mode [open constraints/$level.func.sdc]
set text [string map [list constraints/$level.common.sdc $build/views/model/$level.common.sdc] [read $mode]]
close $mode
set copy [open $build/views/model/$level.func.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build/views/model/$level.func.sdc
set_propagated_clock [all_clocks]
# With scan_en and the partitions' scan_out held at 0 every chain output is constant,
# and the model would have no arcs to scan_out. Both are freed so that the chip top
# can time its scan ports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_port*/scan_out*]
read_wire_rc
extract_for_timing $build/views/$level.$corner.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# MODE CONSTRAINTS
# Each mode is read whole into a mode of its own and written back, so that the written
# file sources nothing and names the reference registers of this layout.
if {$corner eq "slow"} {
    file mkdir $build/modes
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$level.$mode.sdc
        write_sdc -mode $mode $build/modes/$level.$mode.sdc
    }
}

source flow/common.tcl
source flow/$level/setup.tcl

# DESIGN
read_libraries
read_db $build/eco.odb

# CONSTRAINTS
# The views are timed from a copy of the constraints without set_driving_cell, because
# the top already drives the partition's inputs through its own cells.
file mkdir $build/views
set common [open constraints/$level.common.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $common] {}]
close $common
set copy [open $build/views/$level.common.sdc w]
puts $copy $text
close $copy
set mode [open constraints/$level.func.sdc]
set text [string map [list constraints/$level.common.sdc $build/views/$level.common.sdc] [read $mode]]
close $mode
set copy [open $build/views/$level.func.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build/views/$level.func.sdc
set_propagated_clock [all_clocks]
# With scan_en held at 0 the chains' scan_out gates are constant and the view has no
# arcs to scan_out, which leaves the top's chain ports untimed in both modes.
unset_case_analysis [get_ports scan_en]
read_wire_rc
extract_for_timing $build/views/$level.$corner.spef

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

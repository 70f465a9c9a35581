source flow/common.tcl
source flow/$level/setup.tcl

# DESIGN
read_libraries
read_db $build/place.odb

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
read_sdc $build/views/$level.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

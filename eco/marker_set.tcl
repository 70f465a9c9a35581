source flow/common.tcl
source flow/$level/setup.tcl
set ::clock_tree_built 1

# DESIGN
# The released routed database, and the new cells as the delta lists them.
read_libraries
read_db $::env(ECO_START)
read_constraints
dont_use_cells
set_propagated_clock [all_clocks]
source $::env(ECO_DELTA)

# Electrical faults of the released database, with its own parasitics, are the baseline.
foreach corner $corners {
    read_spef {*}[corner_option $corner] [file rootname $::env(ECO_START)].$corner.spef
}
set start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
utl::report "Slew, capacitance and fanout faults at the start: $start_electrical"

set block [ord::get_db_block]
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit 8
set box_half [expr {60 * $units}]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr count }
    }
    return $count
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# The database keeps the brackets of bus bits escaped in names.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Register by its name up to the synthesis suffix.
proc register {name} {
    set name [db_name $name]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { return $inst }
    foreach suffix {$_DFF_P_ $_DFFE_PP_ $_SDFF_PP0_ $_SDFFE_PP0P_} {
        set inst [[ord::get_db_block] findInst $name$suffix]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no register $name in the database"
}

proc belongs {inst prefix} {
    string equal -length [string length $prefix] $prefix [$inst getName]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# The net itself and the nets behind its buffers, so that a new sink can join a branch.
proc buffer_tree {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $found} { lappend found $output }
        }
    }
    return $found
}

# Joins new sinks to a net or to its nearest branch that stays within the fanout
# limit. Where every branch is full, a buffer takes the new sinks, and one old sink
# as well if its net has no room even for the buffer.
proc attach {net iterms place tag} {
    global fanout_limit block db touched
    set count [llength $iterms]
    set best ""
    foreach branch [buffer_tree $net] {
        if {[sinks $branch] + $count > $fanout_limit} continue
        set gap [distance [driver_place $branch] $place]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $branch $gap] }
    }
    if {$best ne ""} {
        set target [lindex $best 0]
    } else {
        set target [odb::dbNet_create $block ${tag}_net]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${tag}_buffer]
        [$buffer findITerm X] connect $target
        if {[sinks $net] >= $fanout_limit} {
            set moved ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set moved $iterm; break }
            }
            $moved disconnect
            $moved connect $target
        }
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        lappend touched $target $net
        utl::report "Buffered [$net getName] for $count new sinks"
    }
    foreach iterm $iterms { $iterm connect $target }
    lappend touched $target
}

# ECO BOXES
# Each new cell goes into free sites of a box centred on the register that it serves:
# the set's gates and strobe next to the alignment load or the lanes they read, each
# lane's gates next to its own registers.
set boxes {}
set box_of [dict create]
foreach cell $eco_cells {
    set anchor [lindex $cell 3]
    if {[dict exists $box_of $anchor]} continue
    lassign [center [register $anchor]] x y
    set box [list [expr {$x - $box_half}] [expr {$y - $box_half}] [expr {$x + $box_half}] [expr {$y + $box_half}]]
    dict set box_of $anchor $box
    lappend boxes $box
}

proc inside {box inst} {
    set cell [$inst getBBox]
    expr {[$cell xMin] >= [lindex $box 0] && [$cell yMin] >= [lindex $box 1] && [$cell xMax] <= [lindex $box 2]
          && [$cell yMax] <= [lindex $box 3]}
}

proc clamp {box x y} {
    list [expr {min(max($x, [lindex $box 0]), [lindex $box 2] - 10 * $::units)}] \
        [expr {min(max($y, [lindex $box 1]), [lindex $box 3] - 4 * $::units)}]
}

# Fillers inside the boxes give way, and nowhere else.
proc clear_boxes {} {
    global boxes
    set area 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_fill_* [$master getName]]} continue
        foreach box $boxes {
            if {[inside $box $inst]} {
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    utl::report "Removed $count fillers inside the ECO boxes"
    return $area
}

set free [clear_boxes]

# HOLD
# Every cell keeps its place and every net its wires, unless the edit below touches it.
set held {}
foreach inst [$block getInsts] {
    lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set held_nets {}
foreach net [$block getNets] {
    lappend held_nets [list $net [$net isDoNotTouch]]
}
utl::report "Holding [llength $held] instances and [llength $held_nets] nets"

# Input ports join the branches behind their input buffers.
proc port_branch {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# EDIT
global_route -start_incremental
set touched {}
set new_cells {}
set joins [dict create]
set flop ""
foreach cell $eco_cells {
    lassign $cell name master pins anchor
    set box [dict get $box_of $anchor]
    set scan [expr {[dict exists $scan_twins $master] ? [dict get $scan_twins $master] : ""}]
    set inst [odb::dbInst_create $block [$db findMaster [expr {$scan ne "" ? $scan : $master}]] [db_name $name]]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lappend new_cells [list $inst $box]
    if {$scan ne ""} { set flop $inst }
    foreach {pin kind value} $pins {
        set iterm [$inst findITerm $pin]
        switch $kind {
            new {
                set net [$block findNet [db_name $value]]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [db_name $value]]
                    lappend touched $net
                }
                $iterm connect $net
            }
            q { dict lappend joins [[pin_net [register $value] Q] getName] [list $iterm $box] }
            out {
                set driver [$block findInst [db_name $value]]
                if {$driver eq "NULL"} { error "no instance $value in the database" }
                dict lappend joins [[pin_net $driver Y] getName] [list $iterm $box]
            }
            d {
                set net [pin_net [register $value] D]
                $iterm connect $net
                lappend touched $net
            }
            port {
                if {$value eq "rx_clk"} continue
                dict lappend joins [[port_branch $value] getName] [list $iterm $box]
            }
            default { error "unknown signal kind $kind on $name/$pin" }
        }
    }
}

# Cells in a register's own input cone, back to other registers. A register with an
# enable holds its value through one of them.
proc own_cone {inst} {
    set found {}
    set nets [list [pin_net $inst D]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $found [$driver getName]] || [$driver findITerm CLK] ne "NULL"} continue
            dict set found [$driver getName] 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    return $found
}

# The readers of each source that the delta names, a register's output or an
# inverter's, move to its new gate, all but the scan chain and, where the delta names
# a register, that register's own input cone.
foreach change $eco_divert {
    lassign $change kind source net_name owner
    if {$kind eq "q"} {
        set old [pin_net [register $source] Q]
    } else {
        set inverter [$block findInst [db_name $source]]
        if {$inverter eq "NULL"} { error "no instance $source in the database" }
        set old [pin_net $inverter Y]
    }
    set target [$block findNet [db_name $net_name]]
    set own [expr {$owner ne "" ? [own_cone [register $owner]] : [dict create]}]
    set moved 0
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match eco_markers_* [$inst getName]]} continue
        if {[dict exists $own [$inst getName]]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]]} {
            error "[$old getName] reaches [$inst getName], a buffer, which the diversion does not follow"
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    if {$moved == 0} { error "no reader of $source moved to $net_name" }
    lappend touched $old $target
}

# Register outputs and ports, within the fanout limit
set join_index 0
dict for {net_name entries} $joins {
    set iterms [lmap entry $entries { lindex $entry 0 }]
    set box [lindex $entries 0 1]
    set place [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    attach [$block findNet $net_name] $iterms $place eco_markers_join[incr join_index]
}

# SCAN AND CLOCK
# The alignment registers give the clock leaf, the scan enable branch and the chain
# place of set_done, which goes in front of the alignment flop nearest to the load.
# No clock buffer is added, so only a leaf with room takes the new sink.
set place [center [register u_lanes.u_align.align_load]]
set leaf ""
set enable ""
set follower ""
foreach inst [$block getInsts] {
    if {$inst eq $flop || ![belongs $inst [db_name u_lanes.u_align.]]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set gap [distance [center $inst] $place]
    set clock_net [pin_net $inst CLK]
    if {[sinks $clock_net] < $fanout_limit && ($leaf eq "" || $gap < [lindex $leaf 1])} {
        set leaf [list $clock_net $gap]
    }
    set enable_net [pin_net $inst SCE]
    if {[sinks $enable_net] < $fanout_limit && ($enable eq "" || $gap < [lindex $enable 1])} {
        set enable [list $enable_net $gap]
    }
    if {$follower eq "" || $gap < [lindex $follower 1]} { set follower [list $inst $gap] }
}
if {$leaf eq ""} { error "no clock leaf of the alignment registers has room for set_done" }
if {$enable eq ""} { error "no scan enable branch of the alignment registers has room for set_done" }
set leaf [lindex $leaf 0]
[$flop findITerm CLK] connect $leaf
[$flop findITerm SCE] connect [lindex $enable 0]
set follower [lindex $follower 0]
set chain [pin_net $follower SCD]
[$follower findITerm SCD] disconnect
[$flop findITerm SCD] connect $chain
[$follower findITerm SCD] connect [pin_net $flop Q]
lappend touched $leaf [lindex $enable 0] $chain
utl::report "[llength $eco_cells] new cells, set_done on [$leaf getName], ahead of [$follower getName] in its chain"

set touched [lsort -unique [lmap net $touched { $net getName }]]
utl::report "Touched [llength $touched] nets"

# Every other instance is locked, so that only the new cells move.
proc lock_held {} {
    global held
    foreach entry $held {
        lassign $entry inst status
        if {$status in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
    }
}

proc release_held {} {
    global held held_nets
    foreach entry $held {
        lassign $entry inst status dont_touch
        $inst setPlacementStatus $status
        $inst setDoNotTouch $dont_touch
    }
    foreach entry $held_nets {
        lassign $entry net dont_touch
        $net setDoNotTouch $dont_touch
    }
}

lock_held

# PLACE
# Each new cell starts at the mean of the pins that it reaches, held pins first, and
# is then legalized in the boxes.
set new_insts [lmap entry $new_cells { lindex $entry 0 }]
foreach entry $new_cells {
    lassign $entry inst box
    $inst setLocation {*}[clamp $box {*}[lrange $box 0 1]]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 10} {incr round} {
    foreach entry $new_cells {
        lassign $entry inst box
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($round == 0 && $peer in $new_insts)} continue
                lassign [center $peer] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation {*}[clamp $box $x $y]
    }
}

set added 0
foreach inst [$block getInsts] {
    if {[string match eco_markers_* [$inst getName]] || [string match *set_done* [$inst getName]]} {
        set master [$inst getMaster]
        set added [expr {$added + [$master getWidth] * [$master getHeight]}]
    }
}
utl::report [format "New cells %.0f um2 against %.0f um2 of free sites in the boxes" \
    [expr {$added / double($units * $units)}] [expr {$free / double($units * $units)}]]
if {$added > $free / 2} { error "the new cells need more than half of the free sites in the ECO boxes" }

# Boxes of neighbouring registers overlap, so a cell may land in the next box.
proc place_in_boxes {} {
    global boxes
    detailed_placement
    check_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set placed 0
        foreach box $boxes {
            if {[inside $box $inst]} { set placed 1 }
        }
        if {!$placed} { error "[$inst getName] was placed at [$inst getLocation], outside the ECO boxes" }
    }
}

place_in_boxes
global_route -end_incremental
release_held

# ROUTE
# The touched nets are routed again, and the router keeps the wires of the others,
# though it may shift them to make way.
set route_options [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -droute_end_iter 64 -or_seed 1]
set_routing_layers -signal $signal_layers -clock $signal_layers

proc route_touched {} {
    global touched build route_options filler_cells antenna_margin
    set rerouted 0
    foreach name [lsort -unique $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    utl::report "Removed the wires of $rerouted touched nets"
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt {*}$route_options -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
        detailed_route -output_drc $build/eco_drc.rpt {*}$route_options -verbose 1
        check_antennas
    }
}

# Worst slack through the new cells, and electrical faults in the whole partition.
proc eco_checks {} {
    set through {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match eco_markers_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
    set result {}
    foreach delay {max min} {
        set worst 1e9
        foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        utl::report "Worst $delay slack through the new cells: $worst"
        report_checks -through $through -path_delay $delay -digits 3
        lappend result $worst
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    utl::report "Slew, capacitance and fanout faults: $electrical"
    lappend result $electrical
}

proc hold_untouched {} {
    global held held_nets touched
    lock_held
    foreach entry $held {
        [lindex $entry 0] setDoNotTouch 1
    }
    foreach name $touched {
        set is_touched($name) 1
    }
    foreach entry $held_nets {
        set net [lindex $entry 0]
        if {[$net getSigType] in {POWER GROUND} || [info exists is_touched([$net getName])]} continue
        $net setDoNotTouch 1
    }
}

route_touched
extract_for_timing $build/eco.spef
lassign [eco_checks] setup hold electrical

# REPAIR
# One round on extracted wires where a path through the new cells misses or a new
# electrical fault appears. Every held cell and untouched net is under dont_touch, so
# only new cells are sized and only touched nets buffered.
if {$setup < 0 || $hold < 0 || $electrical > $start_electrical} {
    hold_untouched
    global_route -start_incremental
    clear_boxes
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
    place_in_boxes
    global_route -end_incremental
    release_held
    route_touched
    extract_for_timing $build/eco.spef
    lassign [eco_checks] setup hold electrical
}
if {$setup < 0 || $hold < 0} { error "a path through the new cells misses setup or hold" }
if {$electrical > $start_electrical} {
    error "$electrical slew, capacitance and fanout faults, against $start_electrical at the start"
}

report_stage eco
save_stage eco

source flow/common.tcl
source flow/$level/setup.tcl
load_stage floorplan

# MERGE SLICE FENCES
# Each merge slice's staging and output registers, with the gates between them, are
# fenced under the slice's 128 north pins in the upper part of the band, at the
# density that the settings give, and clear of a column at the centre that the merge
# control takes. Left free, the placer drew the slices together, since every read
# bus feeds all four. The segment's header and the slot tags stay with the control,
# since their pins are at the centre. The fences hold for global placement only, so
# that later buffers may go anywhere.
proc slice_members {block slice} {
    set outputs_pattern [string map [list @ $slice] {u_merge.g_out\[@\].*}]
    set staging_pattern [expr {$slice == 0 ? {u_merge.g_port\[?\].g_head\[?\].*} :
        [string map [list @ $slice] {u_merge.g_port\[?\].g_slice\[@\].*}]}]
    set members {}
    set outputs {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $outputs_pattern $name] && ![string match *.g_header.* $name]} {
            lappend members $inst
            if {[[$inst getMaster] isSequential]} { lappend outputs $inst }
        } elseif {[string match $staging_pattern $name] && ![regexp {line_tag|u_tag_gate} $name]} {
            lappend members $inst
        }
    }
    list $members $outputs
}

# The gates that feed a slice's output registers, back to the first register.
proc input_cone {outputs} {
    set seen [dict create]
    set todo $outputs
    while {[llength $todo]} {
        set inst [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] $source
                lappend todo $source
            }
        }
    }
    dict values $seen
}

# Every net that enters a slice from outside with several loads there gets a buffer
# of its own in the slice, which takes those loads. A read bus bit then runs as one
# wire along the band with a tap in each slice, instead of the fanout repair's
# parallel branches, which crossed each cut two to three times. Timing repair would
# take the taps out again, so they are held.
proc tap_inputs {block members slice} {
    set inside [dict create]
    foreach inst $members { dict set inside [$inst getName] 1 }
    set loads [dict create]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || [dict exists $inside [$driver getName]]} continue
            dict lappend loads [$net getName] $iterm
        }
    }
    set master [[ord::get_db] findMaster $::slice_tap_cell]
    set taps {}
    dict for {name iterms} $loads {
        if {[llength $iterms] < 2} continue
        set net [$block findNet $name]
        set index [llength $taps]
        set tap [odb::dbInst_create $block $master "slice_tap_${slice}_$index"]
        set branch [odb::dbNet_create $block "slice_tap_${slice}_${index}_net"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $branch
        $tap setDoNotTouch 1
        lappend taps $tap
    }
    return $taps
}

if {[info exists slice_fence_density]} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set owner [dict create]
    for {set slice 0} {$slice < 4} {incr slice} {
        lassign [slice_members $block $slice] members outputs
        set group($slice) $members
        foreach inst [input_cone $outputs] {
            set name [$inst getName]
            dict set owner $name [expr {[dict exists $owner $name] && [lindex [dict get $owner $name] 0] != $slice ? -1 : $slice}]
            dict set cone $name $inst
        }
    }
    dict for {name slice} $owner {
        if {$slice >= 0} { lappend group($slice) [dict get $cone $name] }
    }
    for {set slice 0} {$slice < 4} {incr slice} {
        set taps [tap_inputs $block $group($slice) $slice]
        utl::report "Slice $slice: [llength $taps] input taps"
        lappend group($slice) {*}$taps
    }
    for {set slice 0} {$slice < 4} {incr slice} {
        set area 0.0
        foreach inst $group($slice) {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        }
        set xs {}
        for {set bit [expr {511 - 128 * $slice}]} {$bit > 383 - 128 * $slice} {incr bit -1} {
            set box [[$block findBTerm "seg_data\[$bit\]"] getBBox]
            lappend xs [$box xMin]
        }
        set west [expr {max([tcl::mathfunc::min {*}$xs], [$core xMin]) + round($slice_fence_gap * $units)}]
        set east [expr {min([tcl::mathfunc::max {*}$xs], [$core xMax]) - round($slice_fence_gap * $units)}]
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        set control [expr {round($slice_control_width * $units / 2)}]
        if {$slice == 1} { set east [expr {min($east, $middle - $control)}] }
        if {$slice == 2} { set west [expr {max($west, $middle + $control)}] }
        set height [expr {$area / (($east - $west) / double($units)) / $slice_fence_density}]
        set south [expr {[$core yMax] - round($height * $units)}]
        set region [odb::dbRegion_create $block "merge_slice_$slice"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $west $south $east [$core yMax]
        set fence [odb::dbGroup_create $region "merge_slice_$slice"]
        foreach inst $group($slice) { $fence addInst $inst }
        utl::report [format "Slice %d: %d cells, %.0f um2, fence %.1f x %.1f um" $slice [llength $group($slice)] $area \
            [expr {($east - $west) / double($units)}] $height]
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

if {[info exists slice_fence_density]} {
    foreach fence [$block getGroups] { odb::dbGroup_destroy $fence }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# SCAN CHAINS
# The top's own chains come after the partitions' 24, which pass straight from the
# west scan ports to the partitions' own chains.
stitch_clock sys_clk $sys_chains $first_top_chain $chain_band
stitch_clock axi_clk $axi_chains [expr {$first_top_chain + $sys_chains}] $chain_band
set block [ord::get_db_block]
foreach name [macro_instances] {
    set port [string index $name end]
    set inst [$block findInst $name]
    for {set chain 0} {$chain < 6} {incr chain} {
        set index [expr {6 * $port + $chain}]
        set input [$inst findITerm "scan_in\[$chain\]"]
        set tied [$input getNet]
        $input disconnect
        $input connect [port_net "scan_in\[$index\]"]
        drop_idle_tie $tied
        set sink [port_net "scan_out\[$index\]"]
        drop_tie_driver $sink
        [$inst findITerm "scan_out\[$chain\]"] connect $sink
    }
}
global_connect

# REPAIR
# The mode constraints hold scan_mode at 0, and the repair leaves the net of a held
# port unbuffered unless told. That net runs from the west edge to all four
# partitions.
estimate_parasitics -placement
buffer_ports
hold_port_buffers
repair_design_held_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place

source flow/common.tcl

set name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $level}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.$mode.sdc"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$build/route_drc.rpt"}]
set kind [expr {$stage eq "place" ? "placed" : "routed"}]
set failures 0

source scripts/judge.tcl

# DESIGN
foreach path [list $design $sdc] {
    if {![file exists $path]} {
        puts "FAIL  cannot read $path"
        incr failures
    }
}
if {$failures} finish
read_libraries
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS
# Behind a clock tree the port budgets count from the tree's mean arrival.
if {$stage ne "place"} { set ::clock_tree_built 1 }
# The timer warns, and goes on, where an object in the SDC matches nothing, so the
# warnings are caught and counted.
set sdc_log ""
set status [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]
judge "$name/$kind/sdc/$mode" [expr {$status == 0}] "$sdc reads in $mode mode[expr {$status ? ": $message" : ""}]"
set unmatched {}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning.*(not found|does nothing|matches nothing)} $line]} { lappend unmatched [string trim $line] }
}
judge "$name/$kind/unmatched/$mode" [expr {![llength $unmatched]}] \
    "every name in the $mode constraints matches[expr {[llength $unmatched] ? ", [llength $unmatched] do not: [lindex $unmatched 0]" : ""}]"
read_wire_rc
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    # A layout that does not extract is timed on estimates, and fails here.
    set_propagated_clock [all_clocks]
    set status [catch {extract_for_timing $build/$name.$mode.spef} message]
    judge "$name/routed/extraction" [expr {$status == 0}] "parasitics extracted[expr {$status ? ": $message" : ""}]"
    if {$status} { estimate_parasitics -placement }
}

# UNCONSTRAINED ENDPOINTS
# The timer also lists an endpoint whose only bound is a set_max_delay from an
# unclocked port, such as a reset synchronizer's first stage. Such an endpoint has a
# slack, so it is taken as constrained. An input that drives nothing (a reserved bit
# of the register bus) starts no path and is left out.
tee -quiet -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
set open_ends {}
set section ""
foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoint} $line]} { set section endpoint; continue }
    if {[regexp {unclocked register} $line]} { set section register; continue }
    if {![regexp {^\s+(\S+)\s*$} $line -> end]} { set section ""; continue }
    set bterm [$block findBTerm $end]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} continue
    if {$section eq "endpoint"} {
        set object [expr {[string first / $end] >= 0 ? [get_pins -quiet $end] : [get_ports -quiet $end]}]
        set slack [expr {[llength $object] == 1 ? [get_property $object slack_max] : "INF"}]
        if {[string is double -strict $slack] && abs($slack) < 1e6} continue
    }
    if {$section ne ""} { lappend open_ends $end }
}
judge "$name/$kind/unconstrained/$mode" [expr {![llength $open_ends]}] \
    "no unconstrained endpoint or unclocked register in $mode mode[expr {[llength $open_ends] ? " ([llength $open_ends], such as [lindex $open_ends 0])" : ""}]"

# SLACK
# Each corner of the session is judged on its own. Hold is repaired with the clock
# tree, so before it the hold slack is only shown.
foreach slack_corner $corners {
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side -corner $slack_corner]
        # The routed figures carry sign-off's keys. Placement, before the clock tree, has
        # keys of its own.
        if {$stage eq "place"} {
            set key "$name/placed/slack/$check/$mode/[dict get $corner_names $slack_corner]"
        } else {
            set key "$name:slack:$check/$mode/[dict get $corner_names $slack_corner]"
        }
        set text [format "%s slack %.3f ns in %s mode at the %s corner" $check $slack $mode $slack_corner]
        if {$slack > 1e6} {
            puts "PASS  no $check path in $mode mode at the $slack_corner corner"
            continue
        }
        if {$check eq "hold" && $stage eq "place"} {
            puts "NOTE  $text, not judged before the clock tree"
            continue
        }
        judge_slack $key $slack $text
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set macro [$inst getName]
    set box [$inst getBBox]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getOrigin] x y
    set grid [expr {$x % 5 == 0 && $y % 5 == 0}]
    judge "$name/$kind/macro/$macro" [expr {$placed && $inside && $grid}] \
        "$macro is placed inside the core on the 5 nm grid"
}
foreach first $macros {
    set overlapping {}
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlapping [$second getName]
        }
    }
    judge "$name/$kind/macro/[$first getName]" [expr {![llength $overlapping]}] \
        "[$first getName] overlaps no other macro[expr {[llength $overlapping] ? " (overlaps [join $overlapping {, }])" : ""}]"
}
set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            dict lappend intruders [$macro getName] [$inst getName]
        }
    }
}
foreach macro $macros {
    set found [expr {[dict exists $intruders [$macro getName]] ? [dict get $intruders [$macro getName]] : {}}]
    judge "$name/$kind/macro/[$macro getName]" [expr {![llength $found]}] \
        "no cell over [$macro getName][expr {[llength $found] ? " ([llength $found], such as [lindex $found 0])" : ""}]"
}

# SUPPLY PINS
# Every supply pin is on a supply net. A macro's supply pins also need a via of their
# net, on their own layer, inside the macro.
set loose [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            dict lappend loose [$inst getName] [[$iterm getMTerm] getName]
        }
    }
}
dict for {inst pins} $loose {
    judge "$name/$kind/supply/$inst" 0 "supply pins of $inst on a supply net ([join $pins {, }] unconnected)"
}
if {![dict size $loose]} { puts "PASS  every supply pin on a supply net" }

set vias [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                dict lappend vias [$net getName],$layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set missing {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set joined 0
        foreach pin [$mterm getMPins] {
            foreach shape [$pin getGeometry] {
                set key [[$iterm getNet] getName],[[$shape getTechLayer] getName]
                if {![dict exists $vias $key]} continue
                foreach via [dict get $vias $key] {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { set joined 1; break }
                }
                if {$joined} break
            }
            if {$joined} break
        }
        if {!$joined} { lappend missing [$mterm getName] }
    }
    judge "$name/$kind/supply/[$macro getName]" [expr {![llength $missing]}] \
        "supply pins of [$macro getName] reached by their grid[expr {[llength $missing] ? " ([join $missing {, }] not)" : ""}]"
}

# ROUTING
# Every net with a driver and a load has wire, and the router's last report lists no
# violation.
if {$stage ne "place"} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    judge "$name/routed/unrouted" [expr {![llength $unrouted]}] \
        "every signal net routed[expr {[llength $unrouted] ? " ([llength $unrouted] not, such as [lindex $unrouted 0])" : ""}]"
    if {![file exists $drc_report]} {
        puts "FAIL  cannot read the router's report $drc_report"
        incr failures
    } else {
        set handle [open $drc_report]
        set markers [regexp -all -line {^violation type:} [read $handle]]
        close $handle
        judge "$name/routed/drc" [expr {$markers == 0}] "router reports no violation ($markers in $drc_report)"
    }
}

finish

# Timing of the top and its four partitions as one netlist, with the parasitics that
# sign-off extracted at each level. One corner and one mode per session.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set port_dir $::env(FLAT_PORT)
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
set failures 0
source scripts/judge.tcl

set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set ports {u_port0 u_port1 u_port2 u_port3}

# INPUTS
set inputs [list $top_dir/layout/final.v $port_dir/layout/final.v $top_dir/parasitics/$corner_name.spef \
    $port_dir/parasitics/$corner_name.spef constraints/spi4rx.$mode.sdc constraints/spi4rx.flat.sdc]
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL  cannot read $path"
        incr failures
    }
}
if {$failures} finish

# DESIGN
# The standard cells are timed with the Liberty that sign-off reads at each level.
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_sram/lib/${sram_cell}_$sram_corner_name.lib
read_verilog $port_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design spi4rx

# CONSTRAINTS
# The south ports count from the receive clock at its port, the others from the mean
# arrival of the flat clock trees, as in the top's own constraints.
set ::clock_tree_built 1
read_sdc constraints/spi4rx.$mode.sdc
read_sdc constraints/spi4rx.flat.sdc
set_propagated_clock [all_clocks]

# PARASITICS
set spef_log ""
set status [catch {
    tee -quiet -variable spef_log [list read_spef $top_dir/parasitics/$corner_name.spef]
    foreach port $ports {
        tee -quiet -append -variable spef_log [list read_spef -path $port $port_dir/parasitics/$corner_name.spef]
    }
} message]
judge "flat_timing/parasitics/$corner" [expr {$status == 0}] \
    "parasitics of the top and of $ports read at the $corner corner[expr {$status ? ": $message" : ""}]"
set unannotated [regexp -all -nocase -line {warning.*(not found|no net|unannotated)} $spef_log]
judge "flat_timing/parasitics/$corner" [expr {$unannotated == 0}] \
    "every SPEF net found in the flat netlist ($unannotated warnings)"

# SLACK
# Setup is judged at the slow corner, hold at both.
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$slack > 1e6} {
        puts "PASS  no $check path in $mode mode at the $corner corner"
        continue
    }
    judge_slack "flat_timing/$check/$mode/$corner" $slack \
        [format "flat %s slack %.3f ns in %s mode at the %s corner" $check $slack $mode $corner]
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -fields {slew cap fanout} -digits 3
}

# CLOCK ARRIVALS
# Latency at every register clock pin across both levels, which neither level's own
# run sees. The spread is the latest less the earliest pin, behind clock gates too,
# so it bounds the skew between any two registers from above. The SRAMs are left out
# by name, because their Liberty does not mark them as macros and each has a clock pin
# of either clock, which the query lists under both.
foreach clock [lsort [lmap clock_object [all_clocks] { get_name $clock_object }]] {
    set top_arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        if {[string match u_port* [get_full_name $pin]]} { lappend port_arrivals $arrival } else { lappend top_arrivals $arrival }
    }
    foreach {where arrivals} [list top $top_arrivals partitions $port_arrivals] {
        if {![llength $arrivals]} continue
        set sorted [lsort -real $arrivals]
        puts [format "MEASURE %s %s %s %s: %d register clock pins, latency %.3f to %.3f ns, spread %.3f ns" \
            $mode $corner $clock $where [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    set all [lsort -real [concat $top_arrivals $port_arrivals]]
    if {[llength $top_arrivals] && [llength $port_arrivals]} {
        puts [format "MEASURE %s %s %s: across both levels, latency %.3f to %.3f ns, spread %.3f ns" \
            $mode $corner $clock [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    }
}

finish

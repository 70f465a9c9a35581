# PENDING ROWS
# A row is a key and its reason. Keys take * as sign-off reads them. The checks of this
# project use keys without a colon, and the slack keys of sign-off where they judge the same item.
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $line -> key reason
        lappend pending $key $reason
    }
    close $handle
}

proc pending_reason {key} {
    foreach {pattern reason} $::pending {
        if {[string match $pattern $key]} { return [list 1 $reason] }
    }
    return [list 0 ""]
}

# Prints one result. A failed item that a pending row lists is open, not failed.
proc judge {key passed message} {
    if {$passed} {
        puts "PASS  $message"
        return
    }
    lassign [pending_reason $key] listed reason
    if {$listed} {
        puts "OPEN  $message ($key: $reason)"
    } else {
        puts "FAIL  $message ($key)"
        incr ::failures
    }
}

# A pending row with a figure covers that figure, not a worse one.
proc judge_slack {key slack text} {
    if {$slack >= 0.0} {
        judge $key 1 $text
        return
    }
    lassign [pending_reason $key] listed reason
    if {$listed && [regexp {(-?\d+(?:\.\d+)?)\s*ns} $reason -> figure] && $slack < $figure - 0.0005} {
        puts "FAIL  $text, worse than the $figure ns listed ($key)"
        incr ::failures
        return
    }
    judge $key 0 $text
}

proc finish {} {
    puts "$::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

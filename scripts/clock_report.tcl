# ==============================================================================
# clock_report.tcl  Clock skew and insertion delay over every sink
# ==============================================================================

# The sinks are the clock pins of every register and every SRAM, and the
# clock gates are left out because they are inner nodes of the tree. Each
# sink's latency is its rising-edge arrival on the late path, with the
# stage's derates. Skew is the spread of those latencies within one clock at
# one corner, and insertion delay is the largest of them.

source flow/setup.tcl

set stage       $::env(CLOCK_STAGE)
set corner      $::env(CLOCK_CORNER)
set skew_limit       0.7
set delay_limit      3.5
set transition_limit 0.9

set parasitics [open_report_stage $stage]
puts "clock_report: $stage at $corner, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    if {[string match *dlclkp* [$cell name]]} continue
    lappend sinks $pin
}
# The sample banks' read port is tied off, clock included, so a macro clock
# pin on a constant net is no sink.

foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![regexp {/clk[01]$} [get_full_name $pin]]} continue
        lappend sinks $pin
        lappend macro_pins $pin
    }
}
set sinks      [lsort -unique $sinks]
set macro_pins [lsort -unique $macro_pins]
if {![llength $sinks]} { error "clock_report: no clock sinks found in $stage" }

# ------------------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------------------
sta::worst_slack_cmd max
set unclocked 0
set tied      0
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set found  0
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
        if {$path_corner ne $corner} continue
        set latency [expr {[$path arrival] * 1e9}]
        dict lappend latencies $clock [list $latency [get_full_name $pin]]
        set found 1
    }
    $paths finish
    if {$found} continue
    if {$pin in $macro_pins} {
        incr tied
        puts "    no clock at $corner: [get_full_name $pin] (SRAM)"
    } else {
        incr unclocked
        puts "    no clock at $corner: [get_full_name $pin]"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set failed 0
puts [format "%-10s %-8s %7s %10s %10s %10s %10s" clock corner sinks "min (ns)" "max (ns)" "skew (ns)" result]
foreach clock [lsort [dict keys $latencies]] {
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    set early  [lindex $sorted 0]
    set late   [lindex $sorted end]
    set skew   [expr {[lindex $late 0] - [lindex $early 0]}]
    set result [expr {$skew <= $skew_limit && [lindex $late 0] <= $delay_limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts [format "%-10s %-8s %7d %10.3f %10.3f %10.3f %10s" $clock $corner [llength $sorted] \
        [lindex $early 0] [lindex $late 0] $skew $result]
    puts "    earliest [lindex $early 1]"
    puts "    latest   [lindex $late 1]"
}
# Transition at the sinks, the far ends of every clock net. The slew
# property gives the slow corner's, so it is judged with that corner only.
if {$corner eq "slow"} {
    set worst_slew 0.0
    set worst_pin  ""
    set over       0
    foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "NULL"} continue
        if {$slew > $transition_limit} { incr over }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
    }
    puts [format "clock transition at the sinks: worst %.3f ns at %s, %d sinks over %.1f ns" \
        $worst_slew $worst_pin $over $transition_limit]
    if {$over} { set failed 1 }
}
puts "clock_report: [expr {[llength $sinks] - $tied}] sinks, $tied SRAM clock pins without a clock"
if {$tied != 2} {
    puts "clock_report: only the two sample banks' read ports are tied off, but $tied SRAM clock pins have no clock"
    set failed 1
}
if {$unclocked} {
    puts "clock_report: $unclocked sinks have no propagated clock at $corner"
    set failed 1
}
puts [expr {$failed ? "CLOCK_REPORT FAIL" : "CLOCK_REPORT PASS"}]
if {$failed} { exit 1 }

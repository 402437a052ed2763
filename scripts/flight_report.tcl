# ==============================================================================
# flight_report.tcl  Work left for the flight revision ECO
# ==============================================================================

source flow/setup.tcl

set stage              [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set base_uncertainty   0.040
set flight_uncertainty 0.060
set base_slew          1.2
set flight_slew        0.9
set eco_share          0.03

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
set database $build_dir/$stage/$stage.odb
if {![file exists $database]} {
    puts "flight_report: $database does not exist"
    puts "FLIGHT_REPORT FAIL"
    exit 1
}
set parasitics [open_report_stage $stage]
set block      [ord::get_db_block]

set failed 0
puts "flight_report: $stage, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Hold endpoints
# ------------------------------------------------------------------------------
# One path per endpoint over every min check (hold, removal, output hold) at
# the fast corner. An endpoint that several path groups reach keeps its
# smallest slack.
set start [clock milliseconds]
sta::find_requireds
set update_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set start [clock milliseconds]
set margin [expr {$flight_uncertainty - $base_uncertainty}]
set hold_slack {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1] {
    set pin   [get_full_name [$end pin]]
    set slack [expr {1e9 * [$end slack]}]
    if {![dict exists $hold_slack $pin] || $slack < [dict get $hold_slack $pin]} {
        dict set hold_slack $pin $slack
    }
}
set near    {}
set failing {}
dict for {pin slack} $hold_slack {
    if {$slack < 0.0} {
        lappend failing [list $pin $slack]
    } elseif {$slack < $margin} {
        lappend near [list $pin $slack]
    }
}
set hold_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The worst hold path shows the uncertainty that the constraints apply.
sta::redirect_string_begin
report_checks -path_delay min -scenes fast -format full -digits 4
set worst_path [sta::redirect_string_end]
if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $worst_path -> uncertainty] ||
    abs(abs($uncertainty) - $base_uncertainty) > 0.0005} {
    puts "flight_report: the worst hold path does not carry the base hold uncertainty of $base_uncertainty ns"
    set failed 1
}

# ------------------------------------------------------------------------------
# Data net transitions
# ------------------------------------------------------------------------------
# Each net's worst rise or fall transition at the slow corner over all its
# pins, ports included. Clock nets are left out, because the clock tree is
# built to the flight limit already and the ECO must not touch it.
set start [clock milliseconds]
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

set slow [sta::find_scene slow]
set net_slew {}
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set vertex [$vertices next]
    set pin    [$vertex pin]
    set net    [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [[$pin term] net] }
    if {$net eq "NULL"} continue
    if {![dict exists $net_slew $net]} {
        set data [expr {![dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]}]
        dict set net_slew $net [expr {$data ? 0.0 : -1.0}]
    }
    set worst [dict get $net_slew $net]
    if {$worst < 0.0} continue
    foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $slow] max false 6]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    dict set net_slew $net $worst
}
$vertices finish

set data_nets 0
set band      {}
set over      {}
dict for {net slew} $net_slew {
    if {$slew < 0.0} continue
    incr data_nets
    if {$slew > $base_slew} {
        lappend over [list [get_full_name $net] $slew]
    } elseif {$slew > $flight_slew} {
        lappend band [list [get_full_name $net] $slew]
    }
}
set slew_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set cells  0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match *decap* [$master getName]]} continue
    if {[$master isBlock]} { incr macros } else { incr cells }
}
set instances [expr {$cells + $macros}]
set allowance [expr {$eco_share * $instances}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc listing {title entries order} {
    foreach entry [lrange [lsort -real -$order -index 1 $entries] 0 9] {
        puts [format "    %-12s %8.3f ns  %s" $title [lindex $entry 1] [lindex $entry 0]]
    }
    if {[llength $entries] > 10} { puts "    ... [expr {[llength $entries] - 10}] more" }
}

set hold_count [expr {[llength $near] + [llength $failing]}]
set slew_count [expr {[llength $band] + [llength $over]}]
set total      [expr {$hold_count + $slew_count}]

puts [format "%-44s %8s  (%.1f s)" "timing update" "" $update_seconds]
puts [format "%-44s %8d  (%.1f s)" "hold endpoints timed at fast" [dict size $hold_slack] $hold_seconds]
puts [format "%-44s %8d" "  slack from 0 to [format %.3f $margin] ns" [llength $near]]
puts [format "%-44s %8d" "  failing already" [llength $failing]]
listing "hold" $failing increasing
listing "hold" $near increasing
puts [format "%-44s %8d  (%.1f s)" "data nets timed at slow" $data_nets $slew_seconds]
puts [format "%-44s %8d" "  transition over $flight_slew up to $base_slew ns" [llength $band]]
puts [format "%-44s %8d" "  transition over $base_slew ns" [llength $over]]
listing "transition" $over decreasing
listing "transition" $band decreasing
puts [format "%-44s %8d" "instances (cells $cells, macros $macros)" $instances]
puts [format "%-44s %8d" "items to repair" $total]
puts [format "%-44s %8.1f" "allowance, [expr {100 * $eco_share}]% of instances" $allowance]

if {![dict size $hold_slack]} {
    puts "flight_report: no hold endpoint is timed at the fast corner"
    set failed 1
}
if {!$data_nets} {
    puts "flight_report: no data net has a transition at the slow corner"
    set failed 1
}
if {!$cells || !$macros} {
    puts "flight_report: $stage holds $cells cells and $macros macros"
    set failed 1
}
if {$total > $allowance} { set failed 1 }
puts [expr {$failed ? "FLIGHT_REPORT FAIL" : "FLIGHT_REPORT PASS"}]
if {$failed} { exit 1 }

# ==============================================================================
# idle_power.tcl  Standard-cell power of the idle and busy windows
# ==============================================================================

# Power is taken at the typical corner, because the idle target is a typical
# figure and the SRAM views are typical-only. The flow's slow and fast corners
# would put leakage at 100 C or at -40 C into both windows.

source flow/setup.tcl

set stage         $::env(POWER_STAGE)
set limit         $::env(IDLE_POWER_LIMIT)
set min_annotated $::env(IDLE_POWER_MIN_ANNOTATED)
set scope         capoeira_cr_tb/dut

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
define_corners typical
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach name $sram_names {
    read_liberty $macro_views/$name.lib
}
read_db $build_dir/$stage/$stage.odb

set tree_built [expr {$stage ni {floorplan pdn place repair}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set spef $build_dir/$stage/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($stage.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
if {![llength $macros]} { error "idle_power: no SRAM found in $stage" }

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
# Gated clock pins carry fewer edges than their clock, and none in the idle
# window, which is the point of the measurement, so the period checks of
# read_vcd are silenced.
suppress_message STA 1452
suppress_message STA 1453

set scene  [sta::cmd_scene]
set failed 0
foreach window {idle busy} {
    sta::redirect_string_begin
    read_vcd -scope $scope $::env(POWER_[string toupper $window]_VCD)
    report_activity_annotation
    set report [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $report -> annotated]
        || ![regexp {unannotated +(\d+)} $report -> unannotated]} {
        error "idle_power: no annotation summary for the $window window"
    }

    set pins [expr {$annotated + $unannotated}]
    set share [expr {100.0 * $annotated / $pins}]
    dict set shares $window $share
    dict set counts $window $annotated
    if {$share < $min_annotated} { set failed 1 }

    # Macros are counted apart, whatever group the tool puts them in
    set groups [sta::design_power $scene]
    set macro  0.0
    foreach inst $macros {
        set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    dict set cells     $window [expr {1e3 * ([lindex $groups 3] - $macro)}]
    dict set registers $window [expr {1e3 * [lindex $groups 7]}]
    dict set logic     $window [expr {1e3 * [lindex $groups 11]}]
    dict set clock     $window [expr {1e3 * [lindex $groups 15]}]
    dict set srams     $window [expr {1e3 * $macro}]

    report_power
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set idle  [dict get $cells idle]
set busy  [dict get $cells busy]
set ratio [expr {$busy > 0.0 ? 100.0 * $idle / $busy : 100.0}]

puts ""
puts "Database    $build_dir/$stage/$stage.odb"
puts "Corner      typical, sky130_fd_sc_hd__tt_025C_1v80"
puts "Parasitics  $parasitics"
puts "Clocks      [expr {$tree_built ? "propagated through the tree" : "ideal, no clock tree, so the clock share is not representative"}]"
puts ""
puts "Power in mW, with the standard cells split by the tool's groups"
puts [format "%-8s %10s %10s %10s %10s %10s %10s" window registers logic clock cells SRAMs annotated]
foreach window {idle busy} {
    puts [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%%" $window \
        [dict get $registers $window] [dict get $logic $window] [dict get $clock $window] \
        [dict get $cells $window] [dict get $srams $window] [dict get $shares $window]]
}
puts ""
puts [format "idle/busy   %.1f%% (limit %s%%)" $ratio $limit]

# Both dumps must annotate the same pins, so that no activity of the idle
# window is left behind in the busy one.
if {[dict get $counts idle] != [dict get $counts busy]} {
    puts "idle_power: the windows annotate different pin sets ([dict get $counts idle] and [dict get $counts busy])"
    set failed 1
}
dict for {window share} $shares {
    if {$share < $min_annotated} {
        puts [format "idle_power: only %.1f%% of pins annotated in the %s window (at least %s%%)" $share $window $min_annotated]
    }
}
if {$ratio > $limit} { set failed 1 }

puts [expr {$failed ? "IDLE_POWER FAIL" : "IDLE_POWER PASS"}]
if {$failed} { exit 1 }

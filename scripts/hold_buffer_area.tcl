# ==============================================================================
# hold_buffer_area.tcl  Hold buffer area against standard cell area
# ==============================================================================

source flow/setup.tcl

set stage      [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set area_limit 8.0

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
set database $build_dir/$stage/$stage.odb
if {![file exists $database]} {
    puts "hold_buffer_area: $database does not exist"
    puts "HOLD_BUFFER_AREA FAIL"
    exit 1
}
set parasitics [open_report_stage $stage]
set block      [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# repair_timing -hold names its buffers hold*, but a later resize or ECO can
# keep the name on another cell or add delay cells under other names. A hold
# buffer is therefore a buffer in Liberty terms that sits on a data net and
# either carries the hold name or is a delay cell.
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

set cell_area  0.0
set cells      0
set named      0
set unnamed    0
set hold_area  0.0
set hold_types {}
set odd        {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match *decap* $type] || [$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells

    set hold_name  [string match hold* [$inst getName]]
    set delay_cell [regexp {__(dlygate|dlymetal|clkdlybuf)} $type]
    if {!$hold_name && !$delay_cell} continue
    set library_cell [sta::find_liberty_cell $type]
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
    }
    if {$library_cell eq "NULL" || ![get_property $library_cell is_buffer] || $on_clock} {
        if {$hold_name} { lappend odd "[$inst getName] ($type)" }
        continue
    }
    if {$hold_name} { incr named } else { incr unnamed }
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_types $type
}
set holds [expr {$named + $unnamed}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set failed 0
puts "hold_buffer_area: $stage, parasitics $parasitics"
puts [format "%-26s %10d" "hold buffers" $holds]
puts [format "%-26s %10d" "  named hold*" $named]
puts [format "%-26s %10d" "  other delay cells" $unnamed]
dict for {type count} $hold_types {
    puts [format "%-26s %10d  %s" "  of type" $count $type]
}
puts [format "%-26s %10.1f um2" "hold buffer area" $hold_area]
puts [format "%-26s %10d" "standard cells" $cells]
puts [format "%-26s %10.1f um2" "standard cell area" $cell_area]
if {$cells} {
    set percent [expr {100.0 * $hold_area / $cell_area}]
    puts [format "%-26s %10.3f %%" "hold share" $percent]
    puts [format "%-26s %10.3f %%" "limit" $area_limit]
    if {$percent >= $area_limit} { set failed 1 }
}
puts [format "%-26s %10.3f ns" "worst hold slack, fast" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

# A stage after hold repair without a single hold buffer means that the
# repair did not run or the buffers are no longer recognized.
if {!$cells} {
    puts "hold_buffer_area: no standard cells in $stage"
    set failed 1
}
if {!$holds} {
    puts "hold_buffer_area: no hold buffers found in $stage"
    set failed 1
}
if {[llength $odd]} {
    puts "hold_buffer_area: [llength $odd] cells named hold* are not buffers on data nets: [lrange $odd 0 9]"
    set failed 1
}
puts [expr {$failed ? "HOLD_BUFFER_AREA FAIL" : "HOLD_BUFFER_AREA PASS"}]
if {$failed} { exit 1 }

# ==============================================================================
# cts.tcl  Clock trees, then setup and hold repair
# ==============================================================================

source flow/setup.tcl
open_stage repair

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------
# Loads are in fF and lengths in um. The wire capacitance is that of met3,
# the clock layer of the parasitic estimate. A leaf buffer drives about 20
# flops with their wire within a box of 150 um half perimeter, which keeps
# its output near 0.18 ns at ss. The routed slope at tt is about 0.64 of
# that at ss, so this leaves room under the 150 ps bar at the clock pins.
set clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_buffer  sky130_fd_sc_hd__clkbuf_16
set wire_cap      0.215
set leaf_load     100.0
set leaf_span     150.0
set leaf_slew     0.18
set tree_levels   3
set pull          0.65

# ------------------------------------------------------------------------------
# Tree building
# ------------------------------------------------------------------------------
# An item is a load of the tree: {x y cap iterm}, with the pin's position.
proc pin_item {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name   [[$iterm getMTerm] getName]
    set cap    [get_property [lindex [get_lib_pins */$master/$name] 0] capacitance]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$cap * 1000.0}] $iterm]
}

proc items_box {items} {
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Pin capacitance plus an estimate of the Steiner length from the spread of
# the pins, at least the half perimeter of their box.
proc items_load {items} {
    global wire_cap
    lassign [items_box $items] x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set count  [llength $items]
    set length [expr {max($width + $height, 0.7 * sqrt($count * $width * $height))}]
    set load   [expr {$length * $wire_cap}]
    foreach item $items { set load [expr {$load + [lindex $item 2]}] }
    return $load
}

# Halves across the longer side of the box, the first with share of the items.
proc split_items {items share} {
    lassign [items_box $items] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {max(1, min([llength $sorted] - 1, round($share * [llength $sorted])))}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc clusters_by_load {items limit} {
    global leaf_span
    lassign [items_box $items] x0 y0 x1 y1
    if {[llength $items] <= 1 || ([items_load $items] <= $limit && $x1 - $x0 + $y1 - $y0 <= $leaf_span)} {
        return [list $items]
    }
    lassign [split_items $items 0.5] first second
    return [concat [clusters_by_load $first $limit] [clusters_by_load $second $limit]]
}

proc clusters_by_count {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set half [expr {$count / 2}]
    lassign [split_items $items [expr {double($half) / $count}]] first second
    return [concat [clusters_by_count $first $half] [clusters_by_count $second [expr {$count - $half}]]]
}

# A buffer stands at the centre of its loads, or at the load nearest to it
# where the centre falls on a macro.
proc items_centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set x [expr {$sum_x / [llength $items]}]
    set y [expr {$sum_y / [llength $items]}]
    if {![on_macro $x $y]} {
        return [list $x $y]
    }
    set best ""
    foreach item $items {
        if {[[[[lindex $item 3] getInst] getMaster] isBlock] && [llength $items] > 1} continue
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set site [lrange $item 0 1]
        }
    }
    return $site
}

proc place_cell {inst x y} {
    global dbu
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# New buffer at x y driving the loads, returned as the item of its input.
proc add_buffer {name master x y loads} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y

    # The net takes a name of its own, because OpenSTA reads a SPEF node
    # NAME:N as pin N of an instance NAME where one exists.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $loads {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $net
    }
    return [pin_item [$inst findITerm A]]
}

# Leaves are clustered by load, and the levels above them by count, so that
# every group has the same number of levels whatever its size.
proc build_tree {group sinks} {
    global block leaf_load tree_levels clock_buffer pull
    set items {}
    set index 0
    foreach cluster [clusters_by_load $sinks $leaf_load] {
        lassign [items_centre $cluster] x y
        lappend items [add_buffer clock_${group}_leaf_[incr index] $clock_buffer $x $y $cluster]
    }
    set leaves [llength $items]
    for {set level [expr {$tree_levels - 1}]} {$level >= 1} {incr level -1} {
        set count [expr {max(1, round(pow($leaves, double($level - 1) / ($tree_levels - 1))))}]
        set upper {}
        set index 0
        foreach cluster [clusters_by_count $items $count] {
            lassign [items_centre $cluster] x y
            lappend upper [add_buffer clock_${group}_level${level}_[incr index] $clock_buffer $x $y $cluster]
        }
        set items $upper
    }

    # A branch buffer at the centre of its loads leaves most of the wire to
    # the net above it, so each one is drawn toward its driver. That shares
    # the wire out more evenly among the levels.
    for {set level 2} {$level < $tree_levels} {incr level} {
        set index 1
        while {[set inst [$block findInst clock_${group}_level${level}_$index]] ne "NULL"} {
            set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            lassign [inst_centre $inst] x y
            lassign [inst_centre $driver] driver_x driver_y
            set x [expr {$x + $pull * ($driver_x - $x)}]
            set y [expr {$y + $pull * ($driver_y - $y)}]
            if {![on_macro $x $y]} { place_cell $inst $x $y }
            incr index
        }
    }
    puts [format "clock tree %-8s %5d sinks %4d leaves, %d levels" $group [llength $sinks] $leaves $tree_levels]
    return [lindex $items 0]
}

proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc on_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc input_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [pin_item $iterm]
        }
    }
    return $items
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Macro outlines with a 10 um margin, which buffers keep out of
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 10}] [expr {[$box yMin] / double($dbu) - 10}] \
        [expr {[$box xMax] / double($dbu) + 10}] [expr {[$box yMax] / double($dbu) + 10}]]
}

# Every clock gate on the core clock heads a group, named after its unit, and
# the flops left on the clock net form the free group.
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set free_sinks {}
foreach item [input_items $core_net] {
    set inst [[lindex $item 3] getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_sinks $item
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# ------------------------------------------------------------------------------
# Spine centre
# ------------------------------------------------------------------------------
# The trunk runs north from the clock pins up to the middle of the spine, the
# rows between the macros south and north of the die centre at the pins' x.
set die      [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_box  [[$block findBTerm clk_core] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set reach    [expr {([$die xMax] - [$die xMin]) / 4.0 / $dbu}]
set south_edge 0.0
set north_edge [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < $pin_x - $reach || [$box xMin] / double($dbu) > $pin_x + $reach} continue
    if {[$box yMax] / double($dbu) < $centre_y} {
        set south_edge [expr {max($south_edge, [$box yMax] / double($dbu))}]
    } elseif {[$box yMin] / double($dbu) > $centre_y} {
        set north_edge [expr {min($north_edge, [$box yMin] / double($dbu))}]
    }
}
set spine_x $pin_x
set spine_y [expr {($south_edge + $north_edge) / 2.0}]
puts [format "spine centre at %.1f %.1f um" $spine_x $spine_y]

# ------------------------------------------------------------------------------
# Group trees
# ------------------------------------------------------------------------------
# Each gate moves to the root of its own tree, and the free group gets a
# buffer in the gate's place, so that all groups have the same depth.
set branches {}
foreach gate $gates {
    regsub {^u_(.*)_gate\..*$} [$gate getName] {\1} group
    set gated_net [[$gate findITerm GCLK] getNet]
    set root [build_tree $group [input_items $gated_net]]
    [lindex $root 3] connect $gated_net
    place_cell $gate {*}[lrange $root 0 1]
    lappend branches [list $group [pin_item [$gate findITerm CLK]]]
}

set root [build_tree free $free_sinks]
lassign $root x y
lappend branches [list free [add_buffer clock_free_gate $clock_buffer $x $y [list $root]]]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# A buffer beside the pin drives the trunk up to the spine centre, where one
# buffer for each group drives the wire out to that group's gate.
set trunk_loads {}
foreach branch $branches {
    lassign $branch group gate_input
    lappend trunk_loads [add_buffer clock_${group}_feed $clock_buffer $spine_x $spine_y [list $gate_input]]
}
set pin_y [expr {[$pin_box yMax] / double($dbu) + 12.0}]
set pin_buffer [add_buffer clock_core_trunk $clock_buffer $pin_x $pin_y $trunk_loads]
[lindex $pin_buffer 3] connect $core_net

# The register-port clock has its own pin buffer and a repeater at the spine
# centre ahead of the tree at its registers.
set reg_net [[$block findBTerm clk_reg] getNet]
set reg_pin_box [[$block findBTerm clk_reg] getBBox]
set reg_pin_x [expr {([$reg_pin_box xMin] + [$reg_pin_box xMax]) / 2.0 / $dbu}]
set tree_levels 3
set reg_root [build_tree reg [input_items $reg_net]]
set reg_feed [add_buffer clock_reg_feed $clock_buffer $spine_x $spine_y [list $reg_root]]
set reg_buffer [add_buffer clock_reg_trunk $clock_buffer $reg_pin_x $pin_y [list $reg_feed]]
[lindex $reg_buffer 3] connect $reg_net

global_connect
clear_blockages
detailed_placement

# ------------------------------------------------------------------------------
# Trunk routing rule
# ------------------------------------------------------------------------------
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {[$layer getWidth] / double($dbu)}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [list $core_net $reg_net [$block findNet clock_core_trunk_out] [$block findNet clock_reg_trunk_out]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which only exists once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance by buffer size
# ------------------------------------------------------------------------------
# Groups differ in spread, so their trees arrive apart. Working down from the
# roots one level at a time, each buffer is given the smallest size that
# keeps every sink below it no later than the latest sink of the block. Leaf
# nets keep their slope for the register clock pins, and branch nets stay
# under 0.6 ns. A resized cell loses the wire parasitics of its nets, so
# every size is timed for a whole level at once on a fresh estimate, which
# is exact because the buffers of one level drive apart.
proc sink_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_* [$load getName]]} {
            set pins [concat $pins [sink_pins $load]]
        } else {
            lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc latest {pins} {
    set worst 0.0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set worst [expr {max($worst, [$path arrival] * 1e9)}]
    }
    return $worst
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc time_tree {} {
    estimate_parasitics -placement
    sta::find_timing_cmd 0
}

set all_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_[a-z]+_leaf_\d+$} [$inst getName]]} {
        set all_sinks [concat $all_sinks [sink_pins $inst]]
    }
}
time_tree
set block_latest [latest $all_sinks]
set resized 0
foreach level {level1 level2 level3 leaf} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp "^clock_\[a-z\]+_${level}_\\d+\$" [$inst getName]]} {
            lappend buffers [list $inst [sink_pins $inst] [expr {$level eq "leaf" ? $leaf_slew : 0.6}] [$inst getMaster]]
        }
    }
    foreach name [lrange $clock_buffers 1 end] {
        set master [[ord::get_db] findMaster $name]
        foreach buffer $buffers { [lindex $buffer 0] swapMaster $master }
        time_tree
        set kept {}
        foreach buffer $buffers {
            lassign $buffer inst pins limit chosen
            if {[latest $pins] <= $block_latest && [load_slew $inst] <= $limit} {
                set chosen $master
            }
            lappend kept [list $inst $pins $limit $chosen]
        }
        set buffers $kept
    }
    foreach buffer $buffers {
        lassign $buffer inst pins limit chosen
        $inst swapMaster $chosen
        if {[$chosen getName] ne $clock_buffer} { incr resized }
    }
}
puts [format "clock balance: %d tree buffers resized, latest sink %.3f ns" $resized $block_latest]

# ------------------------------------------------------------------------------
# Delay trim
# ------------------------------------------------------------------------------
# Groups whose gates stand near the spine centre, and leaves of one or two
# flops apart from their group (the capture flops along a sample bank's
# edge), arrive early even at the smallest sizes. Working down from the feed
# buffers, a cell whose sinks all arrive ahead of the block's latest sink
# takes whichever single cell brings them latest without passing that sink or
# the slope limits of its nets: a clock gate one of the smaller sdlclkp
# sizes, a buffer a smaller clkbuf or one of the clkdlybuf4s family. No stage
# is added, and the register-port tree is left alone because its skew counts
# only within clk_reg.
set trim_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
set trim_gates {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set trim_window 0.05

proc gate_sinks {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set pins [concat $pins [sink_pins [$iterm getInst]]] }
    }
    return $pins
}

# A feed buffer drives a clock gate, whose sinks are those of its tree.
proc subtree_sinks {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match *dlclkp* [[$load getMaster] getName]]} {
            set pins [concat $pins [gate_sinks $load]]
        } else {
            set pins [concat $pins [sink_pins $inst]]
            break
        }
    }
    return $pins
}

proc gate_slew {gate} {
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc trim_level {cells candidates} {
    global block_latest
    foreach name $candidates {
        set master [[ord::get_db] findMaster $name]
        foreach cell $cells { [lindex $cell 0] swapMaster $master }
        time_tree
        set kept {}
        foreach cell $cells {
            lassign $cell inst pins limit chosen best kind
            set arrival [latest $pins]
            set slew [expr {$kind eq "gate" ? [gate_slew $inst] : [load_slew $inst]}]
            if {$arrival <= $block_latest && $arrival > $best && $slew <= $limit} {
                set chosen $master
                set best   $arrival
            }
            lappend kept [list $inst $pins $limit $chosen $best $kind]
        }
        set cells $kept
    }
    set trimmed 0
    foreach cell $cells {
        lassign $cell inst pins limit chosen
        if {$chosen ne [$inst getMaster]} { incr trimmed }
        $inst swapMaster $chosen
    }
    return $trimmed
}

set trimmed 0
foreach level {feed gate level1 level2 leaf} {
    time_tree
    set cells {}
    if {$level eq "gate"} {
        foreach gate $gates {
            set pins [gate_sinks $gate]
            set arrival [latest $pins]
            if {$arrival < $block_latest - $trim_window} {
                lappend cells [list $gate $pins 0.6 [$gate getMaster] $arrival gate]
            }
        }
        incr trimmed [trim_level $cells $trim_gates]
        set cells {}
    }
    foreach inst [$block getInsts] {
        if {![regexp "^clock_(\[a-z\]+)_${level}(_\\d+)?\$" [$inst getName]] || [string match clock_reg_* [$inst getName]]} continue
        set pins [subtree_sinks $inst]
        set arrival [latest $pins]
        if {$arrival < $block_latest - $trim_window} {
            lappend cells [list $inst $pins [expr {$level eq "leaf" ? $leaf_slew : 0.6}] [$inst getMaster] $arrival buffer]
        }
    }
    incr trimmed [trim_level $cells $trim_buffers]
}
time_tree
set core_earliest 1e9
foreach inst [$block getInsts] {
    if {![regexp {^clock_[a-z]+_leaf_\d+$} [$inst getName]] || [string match clock_reg_* [$inst getName]]} continue
    foreach pin [sink_pins $inst] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set core_earliest [expr {min($core_earliest, [$path arrival] * 1e9)}]
    }
}
puts [format "clock trim: %d cells trimmed, clk_core sinks from %.3f ns" $trimmed $core_earliest]
clear_blockages
detailed_placement
estimate_parasitics -placement

report_check_types -max_slew -violators

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
clear_blockages
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
# The hold margin sits above the 40 ps base uncertainty so that most fixed
# paths also hold the 60 ps of the flight revision without new cells.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
clear_blockages
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_tns -max
report_wns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/cts/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/cts/hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
    > $build_dir/cts/paths.txt
report_clock_skew -setup > $build_dir/cts/skew.txt
report_clock_skew -hold >> $build_dir/cts/skew.txt

write_stage cts

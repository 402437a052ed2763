# ==============================================================================
# post_route2.tcl  Settings of the second post-route repair pass
# ==============================================================================

# In trial r15 the second pass ended at +0.220 ns on its own estimate and at
# -0.359 ns on the parasitics extracted after it, on a path whose repeaters
# the router had led round a congested part of the spine.
set setup_margin 0.2

# flow/extract_corner.tcl wrote the slow corner's parasitics where both
# corners read them, and the fast corner's apart.
proc read_fast_parasitics {} {
    global post_dir
    read_spef -corner fast $post_dir/routed_min.spef
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# The sign-off holds register clock pins to 150 ps at tt, about 0.22 ns at ss.
# The tree's delay trim sized some leaves on placement estimates, and in r13 a
# clkdlybuf4s18_2 leaf at a sample bank's capture flops reached 0.254 ns at ss
# (168 ps at tt) on its routed wire. Such a leaf driver takes the smallest
# clkbuf that brings its pins to 0.20 ns without passing the earliest clk_core
# sink, so that skew does not grow. Both of its clock nets are rerouted.
set leaf_slew_limit  0.21
set leaf_slew_target 0.20
set leaf_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

proc clock_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        if {[string match *dlclkp* [$master getName]]} continue
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

proc sinks_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

proc sinks_arrival {pins which} {
    sta::find_timing_cmd 0
    set value [expr {$which eq "min" ? 1e9 : 0.0}]
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set arrival [expr {[$path arrival] * 1e9}]
        set value [expr {$which eq "min" ? min($value, $arrival) : max($value, $arrival)}]
    }
    return $value
}

proc post_pass_prepare {} {
    global block clock_nets leaf_slew_limit leaf_slew_target leaf_masters
    read_fast_parasitics

    set leaves {}
    set core_pins {}
    foreach name [dict keys $clock_nets] {
        set net  [$block findNet $name]
        set pins [clock_sinks $net]
        if {![llength $pins]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match clock_reg_* [[$driver getInst] getName]]} {
            set core_pins [concat $core_pins $pins]
        }
        if {[sinks_slew $pins] > $leaf_slew_limit} {
            lappend leaves [list [$driver getInst] $pins]
        }
    }
    set earliest [sinks_arrival $core_pins min]

    foreach leaf $leaves {
        lassign $leaf inst pins
        set start_master [$inst getMaster]
        set start_slew   [sinks_slew $pins]
        set start_arrival [sinks_arrival $pins min]
        set chosen $start_master
        set frozen [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach name $leaf_masters {
            $inst swapMaster [[ord::get_db] findMaster $name]
            if {[sinks_slew $pins] <= $leaf_slew_target && [sinks_arrival $pins min] >= $earliest} {
                set chosen [$inst getMaster]
                break
            }
        }
        $inst swapMaster $chosen
        $inst setDoNotTouch $frozen
        puts [format "post_route: clock leaf %s %s -> %s, sinks %.3f -> %.3f ns, arrival %.3f -> %.3f ns (earliest sink %.3f)" \
                  [$inst getName] [$start_master getName] [$chosen getName] $start_slew [sinks_slew $pins] \
                  $start_arrival [sinks_arrival $pins min] $earliest]
        if {$chosen eq $start_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}

# ------------------------------------------------------------------------------
# Pins on the die-side edges of the macros
# ------------------------------------------------------------------------------
# The sample banks stand flush with the core's west edge, and the tie nets of
# their unused port-1 pins (clk1, addr1[0], addr1[1]) reach those pins from
# the die margin. The router ran each last stretch on the met4 track just
# inside the bank's edge, 0.23 um from the bank's obstruction against the
# layer's 0.3 um, and r13 signed off with ten such faults. Blocking met4
# alone moved the last stretch to met3, 0.19 um from the met3 obstruction
# (trial on the r13 database). Here the strip from such an edge to the pins'
# depth is blocked on met2 and met3, and on met4 except along each pin's own
# row, so that every wire enters its pin on met4 straight from the margin.
# The nets are routed again and the blockages are removed.
set outer_margin 15.0

proc outer_pin_reroute {} {
    global block outer_margin
    set margin [expr {round($outer_margin * [$block getDefUnits])}]
    set tech  [ord::get_db_tech]
    set met4  [$tech findLayer met4]
    set space [expr {[$met4 getSpacing] + [$met4 getWidth] / 2}]
    set die   [$block getDieArea]
    set blockages {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west [expr {[$box xMin] - [$die xMin] < $margin}]
        set east [expr {[$die xMax] - [$box xMax] < $margin}]
        if {!$west && !$east} continue
        set rows {}
        set depth 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {!(($west && $x - [$box xMin] < 2000) || ($east && [$box xMax] - $x < 2000))} continue
            set bbox [$iterm getBBox]
            lappend rows [list [$bbox yMin] [$bbox yMax]]
            set depth [expr {max($depth, [$bbox xMax] - [$bbox xMin])}]
            dict set nets [$net getName] $net
        }
        if {![llength $rows]} continue
        set x1 [expr {$west ? [$box xMin] : [$box xMax] - $depth}]
        set x2 [expr {$west ? [$box xMin] + $depth : [$box xMax]}]
        set y [$box yMin]
        foreach row [lsort -integer -index 0 $rows] {
            lassign $row low high
            if {$low - $space > $y} {
                lappend blockages [odb::dbObstruction_create $block $met4 $x1 $y $x2 [expr {$low - $space}]]
            }
            set y [expr {$high + $space}]
        }
        if {$y < [$box yMax]} {
            lappend blockages [odb::dbObstruction_create $block $met4 $x1 $y $x2 [$box yMax]]
        }
        foreach name {met2 met3} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x1 [$box yMin] $x2 [$box yMax]]
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "post_route: [dict size $nets] nets on the die-side macro edges rerouted past [llength $blockages] blockages"
    if {![dict size $nets]} return
    set failed [catch {route_detailed $::end_iteration} message]
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    if {$failed} {
        puts "post_route: route past the blockages stopped ($message), routed again without them"
        route_detailed $::end_iteration
    }
}

proc post_pass_finish {} {
    outer_pin_reroute
}

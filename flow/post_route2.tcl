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

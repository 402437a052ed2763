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
# Read nets led round a full column
# ------------------------------------------------------------------------------
# The global router can guide an SRAM output round a full met4 column above
# the macro edge, and repair leaves the net alone because its Steiner
# estimate is the short hop to the capture flop. In r26 spectrum bank 1's
# dout1[3] ran 320 um along the macro edge and back for pins 78 um apart and
# drove 38 fF against the SRAM's 27.56 fF. Such a net loses its wire and its
# guides, gets guides on li1 to met4 over its pins' box and one gcell round
# it, and the detailed router lays it there, in the second and third passes.
# An antenna round follows if the new wires need one.
proc wire_length {wire} {
    set total 0
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        }
    }
    return $total
}

proc pins_span {net} {
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    set xs [lmap box $boxes { $box xCenter }]
    set ys [lmap box $boxes { $box yCenter }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc read_detours {excess} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $excess]
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            set length [wire_length [$net getWire]]
            set span   [pins_span $net]
            if {$length - $span <= $limit} continue
            puts [format "read_detours: %s/%s routed %.1f um for pins %.1f um apart" [$inst getName] \
                      [[$iterm getMTerm] getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $span]]
            lappend nets $net
        }
    }
    return $nets
}

proc guide_read_nets {nets} {
    set gcell [ord::microns_to_dbu 6.9]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
        set x1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / $gcell - 1) * $gcell}]
        set y1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / $gcell - 1) * $gcell}]
        set x2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / $gcell + 2) * $gcell}]
        set y2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / $gcell + 2) * $gcell}]
        foreach name {li1 met1 met2 met3 met4} {
            set layer [[ord::get_db_tech] findLayer $name]
            set rect  [odb::Rect]
            $rect init $x1 $y1 $x2 $y2
            odb::dbGuide_create $net $layer $layer $rect false
        }
    }
}

proc reroute_read_detours {} {
    global post_dir end_iteration
    set nets [read_detours 40.0]
    if {![llength $nets]} return
    guide_read_nets $nets
    route_detailed $end_iteration
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "post_route: [$net getName] has no wire after its reroute" }
        puts [format "read_detours: %s now %.1f um" [$net getName] [ord::dbu_to_microns [wire_length $wire]]]
    }
    if {[check_antennas -report_file $post_dir/antennas_detours.rpt]} {
        repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
        route_detailed $end_iteration
    }
}

proc post_pass_finish {} {
    reroute_read_detours
}

# ==============================================================================
# post_route3.tcl  Settings of the third post-route repair pass
# ==============================================================================

# In run r16 the second pass's reroute took three placement buffers' nets
# from about 75 fF to up to 307 fF, which left 38 pins over 1.2 ns, and the
# register-port read path from +0.222 ns on its estimate to -0.585 ns. This
# pass repairs those on parasitics extracted from the second pass's wires.
set setup_margin 0.2
source flow/stuck_nets.tcl

# The clock-leaf check of the second pass runs again before this pass's
# repair. That pass checks its leaves before its own repair, which in run r23
# resized a sample bank's read register and moved it 23 um, so that its
# clkdlybuf4s18_1 leaf reached 0.276 ns at ss (167 ps at tt).
source flow/post_route2.tcl
rename post_pass_prepare resize_clock_leaves

# ------------------------------------------------------------------------------
# Crossing paths
# ------------------------------------------------------------------------------
# The repair holds the crossings to 9.4 ns instead of their 10 ns bound. Their
# repeaters run through the register gap, where the r16 reroute lost 0.81 ns
# on one of them, more than the 0.2 ns margin of the other paths.
proc post_pass_prepare {} {
    global post_dir slew_margin cap_margin
    resize_clock_leaves
    set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
    set_max_delay 9.4 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

    est::set_parasitics_src placement
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin

    # After a first repair, each net that is still over 1.2 ns gets a buffer,
    # which the pass then legalizes, sizes and routes.
    report_check_types -max_slew -violators > $post_dir/rules_stuck.txt
    puts "post_route: [buffer_stuck_nets $post_dir/rules_stuck.txt post3] buffers on nets that repair left over 1.2 ns"
}

# ------------------------------------------------------------------------------
# Read nets over the SRAM fanout
# ------------------------------------------------------------------------------
# The SRAM views allow four loads on an output (default_max_fanout), and
# antenna diodes count among them. In r26 soft_i_ram's dout0[4] kept the
# four diodes that the global route had given its detour after the second
# pass relaid it 62 um shorter, which made five loads. Such a net loses its
# diodes and is relaid like a detour, and antenna rounds add back what its
# new wire needs, at most three.
set sram_max_fanout 4

proc strip_read_diodes {} {
    global block sram_max_fanout
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
            if {[llength [$net getITerms]] - 1 <= $sram_max_fanout} continue
            set diodes {}
            foreach load [$net getITerms] {
                if {[string match *diode* [[[$load getInst] getMaster] getName]]} { lappend diodes [$load getInst] }
            }
            if {![llength $diodes]} continue
            puts [format "post_route: %s/%s has %d loads, %d diodes removed" [$inst getName] \
                      [[$iterm getMTerm] getName] [expr {[llength [$net getITerms]] - 1}] [llength $diodes]]
            foreach diode $diodes { odb::dbInst_destroy $diode }
            lappend nets $net
        }
    }
    return $nets
}

proc relay_crowded_read_nets {} {
    global post_dir end_iteration
    set nets [strip_read_diodes]
    if {![llength $nets]} return
    guide_read_nets $nets
    route_detailed $end_iteration
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $post_dir/antennas_fanout_$round.rpt]} break
        repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
        route_detailed $end_iteration
    }
    foreach net $nets {
        puts [format "post_route: %s now %.1f um with %d loads" [$net getName] \
                  [ord::dbu_to_microns [wire_length [$net getWire]]] [expr {[llength [$net getITerms]] - 1}]]
    }
}

# ------------------------------------------------------------------------------
# Nets left without a wire
# ------------------------------------------------------------------------------
# A net that the buffering above makes before the incremental global route
# starts gets no guide unless a later change touches it, and the router then
# leaves it open (r18 trial: the net from a placement buffer to its new
# buffer in the next row). Such a net gets guides on li1 to met3 over its
# pins' box and one gcell round it, and the router lays it.
proc post_pass_finish {} {
    global block end_iteration
    reroute_read_detours
    relay_crowded_read_nets

    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend open $net
    }
    puts "post_route: [llength $open] nets without a wire: [lmap net $open { $net getName }]"
    if {![llength $open]} return

    set gcell [ord::microns_to_dbu 6.9]
    foreach net $open {
        set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
        set x1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / $gcell - 1) * $gcell}]
        set y1 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / $gcell - 1) * $gcell}]
        set x2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / $gcell + 2) * $gcell}]
        set y2 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / $gcell + 2) * $gcell}]
        foreach name {li1 met1 met2 met3} {
            set layer [[ord::get_db_tech] findLayer $name]
            set rect  [odb::Rect]
            $rect init $x1 $y1 $x2 $y2
            odb::dbGuide_create $net $layer $layer $rect false
        }
    }
    route_detailed $end_iteration

    set left [lmap net $open { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
    if {[llength $left]} { error "post_route: nets still without a wire: $left" }
}

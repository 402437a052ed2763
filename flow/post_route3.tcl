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

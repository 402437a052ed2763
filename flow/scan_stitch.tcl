# ==============================================================================
# scan_stitch.tcl  Stitch the scan chains by placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# The clock pin is traced back through buffers and clock gates to its port.
# An inverter on the way would give a falling-edge flop, which needs a lockup
# latch in a rising-edge chain, so it stops the run instead.
proc clock_port {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *__sdlclkp_* - *__dlclkp_* { set iterm [$inst findITerm CLK] }
            *__buf_* - *__clkbuf_*     { set iterm [$inst findITerm A] }
            default { error "scan_stitch: clock of [[$iterm getInst] getName] passes $master [$inst getName]" }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk_core clk_reg}} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# A synchronizer's first stage is stitched right before its second stage, so
# that it feeds no flop but the next stage and never ends a chain.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    error "scan_stitch: no second stage after [$inst getName]"
}

# Units are single flops or first and second stage together, placed where the
# first stage is.
proc stitch_units {insts} {
    set followers {}
    foreach inst $insts {
        if {[string match *first_stage* [$inst getName]]} {
            dict set followers [next_stage $inst] $inst
        }
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $followers $inst]} continue
        set members [list $inst]
        if {[string match *first_stage* [$inst getName]]} { lappend members [next_stage $inst] }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $members]
    }
    return $units
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The units are cut by x into bands of equal flop count, one band a chain. A
# chain climbs the west half of its band and comes down the east half, so that
# both of its ends lie near the scan pins on the south edge.
proc order_band {units} {
    set units  [lsort -integer -index 0 $units]
    set middle [expr {[llength $units] / 2}]
    set up     [lsort -integer -index 1 [lrange $units 0 [expr {$middle - 1}]]]
    set down   [lsort -integer -decreasing -index 1 [lrange $units $middle end]]
    set order  {}
    foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
    return $order
}

proc split_bands {units count} {
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set bands {}
    set band  {}
    set taken 0
    foreach unit $units {
        lappend band $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= round(double($total) * ([llength $bands] + 1) / $count)} {
            lappend bands $band
            set band {}
        }
    }
    if {[llength $band]} { lappend bands $band }
    return $bands
}

set chains {}
foreach band [split_bands [stitch_units [dict get $flops clk_core]] 15] {
    lappend chains [order_band $band]
}
lappend chains [order_band [stitch_units [dict get $flops clk_reg]]]
if {[llength $chains] != 16} { error "scan_stitch: [llength $chains] chains instead of 16" }

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Each flop takes its scan data from the Q net of the one before. scan_out
# leaves the tie that holds it low in the RTL and joins the last Q net.
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set report [open $build_dir/place/scan_chains.txt w]
set index  0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous

    set clock [expr {$index < 15 ? "clk_core" : "clk_reg"}]
    puts [format "scan_stitch: chain %2d %-8s %5d flops" $index $clock [llength $chain]]
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
}
close $report

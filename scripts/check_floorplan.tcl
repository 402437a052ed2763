# ==============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================================

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/place.odb"}]
read_db $database

set block  [ord::get_db_block]
set misses 0
set open   0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Open items
# A miss whose key stands in signoff/pending is printed as OPEN and does not
# fail the check. The key is floorplan_ and the item's words before the colon
# and before any figure, joined by underscores.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(floorplan_\S+)} $line -> key]} { lappend pending $key }
    }
    close $handle
}

proc result {ok text} {
    global misses open pending
    regexp {^([^:]+): *([a-z _-]*)} $text -> group words
    set key [string trim "floorplan_$group\_[string trim $words]" _]
    regsub -all {[^A-Za-z0-9]+} $key _ key
    set key [string trim $key _]
    if {$ok} {
        puts [format "%-4s %s" ok $text]
    } elseif {$key in $pending} {
        puts [format "%-4s %s (%s)" OPEN $text $key]
        incr open
    } else {
        puts [format "%-4s %s (%s)" MISS $text $key]
        incr misses
    }
}

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set halo        20.0

set macros {}
set channel_left_edge $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            set channel_left_edge [expr {max($channel_left_edge, [um [[$inst getBBox] xMax]])}]
        }
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze: die 2,111.86 x 1,515.04 um, core
# 2,091.62 x 1,493.28 um, and the die area stays within 3,200,000 um2.
set die       [$block getDieArea]
set die_area  [expr {[um [$die dx]] * [um [$die dy]]}]
set frozen    [expr {abs([um [$die dx]] - 2111.86) < 0.005 && abs([um [$die dy]] - 1515.04) < 0.005 &&
                     abs($core_right - $core_left - 2091.62) < 0.005 && abs($core_top - $core_bottom - 1493.28) < 0.005}]
result [expr {$frozen && $die_area <= 3200000.0}] \
    [format "outline: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_area \
        [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    result 0 "outline: the database does not record the synthesized cell area"
} else {
    set macro_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
    }
    set area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set utilization [expr {[$property getValue] / ($area - $macro_area)}]
    puts [format "info outline: synthesized cells %.0f um2, %.1f%% of the core outside the macro halos" \
        [$property getValue] [expr {100 * $utilization}]]
}

set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
result [expr {abs($aspect / 1.4 - 1.0) <= 0.01}] [format "outline: aspect %.4f against 1.4" $aspect]

set die [$block getDieArea]
set margins [list [expr {$core_left - [um [$die xMin]]}] [expr {$core_bottom - [um [$die yMin]]}] \
                  [expr {[um [$die xMax]] - $core_right}] [expr {[um [$die yMax]] - $core_top}]]
result [expr {[tcl::mathfunc::min {*}$margins] >= 10.0 && [tcl::mathfunc::max {*}$margins] < 11.0}] \
    "outline: die margins [lmap margin $margins { format %.2f $margin }] um"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
result [expr {[llength $macros] == 8}] "macros: [llength $macros] placed"

set met3_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
lassign [$met3_tracks getGridPatternY 0] track_origin track_count track_step

foreach inst $macros {
    set box    [$inst getBBox]
    set name   [$inst getName]
    set inside [expr {[um [$box xMin]] >= $core_left && [um [$box yMin]] >= $core_bottom &&
                      [um [$box xMax]] <= $core_right && [um [$box yMax]] <= $core_top}]
    result [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macros: $name inside the core and fixed"

    set top [um [$box yMax]]
    set off [expr {fmod($top, 6.9)}]
    result [expr {abs($off - 0.8) <= 0.3}] [format "macros: %s top edge %.2f um, %.2f above the 6.9 um grid" $name $top $off]

    # A quarter-turned bank has the met4 pins of its east and west edges
    # across the met3 tracks, and every such pin centre must lie on one.
    if {[$inst getOrient] in {R90 MYR90 R270 MXR90}} {
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box dx] <= [$pin_box dy]} continue
            if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step != 0} { incr off_track }
        }
        result [expr {$off_track == 0}] "macros: $name $off_track signal pins off the met3 tracks"
    }
}

# Rows beside a macro that are too short for a tap must be gone.
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} { incr short_rows }
}
result [expr {$short_rows == 0}] "macros: $short_rows rows shorter than 14 um"

# Pins of a macro that face a given side, by edge contact.
proc pins_on_side {inst side} {
    set box [$inst getBBox]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        switch $side {
            west  { set touch [expr {[$pin xMin] - [$box xMin] < 1000}] }
            east  { set touch [expr {[$box xMax] - [$pin xMax] < 1000}] }
            south { set touch [expr {[$pin yMin] - [$box yMin] < 1000}] }
            north { set touch [expr {[$box yMax] - [$pin yMax] < 1000}] }
        }
        incr count $touch
    }
    return $count
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            result 0 "macros: [$a getName] overlaps [$b getName]"
            continue
        }
        if {$overlap_y > 0} {
            if {[$box_a xMin] < [$box_b xMin]} { lassign [list $a $b] west east } else { lassign [list $b $a] west east }
            set gap  [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            set pins [expr {[pins_on_side $west east] + [pins_on_side $east west]}]
        } elseif {$overlap_x > 0} {
            if {[$box_a yMin] < [$box_b yMin]} { lassign [list $a $b] south north } else { lassign [list $b $a] south north }
            set gap  [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
            set pins [expr {[pins_on_side $south north] + [pins_on_side $north south]}]
        } else {
            continue
        }
        if {$gap > 200} continue
        set need [expr {$pins ? 60.0 : 2 * $halo}]
        result [expr {$gap >= $need - 0.005}] [format "macros: %.2f um between %s and %s (%d facing pins, %.0f needed)" \
            $gap [$a getName] [$b getName] $pins $need]
    }
}

# ------------------------------------------------------------------------------
# Orientation
# ------------------------------------------------------------------------------
# Each bank is judged by where its pins lie: the side of a port is the edge
# nearest the middle of its data pins.
proc port_side {inst pattern} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + [$pin xCenter] - [$box xMin]}]
        set sum_y [expr {$sum_y + [$pin yCenter] - [$box yMin]}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list west $x east [expr {[$box getDX] - $x}] south $y north [expr {[$box getDY] - $y}]]
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $best} { set nearest $side; set best $distance }
    }
    return $nearest
}

set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set upper  [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $core_middle_y}]
    set port0  [port_side $inst din0*]
    set port1  [port_side $inst dout1*]
    switch $master {
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set control [port_side $inst csb0]
            set spine   [expr {$upper ? "south" : "north"}]
            result [expr {$port0 eq "east" && $control eq $spine}] \
                "orientation: sample bank [$inst getName] port 0 $port0 with control $control"
        }
        default {
            set toward [expr {$upper ? "south" : "north"}]
            set away   [expr {$upper ? "north" : "south"}]
            result [expr {$port0 eq $toward && $port1 eq $away}] \
                "orientation: [$inst getName] port 0 $port0, port 1 $port1"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set reach [ord::microns_to_dbu $halo]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "keep-outs: $intruders cells inside a 20 um macro halo"

# Behind the macro rows stand only the flops that capture the read data of
# the ports facing away from the spine, the buffers of their nets, antenna
# diodes beside macro pins and the tie cells that drive unused macro pins.
proc capture_or_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *buf* $master] || [string match *dlygate* $master] || [string match *inv* $master] ||
        [string match *diode* $master]} { return 1 }
    if {[string match *conb* $master]} { return [ties_macro_pins $inst] }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }

    # Hold repair may put delay cells between dout1 and the flop.
    set net [$d getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [string match dout1* [[$iterm getMTerm] getName]]} { return 1 }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {buf|dlygate} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
proc ties_macro_pins {inst} {
    set loads 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            set master [[$iterm getInst] getMaster]
            if {[string match *diode* [$master getName]]} continue
            if {![$master isBlock]} { return 0 }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set row_tops {}
set row_bottoms {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] > ($core_bottom + $core_top) / 2.0} { lappend row_tops [um [$box yMax]] } else { lappend row_bottoms [um [$box yMin]] }
}
set north_edge [tcl::mathfunc::max {*}$row_tops]
set south_edge [tcl::mathfunc::min {*}$row_bottoms]
set behind 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} continue
    set y [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    if {$y < $north_edge && $y > $south_edge} continue
    if {[um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]] < $channel_left_edge} continue
    incr behind
    if {![capture_or_buffer $inst]} { lappend others [$inst getName] }
}
result [expr {![llength $others]}] [format "keep-outs: %d cells behind the macro rows, %d of them neither capture flops, buffers, diodes nor macro tie cells%s" \
    $behind [llength $others] [expr {[llength $others] ? ": [lrange $others 0 4]" : ""}]]

set soft 0
foreach blockage [$block getBlockages] { incr soft [$blockage isSoft] }
result [expr {$soft >= 7}] "keep-outs: $soft soft blockages over channel mouths"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set die_box [$block getDieArea]
set wrong {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        smp_*   { set want west }
        dec_*   { set want east }
        reg_*   { set want north }
        default { set want south }
    }
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$die_box xMin] ? "west" : [$box xMax] >= [$die_box xMax] ? "east" :
                    [$box yMax] >= [$die_box yMax] ? "north" : [$box yMin] <= [$die_box yMin] ? "south" : "inside"}]
    set layer ""
    foreach pin [$term getBPins] { foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] } }
    if {$side ne $want || $layer ni {met2 met3}} { lappend wrong "$name ($side, $layer)" }
}
result [expr {![llength $wrong]}] "pins: [llength [$block getBTerms]] by prefix on their edges[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from scan_in through SCD pins and any buffers on the way
# to scan_out. Each flop's clock is traced back to its port.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}
proc next_in_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { return [list port [$term getName]] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            if {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 50} {incr step} {
        set net [$iterm getNet]
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        set iterm [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set chain_lengths {}
set chained 0
for {set index 0} {$index < 16} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    set net  [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set last ""
    set clocks {}
    set end {}
    while {$net ne "NULL"} {
        set end [next_in_chain $net]
        if {[lindex $end 0] ne "flop"} break
        set last [lindex $end 1]
        incr length
        dict set clocks [clock_port $last] 1
        set net [[$last findITerm Q] getNet]
    }
    set want_clock [expr {$index < 15 ? "clk_core" : "clk_reg"}]
    set closed [expr {[lindex $end 0] eq "port" && [lindex $end 1] eq "scan_out\[$index\]"}]
    set clean  [expr {[dict keys $clocks] eq $want_clock}]
    set tail   [expr {$last eq "" || ![string match *first_stage* [$last getName]]}]
    result [expr {$length > 0 && $closed && $clean && $tail}] \
        "scan: chain $index on [dict keys $clocks], $length flops, ends on [lindex $end 1]"
    if {$index < 15} { lappend chain_lengths $length }
    incr chained $length
}

set flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr flops } }
result [expr {$chained == $flops}] "scan: $chained of $flops scan flops on the chains"

set longest  [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
result [expr {$longest <= 1.1 * $shortest}] "scan: clk_core chains between $shortest and $longest flops"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set settings [open flow/setup.tcl]
set layers [regexp -all -inline {set_routing_layers[^\n]*} [read $settings]]
close $settings
set floorplan [open flow/floorplan.tcl]
append layers [regexp -all -inline {set_routing_layers[^\n]*} [read $floorplan]]
close $floorplan
set ranges [regexp -all -inline {met\d-met\d} $layers]
result [expr {[llength $ranges] > 0 && [lsearch -regexp $ranges {met5}] < 0}] "routing: layer ranges $ranges"

# ------------------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------------------
# Regions follow the floorplan: the gap between the sample banks, the spine
# between the spectrum pairs, the east gap between the soft banks, the read
# channels along the north and south edges and the columns between macros.
proc cell_area_in {x_low y_low x_high y_high} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        # Fill and taps stand in every free site once the layout is done.
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} continue
        set box [$inst getBBox]
        set width  [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
        set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return $area
}
proc free_area_in {x_low y_low x_high y_high} {
    global macros halo
    set area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
    set reach [ord::microns_to_dbu $halo]
    foreach macro $macros {
        set box [$macro getBBox]
        set width  [expr {min([$box xMax] + $reach, $x_high) - max([$box xMin] - $reach, $x_low)}]
        set height [expr {min([$box yMax] + $reach, $y_high) - max([$box yMin] - $reach, $y_low)}]
        if {$width > 0 && $height > 0} { set area [expr {$area - double($width) * $height}] }
    }
    return $area
}

set by_master {}
foreach inst $macros { dict lappend by_master [[$inst getMaster] getName] [$inst getBBox] }
proc span {boxes edge} {
    set values [lmap box $boxes { $box $edge }]
    return [expr {[string match *Min $edge] ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}
set samples   [dict get $by_master sky130_sram_2kbyte_1rw1r_32x512_8]
set spectrum  [dict get $by_master sky130_sram_1kbyte_1rw1r_32x256_8]
set softs     [dict get $by_master sky130_sram_1kbyte_1rw1r_8x1024_8]
set north_spectrum {}
set south_spectrum {}
foreach box $spectrum {
    if {[um [$box yMin]] > $core_middle_y} { lappend north_spectrum $box } else { lappend south_spectrum $box }
}
set x0 [$core xMin]
set x1 [span $samples xMax]
set x2 [span $spectrum xMin]
set x3 [span $spectrum xMax]
set x4 [span $softs xMin]
set x5 [$core xMax]
set y0 [$core yMin]
set y1 [span $south_spectrum yMax]
set y2 [span $north_spectrum yMin]
set y3 [span $north_spectrum yMax]
set y4 [$core yMax]
set ys [span $south_spectrum yMin]

set regions [list \
    "west gap"            $x0 $y0 $x1 $y4 \
    "west column channel" $x1 $y0 $x2 $y4 \
    "spine"               $x2 $y1 $x3 $y2 \
    "north read channel"  $x2 $y3 $x5 $y4 \
    "south read channel"  $x2 $y0 $x5 $ys \
    "east column channel" $x3 $ys $x4 $y3 \
    "east gap"            $x4 $ys $x5 $y3 \
    "north pair channel"  $x2 $y2 $x3 $y3 \
    "south pair channel"  $x2 $ys $x3 $y1 ]

foreach {name x_low y_low x_high y_high} $regions {
    set free [free_area_in $x_low $y_low $x_high $y_high]
    if {$free <= 0} continue
    set density [expr {[cell_area_in $x_low $y_low $x_high $y_high] / $free}]
    result [expr {$density <= 0.55}] [format "density: %-20s %5.1f%% of %8.0f um2" $name [expr {100 * $density}] [expr {$free / 1e6}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "check_floorplan: $misses misses and $open open items in $database"
puts [expr {$misses ? "CHECK_FLOORPLAN FAIL" : "CHECK_FLOORPLAN PASS"}]
if {$misses} { exit 1 }

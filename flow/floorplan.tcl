# ==============================================================================
# floorplan.tcl  Outline, macros, pins, taps and scan flops
# ==============================================================================

source flow/setup.tcl

read_libraries
read_technology
read_verilog $build_dir/synth/synth.v
link_design capoeira_cr
read_constraints

set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze from the freeze netlist (doc/plan.rst,
# section on the outline): core 2,091.62 x 1,493.28 um, 10 um of die margin
# rounded to whole sites and rows.
set site_width  0.46
set row_height  2.72
set core_left   10.12
set core_bottom 10.88
set core_width  2091.62
set core_height 1493.28
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_left}]
set die_top     [expr {$core_top + $core_bottom}]

set halo      20.0
set cell_area 0.0
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), synthesized cells %.0f um2" \
    $core_width $core_height $die_right $die_top [expr {$die_right * $die_top}] $cell_area]

# The synthesized cell area stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Banks are told apart by master and taken in name order: sample banks 0 and 1,
# soft banks I and Q, spectrum banks 0 to 3.
proc macros_of {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set sample_banks   [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set soft_banks     [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set spectrum_banks [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $sample_banks] != 2 || [llength $soft_banks] != 2 || [llength $spectrum_banks] != 4} {
    error "floorplan: expected 2 sample, 2 soft and 4 spectrum banks"
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size [lindex $sample_banks 0]]   sample_length sample_depth
lassign [master_size [lindex $soft_banks 0]]     soft_width soft_height
lassign [master_size [lindex $spectrum_banks 0]] spectrum_width spectrum_height

# SRAM columns route when every top edge lies 0.8 um above a multiple of
# 6.9 um. The core edges follow the rows, so a bank that sits on the core edge
# moves in by less than 6.9 um to reach that grid, and the halo removes the
# rows beside it. on_grid gives the bottom edge at or above (up) or at or below
# (down) the one asked for.
set grid        6.9
set grid_offset 0.8
proc on_grid {bottom height direction} {
    global grid grid_offset
    set top [expr {($bottom + $height - $grid_offset) / $grid}]
    set top [expr {$direction eq "up" ? ceil($top - 1e-6) : floor($top + 1e-6)}]
    return [expr {$top * $grid + $grid_offset - $height}]
}
proc on_sites {x} {
    global site_width
    return [expr {$site_width * ceil($x / $site_width - 1e-6)}]
}

# Columns from west to east, each snapped east to the site grid. Facing pins
# need 60 um between banks. Spare width first gives the soft banks a halo to
# the east core edge and then widens the three channels alike.
set spare_width [expr {$core_width - $sample_depth - 2 * $spectrum_width - $soft_width - 3 * 60.0}]
set channel     [expr {60.0 + max(0.0, $spare_width - $halo) / 3.0}]

set sample_x     $core_left
set spectrum_x_0 [on_sites [expr {$sample_x + $sample_depth + $channel}]]
set spectrum_x_1 [on_sites [expr {$spectrum_x_0 + $spectrum_width + $channel}]]
set soft_x       [on_sites [expr {$spectrum_x_1 + $spectrum_width + $channel}]]
if {$soft_x + $soft_width > $core_right} {
    error [format "floorplan: core is %.1f um too narrow for the macro columns" [expr {$soft_x + $soft_width - $core_right}]]
}

# Rows from south to north. The read channels along the north and south edges
# hold only the capture flops of the read ports that face them, so they are
# the halo plus about 20 um of rows deep, and the rest of the height goes to
# the spine.
set read_channel 40.0
set sample_y_0   [on_grid $core_bottom $sample_length up]

# The met5 straps repeat every 27.6 um (four grid steps). Both sample banks
# stand at the same place in that pattern, so that one strap pair lies on the
# ring sides along each bank's south edge.
set strap_pitch  27.6
set sample_y_1   [expr {$sample_y_0 + $strap_pitch * floor(($core_top - $sample_length - $sample_y_0) / $strap_pitch + 1e-6)}]
set north_y      [on_grid [expr {$core_top - $read_channel - $spectrum_height}] $spectrum_height down]
set south_y      [on_grid [expr {$core_bottom + $read_channel}] $spectrum_height up]
set soft_north_y [on_grid [expr {$north_y + $spectrum_height - $soft_height}] $soft_height down]
set soft_south_y [on_grid [expr {$core_bottom + $read_channel}] $soft_height up]

# Sample banks turn a quarter so that port 0 faces east, with its control pins
# toward the spine. Spectrum banks face port 0 into the spine, and the two
# banks of a pair are mirrored so that their port 1 controls share the channel
# between them. Soft banks face port 0 into the east gap.
set placement [list \
    [lindex $sample_banks 0]   $sample_x     $sample_y_0   MYR90 \
    [lindex $sample_banks 1]   $sample_x     $sample_y_1   R90   \
    [lindex $spectrum_banks 0] $spectrum_x_0 $north_y      R0    \
    [lindex $spectrum_banks 1] $spectrum_x_1 $north_y      MY    \
    [lindex $spectrum_banks 2] $spectrum_x_0 $south_y      MX    \
    [lindex $spectrum_banks 3] $spectrum_x_1 $south_y      R180  \
    [lindex $soft_banks 0]     $soft_x       $soft_south_y MX    \
    [lindex $soft_banks 1]     $soft_x       $soft_north_y R0    ]

# After the quarter turn, the sample banks' met4 pins lie across the met3
# tracks, 0.68 um apart, and off them by a fixed fraction. Each sample bank
# moves down by at most half a track so that every pin centre is on a track.
#
# The router reaches each east pin on the met4 track that crosses it and runs
# along the bank's edge from there. The macro's met4 obstructions stop 0.62 um
# inside the edge, beside every pin, and the router holds them to the 0.4 um
# wide-metal spacing. A 0.3 um wire is clear of them only when its track lies
# within 0.07 um of the edge, so each bank moves east until its east edge
# stands on a met4 track, 0.47 um from the obstructions to the wire's edge.
# In run r11 a track 0.12 um inside the edge left 0.35 um and 98 markers.
set met3_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
lassign [$met3_tracks getGridPatternY 0] track_origin track_count track_step
set met4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
lassign [$met4_tracks getGridPatternX 0] met4_origin met4_count met4_step
set sample_east_edge [dbu [expr {$sample_x + $sample_depth}]]
set sample_shift [expr {($met4_origin - $sample_east_edge) % $met4_step}]
puts [format "sample banks: east edges %.2f um east onto a met4 track" [ord::dbu_to_microns $sample_shift]]

foreach {inst x y orient} $placement {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    if {$inst in $sample_banks} {
        set pin_box [[$inst findITerm {addr0[0]}] getBBox]
        set offset  [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step}]
        if {$offset > $track_step / 2} { set offset [expr {$offset - $track_step}] }
        $inst setLocation [expr {[dbu $x] + $sample_shift}] [expr {[dbu $y] - $offset}]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro: %-44s %-6s %8.2f %8.2f %8.2f %8.2f" [$inst getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows are cut 20 um around every macro, and row pieces too short for a tap
# are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Samples enter between the sample banks, decoder traffic beside the east gap,
# the register port over the north pair's middle channel and the clocks,
# resets and scan under the south pair's.
set west_low    [expr {$sample_y_0 + $sample_length + 5.0}]
set west_high   [expr {$sample_y_1 - 5.0}]
set east_low    [expr {$soft_south_y + $soft_height + $halo}]
set east_high   [expr {$soft_north_y - $halo}]
set middle      [expr {($spectrum_x_0 + $spectrum_width + $spectrum_x_1) / 2.0}]

proc ports_like {pattern} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    return [lsort -dictionary $names]
}
set west_pins  [ports_like smp_*]
set east_pins  [ports_like dec_*]
set north_pins [ports_like reg_*]
set south_pins [list clk_core clk_reg rst_core_n rst_reg_n test_mode scan_en]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend south_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set_io_pin_constraint -region "left:$west_low-$west_high" -pin_names $west_pins -group -order
set_io_pin_constraint -region "right:$east_low-$east_high" -pin_names $east_pins -group -order
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]] \
    -pin_names $north_pins -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]] \
    -pin_names $south_pins -group -order
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# Soft blockages keep global placement out of the ends of the narrow channels
# between facing macros, where the wires of the channel crowd together.
proc block_mouths {west east} {
    global block core_bottom core_top
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x_low    [$west_box xMax]
    set x_high   [$east_box xMin]
    set y_low    [expr {max([$west_box yMin], [$east_box yMin])}]
    set y_high   [expr {min([$west_box yMax], [$east_box yMax])}]
    set depth    [expr {$x_high - $x_low}]
    if {$y_low > [dbu $core_bottom]} {
        [odb::dbBlockage_create $block $x_low $y_low $x_high [expr {$y_low + $depth}]] setSoft
    }
    if {$y_high < [dbu $core_top]} {
        [odb::dbBlockage_create $block $x_low [expr {$y_high - $depth}] $x_high $y_high] setSoft
    }
}
block_mouths [lindex $sample_banks 1]   [lindex $spectrum_banks 0]
block_mouths [lindex $sample_banks 0]   [lindex $spectrum_banks 2]
block_mouths [lindex $spectrum_banks 0] [lindex $spectrum_banks 1]
block_mouths [lindex $spectrum_banks 2] [lindex $spectrum_banks 3]
block_mouths [lindex $spectrum_banks 1] [lindex $soft_banks 1]
block_mouths [lindex $spectrum_banks 3] [lindex $soft_banks 0]

# The gap between the sample banks opens east into the spine.
set gap_box [list [dbu [expr {$sample_x + $sample_depth - 60.0}]] [dbu [expr {$sample_y_0 + $sample_length}]] \
                  [dbu [expr {$sample_x + $sample_depth}]] [dbu $sample_y_1]]
[odb::dbBlockage_create $block {*}$gap_box] setSoft

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
source flow/scan_replace.tcl

# ------------------------------------------------------------------------------
# Read channels
# ------------------------------------------------------------------------------
# Behind each macro row stand only the flops that capture the read data of
# the ports facing away from the spine. Each flop is placed on the row nearest
# its dout1 pin, left to right and clear of the taps, and a placement blockage
# keeps every other cell out of the channel, so the rest of the logic stays
# in the spine or in a gap that opens onto it. This runs after the scan swap,
# which rebuilds every flop.
proc capture_flops {banks} {
    set flops {}
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin_x [[$iterm getBBox] xCenter]
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} { lappend flops [list $pin_x $inst] }
            }
        }
    }
    return [lmap pair [lsort -integer -index 0 $flops] { lindex $pair 1 }]
}

# Rows of a channel, nearest the macros first, each with the taps on it.
proc channel_rows {y_low y_high nearest} {
    global block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
        lappend rows [list [$box yMin] $row]
    }
    set order [expr {$nearest eq "bottom" ? "-increasing" : "-decreasing"}]
    set rows [lmap pair [lsort -integer $order -index 0 $rows] { lindex $pair 1 }]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return [lmap row $rows { list $row [expr {[dict exists $taps [[$row getBBox] yMin]] ? [dict get $taps [[$row getBBox] yMin]] : {}}] }]
}

set reserved_width [dict create]
proc place_in_channel {flops rows} {
    set site [[lindex [lindex $rows 0] 0] getSpacing]
    set ends [lrepeat [llength $rows] -1]
    foreach inst $flops {
        set width [[$inst getMaster] getWidth]

        # Repair may upsize a flop in place, so each one keeps room for the
        # widest drive strength of its kind.
        set reserve $width
        regexp {^(.*_)\d+$} [[$inst getMaster] getName] -> family
        foreach strength {1 2 4 8} {
            set master [[ord::get_db] findMaster $family$strength]
            if {$master ne "NULL"} { set reserve [expr {max($reserve, [$master getWidth])}] }
        }
        set pin_x 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} { set pin_x [[$load getBBox] xCenter] }
                }
            }
        }
        set placed 0
        for {set index 0} {$index < [llength $rows] && !$placed} {incr index} {
            lassign [lindex $rows $index] row taps
            set origin [[$row getBBox] xMin]
            set x [expr {max([lindex $ends $index], $pin_x - $width / 2)}]
            set x [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
            foreach tap [lsort -integer -index 0 $taps] {
                lassign $tap tap_low tap_high
                if {$x < $tap_high && $x + $reserve > $tap_low} { set x $tap_high }
            }
            if {$x - $pin_x > 30000} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lset ends $index [expr {$x + $reserve}]
            dict set ::reserved_width [$inst getName] $reserve
            set placed 1
        }
        if {!$placed} { error "floorplan: no room in the read channel for [$inst getName]" }
    }
}

set channel_left [expr {$sample_x + $sample_depth + $halo}]
set north_low    [expr {$north_y + $spectrum_height + $halo}]
set south_high   [expr {$south_y - $halo}]

set north_flops [capture_flops [list [lindex $spectrum_banks 0] [lindex $spectrum_banks 1] [lindex $soft_banks 1]]]
set south_flops [capture_flops [list [lindex $spectrum_banks 2] [lindex $spectrum_banks 3] [lindex $soft_banks 0]]]
place_in_channel $north_flops [channel_rows [dbu $north_low] [dbu $core_top] bottom]
place_in_channel $south_flops [channel_rows [dbu $core_bottom] [dbu $south_high] top]

# The blockage covers every free site of the channel rows, between the taps
# and the flops, so that the fixed cells keep their sites.
proc block_free_sites {rows x_low x_high} {
    global block
    set pieces 0
    foreach row_entry $rows {
        set row [lindex $row_entry 0]
        set box [$row getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        set fixed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell yMin] != [$box yMin]} continue
            set high [$cell xMax]
            if {[dict exists $::reserved_width [$inst getName]]} {
                set high [expr {[$cell xMin] + [dict get $::reserved_width [$inst getName]]}]
            }
            lappend fixed [list [$cell xMin] $high]
        }
        set x [expr {max($x_low, [$box xMin])}]
        foreach interval [lsort -integer -index 0 $fixed] {
            lassign $interval low high
            if {min($low, $x_high) > $x} {
                odb::dbBlockage_create $block $x [$box yMin] [expr {min($low, $x_high)}] [$box yMax]
                incr pieces
            }
            set x [expr {max($x, $high)}]
        }
        if {$x < min($x_high, [$box xMax])} {
            odb::dbBlockage_create $block $x [$box yMin] [expr {min($x_high, [$box xMax])}] [$box yMax]
            incr pieces
        }
    }
    return $pieces
}
set north_rows [channel_rows [dbu $north_low] [dbu $core_top] bottom]
set south_rows [channel_rows [dbu $core_bottom] [dbu $south_high] top]
set pieces [block_free_sites $north_rows [dbu $channel_left] [dbu $core_right]]
incr pieces [block_free_sites $south_rows [dbu $channel_left] [dbu $core_right]]
puts [format "read channels: %d flops north, %d south, %d blockages" [llength $north_flops] [llength $south_flops] $pieces]

# ------------------------------------------------------------------------------
# Gaps of the macro rows
# ------------------------------------------------------------------------------
# The gaps between the macros of a row carry the nets that cross the row, and
# cells placed in them crowd those wires into detours, so the gaps hold no
# cells. The register port therefore stands in the spine at the foot of the
# north row's middle gap, under its pins, so that only the pin nets cross the
# row.
set row_edges [list $sample_x [expr {$sample_x + $sample_depth}] $spectrum_x_0 \
    [expr {$spectrum_x_0 + $spectrum_width}] $spectrum_x_1 [expr {$spectrum_x_1 + $spectrum_width}] $soft_x]
set north_rows [channel_rows [dbu $north_y] [dbu $north_low] bottom]
set south_rows [channel_rows [dbu $south_high] [dbu [expr {$south_y + $spectrum_height}]] top]
set keepouts [list \
    [lmap value [list $channel_left $north_low $core_right $core_top] { dbu $value }] \
    [lmap value [list $channel_left $core_bottom $core_right $south_high] { dbu $value }]]
set pieces 0
foreach {low high} [lrange $row_edges 1 end] {
    incr pieces [block_free_sites $north_rows [dbu $low] [dbu $high]]
    incr pieces [block_free_sites $south_rows [dbu $low] [dbu $high]]
    lappend keepouts [lmap value [list $low $north_y $high $north_low] { dbu $value }]
    lappend keepouts [lmap value [list $low $south_high $high [expr {$south_y + $spectrum_height}]] { dbu $value }]
}
puts [format "row gaps: %d blockages" $pieces]

# The keep-out areas stay with the database, so that later stages can move
# stray cells out of them before legalizing.
odb::dbStringProperty_create $block placement_keepouts $keepouts

write_stage floorplan

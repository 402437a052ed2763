# ==============================================================================
# setup.tcl  Views, corners and constraints for every stage
# ==============================================================================

set build_dir    $::env(BUILD_DIR)
set macro_views  $::env(MACRO_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_names {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners. Reading it
# twice makes OpenSTA warn that the library exists, which is expected here.
proc read_libraries {} {
    global cell_libs macro_views sram_names
    suppress_message STA 1140
    define_corners slow fast
    read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach name $sram_names {
        read_liberty -corner slow $macro_views/$name.lib
        read_liberty -corner fast $macro_views/$name.lib
    }
}

proc read_technology {} {
    global platform_dir macro_views sram_names
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach name $sram_names {
        read_lef $macro_views/$name.lef
    }
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The flow times the functional mode with scan_en left free, so that repair
# also sees the shift paths into the scan inputs. Both sign-off modes hold
# scan_en constant, so its own arrival only has to settle within the 30 ns
# that shift mode leaves after the port budget, and it has no hold bound.
proc read_constraints {} {
    global platform_dir
    read_sdc constraints/capoeira_cr.func.sdc
    set core_clock [at_mean_arrival clk_core]
    set reg_clock  [at_mean_arrival clk_reg]
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0.0 -clock clk_core [get_ports scan_en]
    set_max_delay 30.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    # The scan ports, which the functional constraints cut, are timed on the
    # clock of their chain and arrive with its mean edge.
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        set clock [expr {$bit < 15 ? $core_clock : $reg_clock}]
        set_input_delay  0.0 {*}$clock [get_ports "scan_in\[$bit\]"]
        set_output_delay 0.0 {*}$clock [get_ports "scan_out\[$bit\]"]
    }

    source $platform_dir/setRC.tcl

    # Probe cells carry shapes on every metal layer and the lpflow cells
    # belong to switched or isolated supplies, so repair must not pick them.
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
}

# Stages after the clock tree read the constraints with the tree built, so
# that the port budgets count from the mean clock arrival.
proc open_stage {name} {
    global build_dir platform_dir
    read_libraries
    read_db $build_dir/$name/$name.odb

    # The port budgets refer to the register nearest the mean clock arrival,
    # which needs wire delays, so parasitics come before the constraints.
    if {$name ni {floorplan pdn place repair}} {
        set ::clock_tree_built 1
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    read_constraints
    if {$name ni {floorplan pdn place repair}} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# The own checks read a stage with its best parasitics ahead of the
# constraints. The route guides stored in a database are not loaded back into
# the router, so a routed stage without SPEF falls back to the placement
# estimate, and the returned description says so.
proc open_report_stage {name} {
    global build_dir platform_dir
    read_libraries
    read_db $build_dir/$name/$name.odb

    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} { set guided 1; break }
    }
    source $platform_dir/setRC.tcl
    set spef $build_dir/$name/$name.spef
    if {[file exists $spef]} {
        read_spef $spef
        set parasitics "extracted, $name.spef"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
        if {$guided} { append parasitics ", as the stored global routes cannot be loaded" }
    }

    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    return $parasitics
}

# Placement and repair can leave a few cells in the read channels or the
# register gap, whose free sites are blocked, or over a macro or its halo,
# where the legalizer finds no site within reach. The floorplan records those
# keep-out areas with the database. Each such cell is moved out by the
# shortest of the four ways that clears them, and the legalizer takes it from
# there. Capture flops, the repeaters and tie cells on their nets and on
# macro nets, and every clock tree buffer may stand in a keep-out area, since
# the read channels are there for exactly those cells. The blockages turn
# soft, so that the legalizer keeps such cells where they stand.
proc clear_blockages {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]

    set keepouts {}
    set property [odb::dbStringProperty_find $block placement_keepouts]
    if {$property ne "NULL"} { set keepouts [$property getValue] }
    set macros {}
    set halo [ord::microns_to_dbu 20.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { $blockage setSoft }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[string match *diode* [[$inst getMaster] getName]]} continue
        set box    [$inst getBBox]
        set width  [$box getDX]
        set height [$box getDY]
        set x      [$box xMin]
        set y      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
        set obstacles [concat $macros $keepouts]
        if {[box_hit $obstacles $x $y $width $height] eq ""} continue
        if {[keepout_allowed $inst]} { set obstacles $macros }
        for {set step 0} {$step < 8} {incr step} {
            set hit [box_hit $obstacles $x $y $width $height]
            if {$hit eq ""} break
            lassign $hit x_low y_low x_high y_high
            set best ""
            foreach {new_x new_y} [list [expr {$x_low - $width}] $y $x_high $y $x [expr {$y_low - $height}] $x $y_high] {
                if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} continue
                if {$new_y < [$core yMin] || $new_y + $height > [$core yMax]} continue
                set cost [expr {abs($new_x - $x) + abs($new_y - $y)}]
                if {[box_hit $obstacles $new_x $new_y $width $height] ne ""} { set cost [expr {$cost + 1e9}] }
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $new_x $new_y] }
            }
            lassign $best cost x y
        }
        if {$x != [$box xMin] || $y != [$box yMin]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "clear_blockages: $moved cells moved off blockages and macros"
}

proc box_hit {obstacles x y width height} {
    foreach obstacle $obstacles {
        lassign $obstacle x_low y_low x_high y_high
        if {$x + $width > $x_low && $x < $x_high && $y + $height > $y_low && $y < $y_high} { return $obstacle }
    }
    return ""
}

# A capture flop takes its D from a macro output, directly or through the
# repeaters of a long read net. It is recognized by that net rather than by
# its placement status, because repair unfixes a capture flop that it resizes.
proc capture_flop {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }
    set net [$d getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {buf|dlygate} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Clock, scan-enable and scan-data pins do not count, because those nets
# reach the capture flops from every part of the block. Apart from capture
# flops, only repeaters and tie cells may stay, on a net of a macro or a
# capture flop. Flops and gates that drive macro inputs stand in the spine
# like the rest of the logic.
set shared_pins {CLK SCD SCE}

proc keepout_allowed {inst} {
    if {[string match clock_* [$inst getName]]} { return 1 }
    if {[capture_flop $inst]} { return 1 }
    if {![regexp {buf|inv|dlygate|conb} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $::shared_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$other getMTerm] getName] in $::shared_pins} continue
            if {[[$neighbour getMaster] isBlock] || [$neighbour getPlacementStatus] eq "FIRM" || [capture_flop $neighbour]} {
                return 1
            }
        }
    }
    return 0
}

proc write_stage {name} {
    global build_dir
    file mkdir $build_dir/$name
    write_db $build_dir/$name/$name.odb
}

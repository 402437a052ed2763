# ==============================================================================
# post_route.tcl  Repair on extracted parasitics and incremental reroute
# ==============================================================================

source flow/setup.tcl

# ------------------------------------------------------------------------------
# Pass settings
# ------------------------------------------------------------------------------
# The first pass starts from the detailed route. A later pass starts from the
# pass before it, and its own file may change the margins and add steps by
# defining post_pass_prepare (before the repair) and post_pass_finish (after
# the antenna rounds).
set input_stage   [expr {[info exists ::env(POST_INPUT)] ? $::env(POST_INPUT) : "droute"}]
set post_stage    [expr {[info exists ::env(POST_STAGE)] ? $::env(POST_STAGE) : "post"}]
set setup_margin  0.1
set slew_margin   25
set cap_margin    20
set antenna_rounds 4
if {[info exists ::env(POST_PASS_TCL)]} { source $::env(POST_PASS_TCL) }

set post_dir $build_dir/$post_stage
file mkdir $post_dir

# ------------------------------------------------------------------------------
# Routed database and extracted parasitics
# ------------------------------------------------------------------------------
# The parasitics come from flow/extract.tcl in a session of its own, because
# extraction reorders the routed wires and the router then reads the patches
# back as diagonal pieces (DRT-1010). Both corners read that SPEF ahead of
# the constraints, so that the port budgets count from the clock arrival on
# real wires.
read_libraries
read_db $build_dir/$input_stage/$input_stage.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_spef $post_dir/routed.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4
set max_transition 1.2

proc report_state {label} {
    foreach scene {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 \
                       -group_path_count 100000 -endpoint_path_count 1]
        set worst 0.0
        foreach path $paths { set worst [expr {min($worst, 1e9 * [$path slack])}] }
        puts [format "post_route: %-6s hold %-4s worst %7.3f ns, %5d endpoints below zero" \
                  $label $scene $worst [llength $paths]]
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
        set worst [expr {min($worst, 1e9 * [$path slack])}]
    }
    puts [format "post_route: %-6s setup slow worst %7.3f ns" $label $worst]
    puts [format "post_route: %-6s max transition over %.1f ns: %d pins" \
              $label $::max_transition [sta::max_slew_violation_count]]
}

# ------------------------------------------------------------------------------
# Frozen cells and nets
# ------------------------------------------------------------------------------
# Clock nets and the tree cells on them are dont_touch. A
# dont_touch instance refuses a buffer on any of its inputs (ODB-0370,
# RSZ-3006), which slew repair needs at the SRAM address pins and hold repair
# at the flops' data pins and the clock gates' enables. Macros are therefore
# held by their fixed placement, and clock gates to their size by making
# their masters dont_use. Flops may still be resized here, because the read
# channels' capture flops drive their loads across a macro row. The flight
# ECO holds them too.
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

set sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [string match *dlclkp* [$master getName]]} {
        dict set sequential [$master getName] 1
    }
}

set clock_cells 0
foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        if {[string match *diode* [$master getName]]} continue
        $inst setDoNotTouch 1
        incr clock_cells
    }
}
set_dont_use [dict keys $sequential]
puts "post_route: [dict size $clock_nets] clock nets and $clock_cells tree cells dont_touch,\
      [dict size $sequential] clock gate masters dont_use"

report_state before

# ------------------------------------------------------------------------------
# Starting placement
# ------------------------------------------------------------------------------
proc is_physical {master} {
    regexp {__(fill|tapvpwrvgnd|decap)} [$master getName]
}

set start_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A pin swap moves nets between the pins of a cell that keeps its master and
# place, so the pins of every routed net are kept, and a net whose pins
# changed loses its wire as well.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The capacities are those of the base's global route, which the incremental
# route of the touched nets must respect.
if {[info procs post_pass_prepare] ne ""} { post_pass_prepare }
remove_fillers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# Nets that the repair creates or changes are estimated from placement, and
# the others keep their extracted parasitics. Without an estimate the new
# buffers were sized for bare pins, and their routed nets reached 11.8 ns.
#
# The margins cover what follows the repair. In run r11 the reroute and the
# antenna diodes took 13 pins just over 1.2 ns here to 38 pins up to 1.47 ns
# in the sign-off, and a spectrum bank's dout1 to 31 fF against 27.56 fF.
est::set_parasitics_src placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

report_state repair
report_check_types -max_slew -max_capacitance -violators > $post_dir/rules_repair.txt

# ------------------------------------------------------------------------------
# Legalize changed cells only
# ------------------------------------------------------------------------------
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [$master getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed_names {}
foreach inst $changed { dict set changed_names [$inst getName] 1 }
puts "post_route: [llength $changed] cells added or resized"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Repeaters that repair drops on a long wire can land over a macro or in a
# blocked gap, and are moved toward the spine first.
clear_blockages
# Where a resized cell finds no room among locked neighbours, the logic cells
# near every changed cell are freed to move locally too, within one 10 um bin
# and then within two and four. Flops, clock gates and tree cells stay locked,
# and the freed cells are not moved off keep-outs, where the base legalized
# some repeaters on purpose.
set dbu  [$block getDefUnits]
set bin  [expr {10 * $dbu}]
set near {}
foreach inst $changed {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set legal [expr {![catch {detailed_placement -max_displacement {50 20}}]}]
foreach radius {1 2 4} {
    if {$legal} break
    set freed 0
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set column [expr {$x / $bin}]
        set row    [expr {$y / $bin}]
        for {set dx -$radius} {$dx <= $radius && [$inst getPlacementStatus] ne "PLACED"} {incr dx} {
            for {set dy -$radius} {$dy <= $radius} {incr dy} {
                if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
        }
    }
    puts "post_route: $freed more neighbouring cells freed within $radius bins"
    set legal [expr {![catch {detailed_placement -max_displacement {50 20}}]}]
}
# A last pass lets the freed cells move further. In run r13 a buf_12 of a
# 57-load net at the east core edge found no site within 50 um.
if {!$legal} {
    set legal [expr {![catch {detailed_placement -max_displacement {150 60}}]}]
}
if {!$legal} { error "post_route: changed cells could not be legalized" }
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
# The global router takes every net on a changed or moved cell anew and
# removes its wire. Every net on a cell that abuts one of them loses its wire
# too, whose pin access the new neighbour can take away (DRT-1231 otherwise),
# and is laid again in its old guides. Supply and clock nets keep their wires.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $changed_names $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { lappend moved $inst }
}
puts "post_route: [llength $moved] unchanged cells moved by legalization"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set rerouted [concat $changed $moved]
foreach inst [concat $changed $moved] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry left right neighbour
        if {$right >= [$box xMin] - $site_width && $left <= [$box xMax] + $site_width} {
            lappend rerouted $neighbour
        }
    }
}

proc destroy_wires {insts} {
    global clock_nets
    set destroyed 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
# Those wires are removed only after the incremental global route. The
# router counts every wire in the database as used when the incremental route
# starts, and a wire removed by hand before it ends stays counted, so that
# new routes go round it. In trial r21 the first pass then left 34 pins over
# 1.2 ns and -0.350 ns on the next extraction, against 284 pins and -0.555 ns.
global_route -end_incremental -allow_congestion
puts "post_route: [destroy_wires [lsort -unique $rerouted]] nets rerouted"

set changed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    odb::dbWire_destroy $wire
    incr changed_nets
}
puts "post_route: $changed_nets more nets rerouted, whose pins changed"

# A pin that still has no access point stops the router. Its cell's nets are
# then rerouted as well and the route starts again.
# In run r13 the incremental route reached 117 markers at iteration 6 and
# then stayed between 112 and 124 up to iteration 53, most of them NS-metal
# markers at the sample banks' east pins that no iteration mends, so each
# route stops after iteration 12.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 12}]
proc route_detailed {iterations} {
    global block post_dir
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $iterations -output_drc $post_dir/drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        puts "post_route: detailed route stopped: $message"
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} { error $message }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error $message }
        # On a macro only the stopped pin's net is rerouted. In run r13 the
        # whole bank's 60 nets were rerouted after the first antenna round and
        # the route then stalled at 751 markers.
        if {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm [string map {\\ {}} $pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
            set net  [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "post_route: no access point on $name/$pin, net [$net getName] rerouted"
            continue
        }
        puts "post_route: no access point on $name, its nets rerouted: [destroy_wires [list $inst]]"
    }
    error "post_route: detailed route failed after four attempts"
}
route_detailed $end_iteration

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# repair_antennas routes the nets it changes globally on capacities that the
# detailed wires already fill, and without -allow_congestion it marks their
# guides congested, which the router then refuses (DRT-0352). Diodes join
# clock nets too, so those nets are released first. Each round adds one
# diode to a net, and in run r11 two rounds took 100 nets to 25 and then 11,
# all on SRAM inputs whose side-area ratio needs more than one, so the stage
# runs up to four.
foreach name [dict keys $clock_nets] { [$block findNet $name] setDoNotTouch 0 }
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $post_dir/antennas_$round.rpt]} break
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    route_detailed $end_iteration
}
check_antennas -report_file $post_dir/antennas.rpt
if {[info procs post_pass_finish] ne ""} { post_pass_finish }

global_connect
write_stage $post_stage
report_state after

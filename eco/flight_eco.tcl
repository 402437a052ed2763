# ==============================================================================
# flight_eco.tcl  Flight revision timing ECO on the routed base
# ==============================================================================

source flow/setup.tcl
source flow/stuck_nets.tcl
source eco/long_nets.tcl

# The ECO runs in three passes. The first repairs on the base's sign-off
# parasitics and writes eco1/eco1.odb. flow/extract_corner.tcl extracts each
# pass's database at each corner in sessions of its own, and the next pass
# repairs what the new wires and diodes broke. The last pass writes the
# flight views. In run r20 two passes took the pins over 0.9 ns from 147 to
# 24 and then to 8 on the kit's max rules.
set eco_pass   [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set last_pass  3
set eco_dir    $build_dir/eco
set pass_dir   [expr {$eco_pass == $last_pass ? $eco_dir : "$build_dir/eco$eco_pass"}]
set base_db    $build_dir/final/final.odb
set input_db   [expr {$eco_pass == 1 ? $base_db : "$build_dir/eco[expr {$eco_pass - 1}]/eco[expr {$eco_pass - 1}].odb"}]
set spef_dir  [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) \
                                                         : "$build_dir/signoff/capoeira_cr/parasitics"}]
set flight_hold_uncertainty 0.060
set flight_max_transition   0.9
file mkdir $eco_dir $pass_dir

# ------------------------------------------------------------------------------
# Base database and sign-off parasitics
# ------------------------------------------------------------------------------
# The sign-off extraction of the base is read one corner each, so that the
# repair sees the slack that sign-off reported.
read_libraries
read_db $input_db
set block [ord::get_db_block]

if {$eco_pass == 1} {
    foreach {scene corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        set spef $spef_dir/$corner.spef
        if {![file exists $spef]} { error "flight_eco: $spef does not exist, run the base sign-off first" }
        read_spef -corner $scene $spef
    }
} else {
    source $platform_dir/setRC.tcl
    read_spef -corner slow $eco_dir/routed.spef
    read_spef -corner fast $eco_dir/routed_min.spef
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

# ------------------------------------------------------------------------------
# Flight targets
# ------------------------------------------------------------------------------
# The same values as the flight constraints, on top of the flow's own reading
# of the functional mode.
set_clock_uncertainty -hold $flight_hold_uncertainty [all_clocks]
set_max_transition $flight_max_transition [current_design]

proc report_flight {label} {
    foreach scene {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 \
                       -group_path_count 100000 -endpoint_path_count 1]
        set worst 0.0
        foreach path $paths { set worst [expr {min($worst, 1e9 * [$path slack])}] }
        puts [format "flight_eco: %-6s hold %-4s worst %7.3f ns, %5d endpoints below zero" \
                  $label $scene $worst [llength $paths]]
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
        set worst [expr {min($worst, 1e9 * [$path slack])}]
    }
    puts [format "flight_eco: %-6s setup slow worst %7.3f ns" $label $worst]
    puts [format "flight_eco: %-6s max transition over %.1f ns: %d pins" \
              $label $::flight_max_transition [sta::max_slew_violation_count]]
}

# ------------------------------------------------------------------------------
# Frozen cells and nets
# ------------------------------------------------------------------------------
# Clock nets and the tree cells on them are dont_touch. A
# dont_touch instance refuses a buffer on any of its inputs (ODB-0370,
# RSZ-3006), which slew repair needs at the SRAM address pins and hold repair
# at the flops' data pins and the clock gates' enables. Macros are therefore
# held by their fixed placement, and flops and clock gates to their size by
# making every sequential master dont_use.
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

set sequential {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} { dict set sequential [$master getName] 1 }
}

set clock_cells {}
foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        $inst setDoNotTouch 1
        dict set clock_cells [$inst getName] 1
    }
}
set_dont_use [dict keys $sequential]
puts "flight_eco: [dict size $clock_nets] clock nets and [dict size $clock_cells] tree cells dont_touch,\
      [dict size $sequential] sequential masters dont_use"

# Legalization frees only the buffers and gates that repair makes or sizes,
# so that tie cells, diodes and the port buffers keep their places. The
# flight configuration's except list names the kinds that a run changed.
# Marking the other cells dont_touch is no way to hold them, because repair
# then stops on the first net that needs a buffer before one (RSZ-3006).
set movable {_*_ place* wire* load_slew* hold* rebuffer* split* *_driver_buffer_* *_load_buffer_*
             *_strong_buffer_* *_split_buffer_*}

proc may_move {inst} {
    global movable
    foreach pattern $movable {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

report_flight before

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
remove_fillers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# Nets that the repair creates or changes are estimated from placement, and
# the others keep their extracted parasitics. Without an estimate the new
# buffers were sized for bare pins, and their routed nets reached 11.8 ns.
# The last pass has no later pass to mend its own new nets, so it repairs
# with a wider margin. In trial r22 a scan-enable net that it made at 0.81 ns
# on its estimate reached 0.96 ns routed.
est::set_parasitics_src placement
set slew_margin [expr {$eco_pass == $last_pass ? 20 : 10}]
repair_design -slew_margin $slew_margin

# A routed net far longer than its Steiner estimate keeps its slew through
# repair (44 pins over 0.9 ns after the first pass of trial r17). A long net
# is split or given a strong driver first, and each net still over the limit
# then gets a buffer of its own. A second repair sizes them.
report_check_types -max_slew -violators > $pass_dir/rules_long.txt
puts "flight_eco: [split_long_nets $pass_dir/rules_long.txt flight$eco_pass $flight_max_transition] buffers on long nets"
report_check_types -max_slew -violators > $pass_dir/rules_stuck.txt
puts "flight_eco: [buffer_stuck_nets $pass_dir/rules_stuck.txt flight$eco_pass] buffers on nets that repair left over the limit"
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 -verbose

report_flight repair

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
puts "flight_eco: [llength $changed] cells added or resized"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Repeaters that repair drops on a long wire can land over a macro or in a
# blocked gap, and are moved toward the spine first. A resized cell keeps its
# base place there, because a move across a macro is no local move (run r20:
# two placement buffers in a halo went 443 um).
set resized {}
foreach inst $changed {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend resized $inst
    }
}
clear_blockages
foreach inst $resized { $inst setPlacementStatus PLACED }
# Each pass moves a cell at most 25 x 10 um where it can, so that the two
# stay within the local move of 50 x 20 um that the change count allows.
# Where a resized cell finds no room among locked neighbours, the movable
# cells near every changed cell are freed to move locally too, within one
# 10 um bin and then within two and four. Flops, clock gates and tree cells
# stay locked, and the freed cells are not moved off keep-outs, where the
# base leaves some repeaters in the macro halos.
set dbu  [$block getDefUnits]
set bin  [expr {10 * $dbu}]
set near {}
foreach inst $changed {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set legal [expr {![catch {detailed_placement -max_displacement {25 10}}]}]
foreach radius {1 2 4} {
    if {$legal} break
    set freed 0
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || ![may_move $inst]} continue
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
    puts "flight_eco: $freed more neighbouring cells freed within $radius bins"
    set legal [expr {![catch {detailed_placement -max_displacement {25 10}}]}]
}
# A last try takes the whole local move in one pass. In the trial on the r15
# base, seven cells of a dense patch found no site within 25 x 10 um.
# A failed call leaves the cells where it put them, and each pass starts from
# the last one's database, so moves add up over calls and passes. In run r29
# nine gates ended up to 52 um in x and 38 um in y from their base place. A
# cell beyond the local move from its base place therefore counts as failed.
set base_places_file $build_dir/eco1/base_places.txt
if {$eco_pass == 1} {
    set channel [open $base_places_file w]
    dict for {name entry} $start_cells { puts $channel [list $name {*}[lrange $entry 1 2]] }
    close $channel
}
set base_places {}
set channel [open $base_places_file]
while {[gets $channel line] >= 0} { dict set base_places [lindex $line 0] [lrange $line 1 2] }
close $channel

proc far_from_base {} {
    global block base_places dbu
    set far {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $base_places $name]} continue
        lassign [dict get $base_places $name] x0 y0
        lassign [$inst getLocation] x y
        if {abs($x - $x0) > 50 * $dbu || abs($y - $y0) > 20 * $dbu} { lappend far $name $name }
    }
    return $far
}

proc legalize_local {} {
    utl::teeStringBegin
    set legal [expr {![catch {detailed_placement -max_displacement {50 20}}]}]
    set log [utl::teeStringEnd]
    set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log]
    set far [far_from_base]
    if {[llength $far] > 0} {
        puts "flight_eco: [expr {[llength $far] / 2}] cells beyond the local move from their base place"
        set legal 0
        lappend failed {*}$far
    }
    return [list $legal $failed]
}
lassign [legalize_local] legal failed

# A cell that finds no site within the local move gives its change up, and
# so does every changed or freed cell within two bins of it, for up to six
# rounds. A resized or freed cell takes its base master and place back,
# locked, and a new buffer is taken out, its loads joined to its input net
# again. In the trials on the r15 base the full patch at the east core edge
# (x 2,067 to 2,100 um, y 525 to 541 um) left one to four cells without a
# site in each of six rounds when only the failing cells went back.
set given_up {}
for {set round 1} {!$legal && $round <= 6} {incr round} {
    set patch {}
    foreach {line name} $failed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                dict set patch [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}] 1
            }
        }
    }
    foreach inst [concat $changed $locked] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {[dict exists $patch [expr {$x / $bin}],[expr {$y / $bin}]]} {
            lappend failed [$inst getName] [$inst getName]
        }
    }
    foreach {line name} [lsort -unique -stride 2 $failed] {
        if {[dict exists $given_up $name]} continue
        dict set given_up $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] master x y orient
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            puts "flight_eco: $name kept at its base size $master"
            continue
        }
        set input_pin  [$inst findITerm A]
        set output_pin [$inst findITerm X]
        if {$input_pin eq "NULL" || $output_pin eq "NULL"} { error "flight_eco: $name is no buffer and cannot be taken out" }
        set input  [$input_pin getNet]
        set output [$output_pin getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] { $bterm disconnect; $bterm connect $input }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        puts "flight_eco: buffer $name taken out"
    }
    set kept {}
    foreach inst $changed name [dict keys $changed_names] {
        if {![dict exists $given_up $name]} { lappend kept $inst }
    }
    set changed $kept
    set changed_names [dict remove $changed_names {*}[dict keys $given_up]]
    lassign [legalize_local] legal failed
}
if {!$legal} { error "flight_eco: changed cells could not be legalized" }
puts "flight_eco: [dict size $given_up] cells kept or taken back to the base for legalization"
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
puts "flight_eco: [llength $moved] unchanged cells moved by legalization"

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
# new routes go round it.
set routed_before 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed_before } }
global_route -end_incremental -allow_congestion
set routed_after 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed_after } }
puts "flight_eco: [expr {$routed_before - $routed_after}] nets taken anew by the global route"
puts "flight_eco: [destroy_wires [lsort -unique $rerouted]] more nets on abutting cells rerouted"

set changed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    odb::dbWire_destroy $wire
    incr changed_nets
}
puts "flight_eco: $changed_nets more nets rerouted, whose pins changed"

# A pin that still has no access point stops the router. Its cell's nets are
# then rerouted as well and the route starts again.
# In a trial on the r11 base the markers fell to 18 by iteration 16 and then
# stayed between 22 and 57 for as many iterations again, so the route stops
# there and the antenna rounds follow.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 16}]
proc route_detailed {} {
    global block pass_dir end_iteration
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $end_iteration -output_drc $pass_dir/drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} { error $message }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error $message }
        # On a macro only the stopped pin's net is rerouted, as in the base's
        # post-route stage.
        if {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm [string map {\\ {}} $pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
            set net  [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "flight_eco: no access point on $name/$pin, net [$net getName] rerouted"
            continue
        }
        puts "flight_eco: no access point on $name, its nets rerouted: [destroy_wires [list $inst]]"
    }
    error "flight_eco: detailed route failed after four attempts"
}
route_detailed

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# As in the base's post-route stage, the repair must allow congestion, or the
# router refuses its guides (DRT-0352). The clock nets keep their wires and
# stay frozen, so a diode on one stops the stage (ODB-0373).
# The last pass runs four rounds, as the base's post-route stage does, because
# two left four nets in the second pass of run r20.
set antenna_rounds [expr {$eco_pass == $last_pass ? 4 : 2}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $pass_dir/antennas_$round.rpt]} break
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    route_detailed
}
check_antennas -report_file $pass_dir/antennas.rpt

if {$eco_pass < $last_pass} {
    write_db $pass_dir/eco$eco_pass.odb
    exit
}

# ------------------------------------------------------------------------------
# Tie nets and SRAM pin patches
# ------------------------------------------------------------------------------
# A rerouted net at a sample bank's pin loses the base's relay or patch, as
# the 15 NS-metal faults of run r20 showed, so both are made again.
source flow/pin_patches.tcl
puts "flight_eco: [relay_tie_routes flight_eco] tie nets relaid at the sample banks' west pins"
patch_macro_pins $pass_dir/pin_markers.rpt flight_eco
write_db $eco_dir/routed.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The tie cells' padding served the ECO's legalization and is dropped here, as
# in the base's final stage. The router's antenna repair places diodes without
# it, and run r29 stopped at this check on a diode of the base beside a conb_1
# (ANTENNA_7277), which the base's DRC had passed.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v
write_verilog -include_pwr_gnd $eco_dir/eco_pg.v

# The last report uses the kit's max rules with its cut resistances, as the
# sign-off extracts. The nominal rules read 0.77 ns where the sign-off read
# 0.93 ns on a far scan-enable load of run r22.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $eco_dir/eco.spef
read_spef $eco_dir/eco.spef

report_flight after
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $eco_dir/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $eco_dir/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/rules.txt

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The technology file names its LEFs by absolute path, because a DEF streamed
# from another folder loses its vias otherwise.
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
set lefs [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
set gds  [glob $platform_dir/gds/*.gds]
foreach name $sram_names {
    lappend lefs $macro_views/$name.lef
    lappend gds  $sram_gds/$name.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sky130hd.lyt --output $eco_dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $eco_dir >@ stdout 2>@ stderr
file delete -force $eco_dir/eco.gds
exec klayout -zz \
    -rd design_name=capoeira_cr -rd in_def=$eco_dir/eco.def -rd in_files=[join $gds " "] \
    -rd seal_file= -rd out_file=$eco_dir/eco.gds -rd tech_file=$eco_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $eco_dir/gds.log 2>@ stderr
set log [read [set channel [open $eco_dir/gds.log]]][close $channel]
if {[regexp -line {^\[ERROR\]} $log] || ![file exists $eco_dir/eco.gds] || [file size $eco_dir/eco.gds] == 0} {
    error "flight_eco: GDS merge failed, see $eco_dir/gds.log"
}

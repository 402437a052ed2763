# ==============================================================================
# stuck_nets.tcl  Buffers for routed nets that repair cannot mend
# ==============================================================================

# Repair sizes and buffers a net on its Steiner estimate, so a routed net far
# longer than its estimate keeps its slew. Where the driver's own pin is over
# the limit, a buffer goes at the driver. Where only the loads are, the wire
# is the cause (in r18 the router led an SRAM data net 1.6 mm round a
# spectrum bank), and each such load gets a buffer of its own beside it,
# outside the halo when the load is a macro pin. The report is that of
# report_check_types -max_slew -violators.
proc buffer_stuck_nets {report prefix} {
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

    set violators {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max capacitance} $line]} break
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} { dict set violators $name 1 }
    }
    close $channel

    set drivers {}
    set loads {}
    foreach name [dict keys $violators] {
        set net [get_nets -of_objects [get_pins $name]]
        if {[dict exists $clock_nets [get_full_name $net]]} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        if {[dict exists $violators [get_full_name $driver]]} {
            dict set drivers [get_full_name $driver] [get_full_name $net]
        } elseif {[get_full_name $driver] ne $name} {
            dict set loads $name [get_full_name $net]
        }
    }

    set inserted 0
    set offset [ord::microns_to_dbu 30.0]
    dict for {driver net} $drivers {
        set iterm [sta::sta_to_db_pin [get_pins $driver]]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net] -location $location \
            -buffer_name ${prefix}_driver_buffer_$inserted -net_name ${prefix}_driver_net_$inserted
        puts [format "buffer_stuck_nets: buffer at the driver %s of %s, %.1f %.1f um" $driver $net {*}$location]
        incr inserted
    }
    dict for {load net} $loads {
        set iterm [sta::sta_to_db_pin [get_pins $load]]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
                0 { set x [expr {[$box xMin] - $offset}] }
                1 { set x [expr {[$box xMax] + $offset}] }
                2 { set y [expr {[$box yMin] - $offset}] }
                3 { set y [expr {[$box yMax] + $offset}] }
            }
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $net] -load_pins [get_pins $load] \
            -location $location -buffer_name ${prefix}_load_buffer_$inserted -net_name ${prefix}_load_net_$inserted
        puts [format "buffer_stuck_nets: buffer at the load %s of %s, %.1f %.1f um" $load $net {*}$location]
        incr inserted
    }
    return $inserted
}

# ==============================================================================
# long_nets.tcl  Buffers that split routed nets too long for their driver
# ==============================================================================

# A buffer beside a load mends a pin whose own capacitance or a detour near it
# is the cause, but not a long route. On a long route the slew comes from the
# driver's load or from the wire's resistance, and a load buffer sees the same
# slew at its own input (run r22: net6165 got a load buffer in each of three
# passes and stayed at 0.98 ns). Where the driver's own slew is above
# three quarters of the limit, a strong buffer beside the driver takes the
# whole net. Otherwise a buffer halfway to each standard-cell load over the
# limit splits its wire. Macro loads are left to buffer_stuck_nets. The report
# is that of report_check_types -max_slew -violators.
proc split_long_nets {report prefix limit} {
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

    set violators {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max capacitance} $line]} break
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} { dict set violators $name 1 }
    }
    close $channel

    set weak {}
    set split {}
    foreach name [dict keys $violators] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $clock_nets $net_name]} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_full_name $driver] eq $name} continue
        if {[get_property $driver slew_max] > 0.75 * $limit} {
            dict set weak $net_name [get_full_name $driver]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict set split $name [list $net_name [get_full_name $driver]]
    }

    set inserted 0
    dict for {net driver} $weak {
        set iterm [sta::sta_to_db_pin [get_pins $driver]]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets $net] -location $location \
            -buffer_name ${prefix}_strong_buffer_$inserted -net_name ${prefix}_strong_net_$inserted
        puts [format "split_long_nets: strong buffer at the driver %s of %s, %.1f %.1f um" $driver $net {*}$location]
        incr inserted
    }
    dict for {load entry} $split {
        lassign $entry net driver
        if {[dict exists $weak $net]} continue
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found driver_x driver_y
        lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found load_x load_y
        set x [expr {($driver_x + $load_x) / 2}]
        set y [expr {($driver_y + $load_y) / 2}]
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $net] -load_pins [get_pins $load] \
            -location $location -buffer_name ${prefix}_split_buffer_$inserted -net_name ${prefix}_split_net_$inserted
        puts [format "split_long_nets: buffer halfway from %s to %s, %.1f %.1f um" $driver $load {*}$location]
        incr inserted
    }
    return $inserted
}

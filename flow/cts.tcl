# ==============================================================================
# cts.tcl  Clock trees, then setup and hold repair
# ==============================================================================

source flow/setup.tcl
open_stage repair

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Each unit gate is a sink of the root tree and gets a tree of its own below
# it, so the gates stay near the root. The builder balances gated and free
# branches with delay buffers ahead of the smaller ones, and the SRAM clock
# pins count as sinks. Clock nets keep the default width and spacing,
# because the global router gave up their wider rules one net at a time, each
# after a full round of congestion iterations.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
detailed_placement

# ------------------------------------------------------------------------------
# Clock input buffers
# ------------------------------------------------------------------------------
# The tree's root buffer stands at the middle of its sinks, about 750 um from
# the south pin, and the port's driver alone gave that wire a 1.16 ns slope.
# A strong buffer beside each clock pin drives the wire instead.
set block [ord::get_db_block]
foreach port {clk_core clk_reg} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [ord::dbu_to_microns [$pin_box xMin]]
    set y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 12.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port \
        -buffer_name ${port}_input -net_name ${port}_pin -location [list $x $y]
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which only exists once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_check_types -max_slew -violators

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
# The hold margin sits above the 40 ps base uncertainty so that most fixed
# paths also hold the 60 ps of the flight revision without new cells.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_tns -max
report_wns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/cts/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/cts/hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
    > $build_dir/cts/paths.txt
report_clock_skew -setup > $build_dir/cts/skew.txt
report_clock_skew -hold >> $build_dir/cts/skew.txt

write_stage cts

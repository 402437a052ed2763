# ==============================================================================
# groute.tcl  Trial global route of the repaired placement
# ==============================================================================

source flow/setup.tcl
open_stage repair

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
# Lower layers are derated for pin access, as on other sky130 blocks with
# SRAM columns.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The clocks have no tree yet. Their nets, the only ones with hundreds of
# sinks, are left out of the trial.
global_route -allow_congestion -verbose -skip_large_fanout_nets 250 \
    -congestion_report_file $build_dir/groute/congestion.rpt

estimate_parasitics -global_routing
report_tns -max
report_wns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

write_stage groute

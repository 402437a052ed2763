# ==============================================================================
# droute.tcl  Detailed route on met1 to met4
# ==============================================================================

source flow/setup.tcl
open_stage groute

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The iteration cap bounds a run that does not converge, so that its
# violations are written out rather than lost with the session.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
# The layers come from set_routing_layers in open_stage.
detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $build_dir/droute/drc.rpt \
    -output_maze $build_dir/droute/maze.log \
    -verbose 1

write_stage droute

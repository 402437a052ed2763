# ==============================================================================
# droute.tcl  Detailed route on met1 to met4
# ==============================================================================

source flow/setup.tcl
open_stage groute

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The iteration cap bounds a run that does not converge, so that its
# violations are written out rather than lost with the session. In run r13
# the count fell from 45,642 to 130 in the first 12 iterations (90 minutes
# at 8 threads); the next 13 iterations took 4 hours and ended at 116, with
# single iterations of 25 to 45 minutes on a few stubborn regions. The cap
# is therefore 12 iterations; the remaining markers are read from the report
# and fixed at their cause.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 12}]
# The layers come from set_routing_layers in open_stage.
detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $build_dir/droute/drc.rpt \
    -drc_report_iter_step 4 \
    -output_maze $build_dir/droute/maze.log \
    -verbose 1

write_stage droute

# ==============================================================================
# extract.tcl  Routed parasitics for a post-route repair pass
# ==============================================================================

source flow/setup.tcl

# Input stage and output folder of the pass
set input_stage [expr {[info exists ::env(POST_INPUT)] ? $::env(POST_INPUT) : "droute"}]
set post_stage  [expr {[info exists ::env(POST_STAGE)] ? $::env(POST_STAGE) : "post"}]
read_db $build_dir/$input_stage/$input_stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/$post_stage
write_spef $build_dir/$post_stage/routed.spef

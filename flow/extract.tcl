# ==============================================================================
# extract.tcl  Routed parasitics for the post-route repair
# ==============================================================================

source flow/setup.tcl
read_db $build_dir/droute/droute.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/post
write_spef $build_dir/post/routed.spef

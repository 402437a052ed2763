# ==============================================================================
# extract_corner.tcl  Routed parasitics with the kit's corner rules
# ==============================================================================

source flow/setup.tcl

# Input stage, output folder and rules of the extraction
set input_stage $::env(POST_INPUT)
set post_stage  $::env(POST_STAGE)
set rules       $::env(EXTRACT_RULES)
read_db $build_dir/$input_stage/$input_stage.odb

# The kit's rules with the cut resistances of its documentation, which its
# technology LEF leaves out, as the sign-off extracts. The max rules serve
# the slow corner and are written where the repair reads both corners, and
# the min rules serve the fast corner.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
file mkdir $build_dir/$post_stage
write_spef $build_dir/$post_stage/[expr {$rules eq "max" ? "routed.spef" : "routed_$rules.spef"}]

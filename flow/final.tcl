# ==============================================================================
# final.tcl  Fill, extraction and hand-off views
# ==============================================================================

source flow/setup.tcl
open_stage post3

# ------------------------------------------------------------------------------
# Diode names
# ------------------------------------------------------------------------------
# The antenna repair names a new diode by the count of diodes in the design.
# The third pass can remove diodes, and the gap in the numbers then makes the
# next repair, in the flight ECO, reuse a name that exists and stop with a
# segmentation fault (r27). The highest-numbered diodes take the missing
# numbers here, in a session of their own, because the router keeps the
# names that it first read and a rename within a routed session stops it
# (DRT-0297).
set block   [ord::get_db_block]
set numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { dict set numbers $number $inst }
}
set highest [lsort -integer -decreasing [dict keys $numbers]]
set renamed 0
for {set number 1} {$number <= [dict size $numbers]} {incr number} {
    if {[dict exists $numbers $number]} continue
    set top [lindex $highest $renamed]
    [dict get $numbers $top] rename ANTENNA_$number
    incr renamed
}
puts "final: [dict size $numbers] diodes, $renamed renamed to close the gaps in their numbers"

# ------------------------------------------------------------------------------
# Tie nets and SRAM pin patches
# ------------------------------------------------------------------------------
source flow/pin_patches.tcl
puts "final: [relay_tie_routes final] tie nets relaid at the sample banks' west pins"
file mkdir $build_dir/final
patch_macro_pins $build_dir/final/pin_markers.rpt final

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage final
write_def $build_dir/final/final.def
write_verilog $build_dir/final/final.v
write_verilog -include_pwr_gnd $build_dir/final/final_pg.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/final.spef
read_spef $build_dir/final/final.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_design_area
report_tns -max
report_wns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/final/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/final/hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
    > $build_dir/final/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/final/rules.txt

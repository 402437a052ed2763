# ==============================================================================
# groute.tcl  Global route and its reports
# ==============================================================================

source flow/setup.tcl
open_stage cts

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Antenna diodes must stand beside the pins that they protect, and some of
# those pins face the blocked gaps and read channels. The blockages there have
# done their work in global placement, so they turn soft for the legalizer,
# and the keep-out areas still send every other stray cell to the spine.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} { $blockage setSoft }
}

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
# Lower layers are derated for pin access, as on other sky130 blocks with
# SRAM columns.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The run goes on with overflow, so that the detailed router and the reports
# show where it lies.
global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $build_dir/groute/congestion.rpt

# ------------------------------------------------------------------------------
# Read nets
# ------------------------------------------------------------------------------
# A read net that runs straight from a macro output to its capture flop is at
# most about 105 um long (run r25), but its global route leaves the macro's
# edge gcell by a detour and came to 60 to 90 fF against the SRAM view's
# 27.56 fF. In r25 repair buffered such nets, the repeaters found room only
# 60 to 150 um along the full read channel, and two dout1 pins of spectrum
# bank 1 drove 38.6 and 35.8 fF in the sign-off. These nets are kept from
# the repair below. Their antenna diodes come after it.
set read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![capture_flop $inst]} continue
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            $net setDoNotTouch 1
            lappend read_nets $net
        }
    }
}
puts "groute: [llength $read_nets] read nets kept from repair"

# ------------------------------------------------------------------------------
# Repair on route parasitics
# ------------------------------------------------------------------------------
# Slew, load and setup are repaired on the global routes, and the nets that
# the repair touched are routed again incrementally. Hold waits for the
# extracted parasitics after detailed routing.
estimate_parasitics -global_routing
report_tns -max
report_wns -max
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
foreach net $read_nets { $net setDoNotTouch 0 }
clear_blockages
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The rules on the SRAM inputs come from the antenna gate areas that the view
# copies add, since the kit's LEFs give none. The margin leaves room for the
# detours of the detailed route.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_antennas -report_file $build_dir/groute/antennas.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_tns -max
report_wns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/groute/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/groute/hold_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
    > $build_dir/groute/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/groute/rules.txt

write_stage groute

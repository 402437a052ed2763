# ==============================================================================
# place.tcl  Global placement, scan stitching and legalization
# ==============================================================================

source flow/setup.tcl
open_stage pdn

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The target density is the 55% that no region should pass, to leave room for
# repair, the clock tree and the timing ECO. Where the cells need more, the
# placer raises the target and says so (GPL-0302).
#
# The routability mode inflates cells where the placer's own route estimate
# overflows. Without it, the RTL of commit cc10aed placed the output unit's
# storage against the east edge between the soft banks, and a global route of
# that placement overflowed on 2,536 edges there (run r12).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55 -timing_driven -routability_driven

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/scan_stitch.tcl

# The global placement is kept apart, so that legalization can be judged and
# run again without it.
write_db $build_dir/place/global.odb

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
clear_blockages
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# A register clock pin tied to a constant, as on an unused SRAM port, shows
# among the unclocked pins, so that list is printed but does not stop the run.
check_setup -verbose -no_clock
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints unconstrained"
}

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_tns -max
report_wns -max

write_stage place

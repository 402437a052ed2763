# ==============================================================================
# capoeira_cr.shift.sdc  Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds both test controls high, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift, and with
# test_mode high each pin would otherwise reach every flop directly.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

source constraints/capoeira_cr.common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# West and east edges on clk_core
set core_inputs  [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_last
                             dec_in_valid dec_in_i[*] dec_in_q[*] dec_in_last dec_out_ready}]
set core_outputs [get_ports {smp_ready dec_in_ready dec_out_valid dec_out_i[*] dec_out_q[*]
                             dec_out_count[*] dec_out_last dec_out_iteration[*] dec_out_final
                             dec_out_freq[*] dec_out_phase[*]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# North edge on clk_reg
set north_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$reg_clock -max 10.0 $north_inputs
set_input_delay  {*}$reg_clock -min 0.0  $north_inputs
set_output_delay {*}$reg_clock -max 10.0 $north_outputs
set_output_delay {*}$reg_clock -min 0.0  $north_outputs

# South edge, scan chains 0 to 14 on clk_core and chain 15 on clk_reg
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $core_scan_outputs
set_input_delay  {*}$reg_clock  -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_clock  -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock  -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock  -min 0.0  [get_ports {scan_out[15]}]

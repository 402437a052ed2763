# ==============================================================================
# capoeira_cr.func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 12.658 [get_ports clk_core]
create_clock -name clk_reg  -period 50.000 [get_ports clk_reg]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds both test controls low, so the scan multiplexers pass
# functional data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/capoeira_cr.common.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# West edge, samples
set west_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_last}]
set_input_delay  {*}$core_clock -max 4.4 $west_inputs
set_input_delay  {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 4.4 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# East edge, decoder
set east_inputs  [get_ports {dec_in_valid dec_in_i[*] dec_in_q[*] dec_in_last dec_out_ready}]
set east_outputs [get_ports {dec_in_ready dec_out_valid dec_out_i[*] dec_out_q[*] dec_out_count[*]
                             dec_out_last dec_out_iteration[*] dec_out_final dec_out_freq[*]
                             dec_out_phase[*]}]
set_input_delay  {*}$core_clock -max 6.3 $east_inputs
set_input_delay  {*}$core_clock -min 0.0 $east_inputs
set_output_delay {*}$core_clock -max 6.3 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# North edge, register port
set north_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$reg_clock -max 20.0 $north_inputs
set_input_delay  {*}$reg_clock -min 0.0  $north_inputs
set_output_delay {*}$reg_clock -max 20.0 $north_outputs
set_output_delay {*}$reg_clock -min 0.0  $north_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Both resets assert asynchronously and reach only their two-flop release
# synchronizers in this mode, so the pin paths are bounded to 10 ns and have no
# hold requirement.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# With scan_en low the chains carry no functional data, so the scan ports get
# no budget on a clock here. Their paths are bounded like asynchronous ones,
# and shift mode times them against the clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

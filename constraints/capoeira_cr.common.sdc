# ==============================================================================
# capoeira_cr.common.sdc  Environment shared by every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {dec_in_ready dec_out_*}]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
set_max_transition 1.2 [current_design]

# Clock nets are built to the flight revision's 0.9 ns already, because the
# flight ECO may not touch the tree.
set_max_transition 0.9 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only and get twice the derate of the
# characterized cells on their own delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on held fields that a synchronized handshake qualifies, so
# each path is bounded to 10 ns instead of being timed edge to edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Hold is not checked between the two clocks, because the receiving
# synchronizer or handshake tolerates any arrival time.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

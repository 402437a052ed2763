// ============================================================================
// idle_power.vlt  Tracing limited to the design under test
// ============================================================================
`verilator_config

// The testbench's real-valued variables would stop the activity reader, so
// its own level is left out of the dump and only the design below is traced.
tracing_off -scope "capoeira_cr_tb" -levels 1
tracing_off -scope "capoeira_cr_tb.u_power_window"

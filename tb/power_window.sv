// ============================================================================
// power_window.sv  Activity dump over one window of a run
// ============================================================================
// The run ends at the close of the window, because $dumpoff is ignored by
// the simulator and the file must hold the window alone.
module power_window;

    timeunit 1ns;
    timeprecision 1ps;

    real   start_ns;
    real   end_ns;
    string dump_file;

    initial begin
        if ($value$plusargs("window_start_ns=%f", start_ns)
            && $value$plusargs("window_end_ns=%f", end_ns)
            && $value$plusargs("window_vcd=%s", dump_file)) begin
            #(start_ns);
            $dumpfile(dump_file);
            $dumpvars;
            #(end_ns - start_ns);
            $display("WINDOW %0.1f ns to %0.1f ns in %s", start_ns, end_ns, dump_file);
            $finish;
        end
    end

endmodule

bind capoeira_cr_tb power_window u_power_window ();

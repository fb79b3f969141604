// Testbench wrapper that records a run's switching activity as SAIF
`timescale 1ns/1ps

module power_activity;

    sukkur_bde_tb bench ();

    // The SAIF's duration and low times count from time 0 even when recording starts later, and
    // saif_pins.py takes the start off both afterwards.
    initial begin
        string file;
        real from_ns;
        if (!$value$plusargs("saif=%s", file)) file = "activity.saif";
        if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 0.0;
        #(from_ns);
        $dumpfile(file);
        $dumpvars(0, bench.dut);
    end

endmodule

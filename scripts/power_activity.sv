// Testbench wrapper that records a run's switching activity as SAIF
`timescale 1ns/1ps

module power_activity;

    sukkur_bde_tb bench ();

    // Cycles count from the bench's first stimulus cycle, which is vector cycle 0 in the vector
    // runs. Recording starts at the falling edge on which that cycle's west word is driven.
    int first = -1;

    initial begin
        wait (bench.stimulus != 0);
        first = bench.cycle;
        wait (bench.stimulus == 0);
        $display("POWER RUN %0d cycles", bench.cycle - first);
    end

    // $dumpoff has no effect on a SAIF in this simulator, so a recording runs to the end of the
    // simulation once it has started. A window's activity is therefore the difference of two
    // recordings that start at its ends, which saif_pins.py takes.
    initial begin
        string file;
        int record_cycle;
        if (!$value$plusargs("saif=%s", file)) file = "activity.saif";
        if (!$value$plusargs("record_cycle=%d", record_cycle)) record_cycle = 0;
        wait (first >= 0);
        repeat (record_cycle) @(negedge bench.clk);
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        $timeformat(-12, 0, " ps", 0);
        $display("POWER RECORD cycle %0d at %0t", record_cycle, $realtime);
    end

endmodule

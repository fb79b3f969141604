// Scan shift through every chain of the stitched netlist, for Verilator
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.vh"

    localparam integer EXTRA_BITS = 400;
    localparam integer SHIFT_HALF_NS = 25;

    // Both clocks at the shift period, hclk at an offset of its own
    reg clk = 1'b0;
    reg hclk = 1'b0;

    initial forever #(SHIFT_HALF_NS) clk = ~clk;

    initial begin
        #12;
        forever #(SHIFT_HALF_NS) hclk = ~hclk;
    end

    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        east_valid;
    wire [2:0]  east_carrier;
    wire [11:0] east_i;
    wire [11:0] east_q;
    wire        east_slot;
    wire        east_rec_valid;
    wire [63:0] east_rec_data;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire        mbist_done;
    wire        mbist_fail;

    // Shift mode: test_mode and scan_en high, resets released, functional inputs quiet
    sukkur_bde dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .hclk           (hclk),
        .hresetn        (1'b1),
        .west_valid     (1'b0),
        .west_carrier   (3'd0),
        .west_i         (12'd0),
        .west_q         (12'd0),
        .west_slot      (1'b0),
        .east_valid     (east_valid),
        .east_carrier   (east_carrier),
        .east_i         (east_i),
        .east_q         (east_q),
        .east_slot      (east_slot),
        .east_rec_valid (east_rec_valid),
        .east_rec_data  (east_rec_data),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'd0),
        .ahb_htrans     (2'b00),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'd0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_start    (1'b0),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    // Longest chain
    function automatic integer longest();
        integer k;
        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
        end
    endfunction

    localparam integer BITS = longest() + EXTRA_BITS;

    reg pattern [0:CHAINS-1][0:BITS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    integer edges [0:1];

    // Pattern of each chain from its own LFSR, kept for the comparison
    initial begin : patterns
        integer k;
        integer n;
        reg [15:0] lfsr;
        for (k = 0; k < CHAINS; k = k + 1) begin
            lfsr = 16'hACE1 ^ (16'h1F35 * (k + 1));
            for (n = 0; n < BITS; n = n + 1) begin
                pattern[k][n] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
            compared[k] = 0;
            mismatches[k] = 0;
            first_mismatch[k] = -1;
            scan_in[k] = pattern[k][0];
        end
        edges[0] = 0;
        edges[1] = 0;
    end

    // After rising edge j, scan_out[k] shows the bit shifted in at edge j - length + 1.
    // It is read at the falling edge, where the next input bit is also set.
    task automatic step(input integer domain);
        integer k;
        integer j;
        integer bit_index;
        reg expected;
        j = edges[domain] - 1;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (CHAIN_ON_HCLK[k] == domain[0] && CHAIN_LENGTH[k] > 0) begin
                bit_index = j - CHAIN_LENGTH[k] + 1;
                if (bit_index >= 0 && j < BITS) begin
                    expected = pattern[k][bit_index] ^ CHAIN_INVERTED[k];
                    compared[k] = compared[k] + 1;
                    if (scan_out[k] !== expected) begin
                        mismatches[k] = mismatches[k] + 1;
                        if (first_mismatch[k] < 0) first_mismatch[k] = bit_index;
                    end
                end
                if (edges[domain] < BITS) scan_in[k] = pattern[k][edges[domain]];
            end
        end
    endtask

    always @(posedge clk) edges[0] <= edges[0] + 1;
    always @(posedge hclk) edges[1] <= edges[1] + 1;
    always @(negedge clk) step(0);
    always @(negedge hclk) step(1);

    initial begin : verdict
        integer k;
        integer failed;
        #(2 * SHIFT_HALF_NS * (BITS + 4) + 50);
        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (CHAIN_LENGTH[k] == 0 || compared[k] < EXTRA_BITS || mismatches[k] != 0) failed = failed + 1;
            $display("chain %0d on %0s: length %0d, %0d bits compared, %0d wrong%s", k,
                     CHAIN_ON_HCLK[k] ? "hclk" : "clk", CHAIN_LENGTH[k], compared[k], mismatches[k],
                     first_mismatch[k] >= 0 ? $sformatf(" (first: bit %0d)", first_mismatch[k]) : "");
        end
        if (failed == 0) $display("SCAN SHIFT PASSED: %0d chains shifted at 20 MHz", CHAINS);
        else $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule

// Four-state reset check of sukkur_bde, for Icarus
`timescale 1ns/1ps

module reset_check_tb;

    reg clk = 1'b0;
    reg hclk = 1'b0;

    always #4.3475 clk = ~clk;

    initial begin
        #7.3;
        forever #10.0 hclk = ~hclk;
    end

    // Inputs held at defined values, resets inactive until the first assertion
    reg         rst_n = 1'b1;
    reg         hresetn = 1'b1;
    reg         west_valid = 1'b0;
    reg  [2:0]  west_carrier = 3'd0;
    reg  [11:0] west_i = 12'd0;
    reg  [11:0] west_q = 12'd0;
    reg         west_slot = 1'b0;
    reg         ahb_hsel = 1'b0;
    reg  [11:0] ahb_haddr = 12'd0;
    reg  [1:0]  ahb_htrans = 2'b00;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize = 3'd2;
    reg  [2:0]  ahb_hburst = 3'd0;
    reg  [3:0]  ahb_hprot = 4'b0011;
    reg  [31:0] ahb_hwdata = 32'd0;
    reg         ahb_hready = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    reg         mbist_start = 1'b0;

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
    wire [7:0]  scan_out;
    wire        mbist_done;
    wire        mbist_fail;

    sukkur_bde dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .west_valid     (west_valid),
        .west_carrier   (west_carrier),
        .west_i         (west_i),
        .west_q         (west_q),
        .west_slot      (west_slot),
        .east_valid     (east_valid),
        .east_carrier   (east_carrier),
        .east_i         (east_i),
        .east_q         (east_q),
        .east_slot      (east_slot),
        .east_rec_valid (east_rec_valid),
        .east_rec_data  (east_rec_data),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hburst     (ahb_hburst),
        .ahb_hprot      (ahb_hprot),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_start    (mbist_start),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    integer failures = 0;
    integer checks = 0;
    reg [8*16-1:0] phase = "power-up";
    reg clk_checking = 1'b0;
    reg hclk_checking = 1'b0;

    task report;
        input [8*40-1:0] what;
        input [63:0] value;
        begin
            failures = failures + 1;
            if (failures <= 20) begin
                $display("FAIL  %0s at %0t (%0s): %0h", what, $realtime, phase, value);
            end
        end
    endtask

    // clk outputs
    always @(negedge clk) begin
        if (clk_checking) begin
            checks = checks + 1;
            if (^east_valid === 1'bx) report("east_valid unknown", east_valid);
            if (^east_rec_valid === 1'bx) report("east_rec_valid unknown", east_rec_valid);
            if (^mbist_done === 1'bx) report("mbist_done unknown", mbist_done);
            if (^mbist_fail === 1'bx) report("mbist_fail unknown", mbist_fail);
            if (east_valid !== 1'b1 && {east_carrier, east_i, east_q, east_slot} !== 28'd0) begin
                report("east sample not zero without east_valid", {east_carrier, east_i, east_q, east_slot});
            end
            if (east_rec_valid !== 1'b1 && east_rec_data !== 64'd0) begin
                report("east_rec_data not zero without east_rec_valid", east_rec_data);
            end
        end
    end

    // hclk outputs
    always @(negedge hclk) begin
        if (hclk_checking) begin
            checks = checks + 1;
            if (^ahb_hreadyout === 1'bx) report("ahb_hreadyout unknown", ahb_hreadyout);
            if (^ahb_hresp === 1'bx) report("ahb_hresp unknown", ahb_hresp);
            if (ahb_hrdata !== 32'd0) report("ahb_hrdata not zero after hresetn", ahb_hrdata);
        end
    end

    // Both resets fall just after time 0, ahead of the first clock edge, and rise apart
    initial begin
        $timeformat(-9, 1, " ns", 1);
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        phase = "in reset";
        repeat (4) @(negedge clk);
        clk_checking = 1'b1;
        hclk_checking = 1'b1;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        clk_checking = 1'b0;
        hclk_checking = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;

        // Outputs may settle within the synchronizers' two edges and the handshake's few cycles
        phase = "after release";
        repeat (48) @(negedge clk);
        clk_checking = 1'b1;
        hclk_checking = 1'b1;
        repeat (200) @(negedge clk);
        clk_checking = 1'b0;
        hclk_checking = 1'b0;

        if (failures == 0 && checks > 0) begin
            $display("RESET CHECK PASSED: %0d output samples in reset and after release, none unknown", checks);
            $finish;
        end
        $display("RESET CHECK FAILED: %0d faults in %0d output samples", failures, checks);
        $fatal(1);
    end

endmodule

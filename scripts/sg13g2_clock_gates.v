// Clock gate cells for Verilator, which read_liberty leaves out

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule

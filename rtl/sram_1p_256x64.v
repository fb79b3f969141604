// Wrapper of the 256x64 single-port macro with its BIST port
module sram_1p_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [63:0] din,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din
);

    // BIST clock on the functional clock net, so a BIST_EN change makes no edge
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Enable rules of the macro
    reg previous_bist_en;
    reg previous_men;
    reg previous_bist_men;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_bist_en <= 1'b0;
            previous_men <= 1'b0;
            previous_bist_men <= 1'b0;
        end else begin
            previous_bist_en <= bist_en;
            previous_men <= men;
            previous_bist_men <= bist_men;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            // MEN only with an access
            assert (!men || wen || ren);

            // No functional enable in BIST
            assert (!(men && bist_en));

            // No access next to a BIST_EN change
            if (bist_en != previous_bist_en) begin
                assert (!men && !bist_men && !previous_men && !previous_bist_men);
            end
        end
    end

endmodule

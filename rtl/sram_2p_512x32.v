// Wrapper of the 512x32 two-port macro with its BIST ports
module sram_2p_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        men_allowed,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_dout,

    input  wire        b_men,
    input  wire        b_ren,
    input  wire [8:0]  b_addr,
    output wire [31:0] b_dout,

    input  wire        a_bist_en,
    input  wire        a_bist_men,
    input  wire        a_bist_wen,
    input  wire        a_bist_ren,
    input  wire [8:0]  a_bist_addr,
    input  wire [31:0] a_bist_din,
    input  wire [31:0] a_bist_bm,
    input  wire        b_bist_en,
    input  wire        b_bist_men,
    input  wire        b_bist_wen,
    input  wire        b_bist_ren,
    input  wire [8:0]  b_bist_addr,
    input  wire [31:0] b_bist_din,
    input  wire [31:0] b_bist_bm
);

    // BIST clocks on the functional clock net, so a BIST_EN change makes no edge
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

    // Enable rules of the macro
    reg previous_allowed;
    reg previous_a_bist_en;
    reg previous_b_bist_en;
    reg previous_a_enable;
    reg previous_b_enable;

    wire a_enable = a_men || a_bist_men;
    wire b_enable = b_men || b_bist_men;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_allowed <= 1'b0;
            previous_a_bist_en <= 1'b0;
            previous_b_bist_en <= 1'b0;
            previous_a_enable <= 1'b0;
            previous_b_enable <= 1'b0;
        end else begin
            previous_allowed <= men_allowed;
            previous_a_bist_en <= a_bist_en;
            previous_b_bist_en <= b_bist_en;
            previous_a_enable <= a_enable;
            previous_b_enable <= b_enable;
        end
    end

    // A closed ring registers its enables low, so MEN may follow only a cycle with the ring open
    always @(posedge clk) begin
        if (rst_n) begin
            assert (previous_allowed || (!a_men && !b_men))
                else $error("%m: MEN high on a disabled ring");
            if (a_bist_en != previous_a_bist_en) begin
                assert (!a_enable && !previous_a_enable)
                    else $error("%m: port A access next to a BIST_EN change");
            end
            if (b_bist_en != previous_b_bist_en) begin
                assert (!b_enable && !previous_b_enable)
                    else $error("%m: port B access next to a BIST_EN change");
            end
        end
    end

endmodule

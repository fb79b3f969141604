// East sample port: merges the north and south replay chains into the port registers
module delay_rd #(
    parameter EAST_STAGES = 0
) (
    input  wire        clk_east,
    input  wire        rst_n,
    input  wire        east_zero,

    // North chain (rings 0 to 3)
    input  wire        cn_valid,
    input  wire [2:0]  cn_carrier,
    input  wire [11:0] cn_i,
    input  wire [11:0] cn_q,
    input  wire        cn_slot,

    // South chain (rings 4 to 7)
    input  wire        cs_valid,
    input  wire [2:0]  cs_carrier,
    input  wire [11:0] cs_i,
    input  wire [11:0] cs_q,
    input  wire        cs_slot,

    // East sample port
    output reg         east_valid,
    output reg  [2:0]  east_carrier,
    output reg  [11:0] east_i,
    output reg  [11:0] east_q,
    output reg         east_slot
);

    // Merge, the two chains never carry a word in the same cycle
    wire        merged_valid = cn_valid || cs_valid;
    wire [27:0] merged_word = cn_valid ? {cn_carrier, cn_i, cn_q, cn_slot}
                            : cs_valid ? {cs_carrier, cs_i, cs_q, cs_slot}
                            : 28'd0;

    // Optional pipeline stages ahead of the port registers
    wire [28:0] stage [0:EAST_STAGES];

    assign stage[0] = {merged_valid, merged_word};

    genvar k;
    generate
        for (k = 1; k <= EAST_STAGES; k = k + 1) begin : pipeline
            reg        valid;
            reg [27:0] word;
            always @(posedge clk_east or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else if (stage[k-1][28] || valid) begin
                    valid <= stage[k-1][28];
                end
            end
            always @(posedge clk_east) begin
                if (stage[k-1][28]) begin
                    word <= stage[k-1][27:0];
                end
            end
            assign stage[k] = {valid, word};
        end
    endgenerate

    wire        staged_valid = stage[EAST_STAGES][28];
    wire [27:0] staged_word = stage[EAST_STAGES][27:0];

    // Port registers, zero when no sample is shown
    always @(posedge clk_east or negedge rst_n) begin
        if (!rst_n) begin
            east_valid <= 1'b0;
            east_carrier <= 3'd0;
            east_i <= 12'd0;
            east_q <= 12'd0;
            east_slot <= 1'b0;
        end else if (east_zero) begin
            east_valid <= 1'b0;
            east_carrier <= 3'd0;
            east_i <= 12'd0;
            east_q <= 12'd0;
            east_slot <= 1'b0;
        end else if (staged_valid || east_valid) begin
            east_valid <= staged_valid;
            {east_carrier, east_i, east_q, east_slot} <= staged_valid ? staged_word : 28'd0;
        end
    end

    always @(posedge clk_east) begin
        if (rst_n) begin
            assert (!(cn_valid && cs_valid))
                else $error("%m: north and south chains collide");
        end
    end

endmodule

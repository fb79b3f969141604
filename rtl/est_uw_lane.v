// One unique-word correlator lane: real and imaginary sums over 32 symbols, and score
//
// Each symbol comes as a = I + Q and b = I - Q. With the UW symbol's signs the real term
// is +-a or +-b and the imaginary term the other one, so every tree input is a select
// and a one's complement. Inverting the sign bit as well makes every input an unsigned
// offset value, and the trees add no sign extensions. The offsets and the complement
// count come back as one bias per tree, which is the same for every lane.
module est_uw_lane #(
    parameter LANE = 0,
    // Low position bits that equal the lane's own for every search cycle
    parameter FIXED_BITS = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire         in_live,
    input  wire [4:0]   in_position,
    input  wire [191:0] in_symbols,
    input  wire [31:0]  same,
    input  wire [31:0]  negate_re,
    input  wire [31:0]  negate_im,
    input  wire [5:0]   bias_re,
    input  wire [5:0]   bias_im,

    output reg          out_valid,
    output reg          out_live,
    output wire [4:0]   out_position,
    output reg  [6:0]   out_score,
    output reg  [7:0]   out_re,
    output reg  [7:0]   out_im
);

    // tree inputs, offset by 4
    wire [95:0] term_re;
    wire [95:0] term_im;

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : taps
            wire [2:0] a = in_symbols[6*m +: 3];
            wire [2:0] b = in_symbols[6*m+3 +: 3];
            assign term_re[3*m +: 3] = (same[m] ? a : b) ^ {~negate_re[m], {2{negate_re[m]}}};
            assign term_im[3*m +: 3] = (same[m] ? b : a) ^ {~negate_im[m], {2{negate_im[m]}}};
        end
    endgenerate

    // first level: four groups of eight
    function [5:0] group_sum;
        input [23:0] terms;
        begin
            group_sum = {3'd0, terms[2:0]} + {3'd0, terms[5:3]}
                      + {3'd0, terms[8:6]} + {3'd0, terms[11:9]}
                      + {3'd0, terms[14:12]} + {3'd0, terms[17:15]}
                      + {3'd0, terms[20:18]} + {3'd0, terms[23:21]};
        end
    endfunction

    reg        valid1;
    reg        live1;
    reg [4:FIXED_BITS] position1;
    reg [23:0] groups_re;
    reg [23:0] groups_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            live1 <= in_live;
            position1 <= in_position[4:FIXED_BITS];
            groups_re <= {group_sum(term_re[95:72]), group_sum(term_re[71:48]),
                          group_sum(term_re[47:24]), group_sum(term_re[23:0])};
            groups_im <= {group_sum(term_im[95:72]), group_sum(term_im[71:48]),
                          group_sum(term_im[47:24]), group_sum(term_im[23:0])};
        end
    end

    // second level and the bias, the complement count less the offsets 32 * 4
    wire [7:0] total_re = {2'd0, groups_re[23:18]} + {2'd0, groups_re[17:12]}
                        + {2'd0, groups_re[11:6]} + {2'd0, groups_re[5:0]}
                        + {2'd0, bias_re} - 8'd128;
    wire [7:0] total_im = {2'd0, groups_im[23:18]} + {2'd0, groups_im[17:12]}
                        + {2'd0, groups_im[11:6]} + {2'd0, groups_im[5:0]}
                        + {2'd0, bias_im} - 8'd128;

    reg        valid2;
    reg        live2;
    reg [4:FIXED_BITS] position2;
    reg [7:0]  re2;
    reg [7:0]  im2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        if (valid1) begin
            live2 <= live1;
            position2 <= position1;
            re2 <= total_re;
            im2 <= total_im;
        end
    end

    // score = max + min / 2
    wire [6:0] abs_re = re2[7] ? (7'd0 - re2[6:0]) : re2[6:0];
    wire [6:0] abs_im = im2[7] ? (7'd0 - im2[6:0]) : im2[6:0];
    wire [6:0] high = (abs_re > abs_im) ? abs_re : abs_im;
    wire [6:0] low = (abs_re > abs_im) ? abs_im : abs_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid2;
    end

    reg [4:FIXED_BITS] position3;

    always @(posedge clk) begin
        if (valid2) begin
            out_live <= live2;
            position3 <= position2;
            out_score <= high + {1'b0, low[6:1]};
            out_re <= re2;
            out_im <= im2;
        end
    end

    localparam [4:0] OWN_BITS = LANE % (1 << FIXED_BITS);

    assign out_position = (position3 << FIXED_BITS) | OWN_BITS;

endmodule

// Angle of a symbol and of its fourth power
//
// The symbol, less its lowest bit, is folded into the first octant, and seven CORDIC
// steps (i = 1..7) find its angle there. Only the step directions are kept, and the
// octant angle is their signed sum of step angles. Folding changes the fourth power only
// in sign, so that is plus or minus the octant angle, and the symbol's own angle comes
// back from the octant. Both are in units of 2 pi / 4096, six cycles after the input,
// without the low bits that every user rounds away.
module est_angle #(
    parameter TAG_BITS = 1,
    parameter DIRECTION = 1
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                in_valid,
    input  wire [11:0]         in_i,
    input  wire [11:0]         in_q,
    input  wire [TAG_BITS-1:0] in_tag,

    output reg                 out_valid,
    output reg  [11:3]         out_angle,
    output wire [11:1]         out_direction,
    output reg  [TAG_BITS-1:0] out_tag
);

    // step angles atan(2^-i), units of 2 pi / 16384
    localparam [12:0] STEP1 = 13'd1209;
    localparam [12:0] STEP2 = 13'd639;
    localparam [12:0] STEP3 = 13'd324;
    localparam [12:0] STEP4 = 13'd163;
    localparam [12:0] STEP5 = 13'd81;
    localparam [12:0] STEP6 = 13'd41;
    localparam [12:0] STEP7 = 13'd20;

    // fold
    wire [11:0] abs_i = in_i[11] ? (~in_i + 12'd1) : in_i;
    wire [11:0] abs_q = in_q[11] ? (~in_q + 12'd1) : in_q;
    wire        swap = abs_q > abs_i;
    wire [11:0] fold_high = swap ? abs_q : abs_i;
    wire [11:0] fold_low = swap ? abs_i : abs_q;

    reg                valid0;
    reg [10:0]         x0;
    reg [10:0]         y0;
    reg [2:0]          fold0;
    reg [TAG_BITS-1:0] tag0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid0 <= 1'b0;
        else
            valid0 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            x0 <= fold_high[11:1];
            y0 <= fold_low[11:1];
            fold0 <= {swap, in_q[11], in_i[11]};
            tag0 <= in_tag;
        end
    end

    // steps 1 and 2. The folded y is never negative, so step 1 always turns clockwise and
    // only the directions of steps 2 to 7 are kept (dirsN[i - 1] for step i).
    wire signed [11:0] x1a = {1'b0, x0} + {2'b00, y0[10:1]};
    wire signed [11:0] y1a = {1'b0, y0} - {2'b00, x0[10:1]};
    wire               dir2 = ~y1a[11];
    wire signed [11:0] x1b = dir2 ? x1a + (y1a >>> 2) : x1a - (y1a >>> 2);
    wire signed [11:0] y1b = dir2 ? y1a - (x1a >>> 2) : y1a + (x1a >>> 2);

    reg                valid1;
    reg signed [11:0]  x1;
    reg signed [11:0]  y1;
    reg [1:1]          dirs1;
    reg [2:0]          fold1;
    reg [TAG_BITS-1:0] tag1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;
    end

    always @(posedge clk) begin
        if (valid0) begin
            x1 <= x1b;
            y1 <= y1b;
            dirs1 <= dir2;
            fold1 <= fold0;
            tag1 <= tag0;
        end
    end

    // steps 3 and 4
    wire               dir3 = ~y1[11];
    wire signed [11:0] x2a = dir3 ? x1 + (y1 >>> 3) : x1 - (y1 >>> 3);
    wire signed [11:0] y2a = dir3 ? y1 - (x1 >>> 3) : y1 + (x1 >>> 3);
    wire               dir4 = ~y2a[11];
    wire signed [11:0] x2b = dir4 ? x2a + (y2a >>> 4) : x2a - (y2a >>> 4);
    wire signed [11:0] y2b = dir4 ? y2a - (x2a >>> 4) : y2a + (x2a >>> 4);

    reg                valid2;
    reg signed [11:0]  x2;
    reg signed [11:0]  y2;
    reg [3:1]          dirs2;
    reg [2:0]          fold2;
    reg [TAG_BITS-1:0] tag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        if (valid1) begin
            x2 <= x2b;
            y2 <= y2b;
            dirs2 <= {dir4, dir3, dirs1};
            fold2 <= fold1;
            tag2 <= tag1;
        end
    end

    // steps 5 and 6, then the direction of step 7 is the sign left over
    wire               dir5 = ~y2[11];
    wire signed [11:0] x3a = dir5 ? x2 + (y2 >>> 5) : x2 - (y2 >>> 5);
    wire signed [11:0] y3a = dir5 ? y2 - (x2 >>> 5) : y2 + (x2 >>> 5);
    wire               dir6 = ~y3a[11];
    wire signed [11:0] y3b = dir6 ? y3a - (x3a >>> 6) : y3a + (x3a >>> 6);
    wire               dir7 = ~y3b[11];

    reg                valid3;
    reg [6:1]          dirs3;
    reg [2:0]          fold3;
    reg [TAG_BITS-1:0] tag3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid3 <= 1'b0;
        else
            valid3 <= valid2;
    end

    always @(posedge clk) begin
        if (valid2) begin
            dirs3 <= {dir7, dir6, dir5, dirs2};
            fold3 <= fold2;
            tag3 <= tag2;
        end
    end

    // octant angle: each step angle with the sign of its direction
    function [12:0] signed_step;
        input        direction;
        input [12:0] step;
        begin
            signed_step = direction ? step : (13'd0 - step);
        end
    endfunction

    wire [12:0] octant = STEP1 + signed_step(dirs3[1], STEP2)
                       + signed_step(dirs3[2], STEP3) + signed_step(dirs3[3], STEP4)
                       + signed_step(dirs3[4], STEP5) + signed_step(dirs3[5], STEP6)
                       + signed_step(dirs3[6], STEP7);

    // Only the bits that the outputs read are stored. Five of the seven step angles are odd,
    // so the octant angle is always odd and its bit 0 is never stored.
    localparam OCTANT_HIGH = DIRECTION ? 12 : 11;
    localparam OCTANT_LOW = DIRECTION ? 2 : 3;

    reg                valid4;
    reg [OCTANT_HIGH:OCTANT_LOW] octant4;
    reg [2:0]          fold4;
    reg [TAG_BITS-1:0] tag4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid4 <= 1'b0;
        else
            valid4 <= valid3;
    end

    always @(posedge clk) begin
        if (valid3) begin
            octant4 <= octant[OCTANT_HIGH:OCTANT_LOW];
            fold4 <= fold3;
            tag4 <= tag3;
        end
    end

    // fourth power: plus the octant angle when the fold kept the quadrant's sense. The octant
    // angle is odd, so its negative is its complement above bit 0.
    wire        swapped = fold4[2];
    wire        negative_q = fold4[1];
    wire        negative_i = fold4[0];
    wire        plus = (negative_i == negative_q) != swapped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid4;
    end

    always @(posedge clk) begin
        if (valid4) begin
            out_angle <= plus ? octant4[11:3] : ~octant4[11:3];
            out_tag <= tag4;
        end
    end

    // symbol: a quadrant base plus or minus a quarter of the octant angle
    generate
        if (DIRECTION) begin : symbol
            wire [11:0] quarter = {{2{octant4[12]}}, octant4[11:2]};
            wire [11:0] base = {swapped ? negative_q : negative_i, swapped, 10'd0};
            wire        forward = (negative_i ^ negative_q ^ swapped) == 1'b0;
            wire [11:0] sum = forward ? base + quarter : base - quarter;
            reg  [11:1] direction;

            always @(posedge clk) begin
                if (valid4)
                    direction <= sum[11:1];
            end

            assign out_direction = direction;
        end else begin : no_symbol
            assign out_direction = 11'd0;
        end
    endgenerate

endmodule

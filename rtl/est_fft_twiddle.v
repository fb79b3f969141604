// General twiddle W64^m between the two radix-8 halves of the FFT
//
// At output position q of the third stage the exponent is m = (q mod 8) * rev3(q / 8).
// The twiddle comes from a quarter-wave table scaled by 32, and the product is
// truncated by 5 bits and saturated, three cycles after the input.
module est_fft_twiddle (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       in_valid,
    input  wire [6:0] in_re,
    input  wire [6:0] in_im,
    input  wire [5:0] in_pos,

    output reg        out_valid,
    output reg  [6:0] out_re,
    output reg  [6:0] out_im,
    output reg  [5:0] out_pos
);

    function [5:0] quarter;
        input [4:0] part;
        begin
            case (part)
            5'd0: quarter = 6'd32;
            5'd1: quarter = 6'd32;
            5'd2: quarter = 6'd31;
            5'd3: quarter = 6'd31;
            5'd4: quarter = 6'd30;
            5'd5: quarter = 6'd28;
            5'd6: quarter = 6'd27;
            5'd7: quarter = 6'd25;
            5'd8: quarter = 6'd23;
            5'd9: quarter = 6'd20;
            5'd10: quarter = 6'd18;
            5'd11: quarter = 6'd15;
            5'd12: quarter = 6'd12;
            5'd13: quarter = 6'd9;
            5'd14: quarter = 6'd6;
            5'd15: quarter = 6'd3;
            5'd16: quarter = 6'd0;
            default: quarter = 6'd0;
            endcase
        end
    endfunction

    // exponent and table
    wire [2:0] column = in_pos[2:0];
    wire [2:0] row = {in_pos[3], in_pos[4], in_pos[5]};
    wire [5:0] exponent = column * row;
    wire [1:0] quadrant = exponent[5:4];
    wire [4:0] part = {1'b0, exponent[3:0]};
    wire [6:0] near = {1'b0, quarter(part)};
    wire [6:0] far = {1'b0, quarter(5'd16 - part)};

    reg        valid1;
    reg [6:0]  re1;
    reg [6:0]  im1;
    reg [6:0]  cos1;
    reg [6:0]  sin1;
    reg [5:0]  pos1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            re1 <= in_re;
            im1 <= in_im;
            pos1 <= in_pos;
            case (quadrant)
            2'd0: begin
                cos1 <= near;
                sin1 <= far;
            end
            2'd1: begin
                cos1 <= 7'd0 - far;
                sin1 <= near;
            end
            2'd2: begin
                cos1 <= 7'd0 - near;
                sin1 <= 7'd0 - far;
            end
            default: begin
                cos1 <= far;
                sin1 <= 7'd0 - near;
            end
            endcase
        end
    end

    // products
    reg        valid2;
    reg [12:0] re_cos;
    reg [12:0] im_sin;
    reg [12:0] im_cos;
    reg [12:0] re_sin;
    reg [5:0]  pos2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        if (valid1) begin
            re_cos <= $signed(re1) * $signed(cos1);
            im_sin <= $signed(im1) * $signed(sin1);
            im_cos <= $signed(im1) * $signed(cos1);
            re_sin <= $signed(re1) * $signed(sin1);
            pos2 <= pos1;
        end
    end

    // sums, truncation and saturation
    wire [13:0] sum_re = {re_cos[12], re_cos} + {im_sin[12], im_sin};
    wire [13:0] sum_im = {im_cos[12], im_cos} - {re_sin[12], re_sin};
    wire [8:0]  shifted_re = sum_re[13:5];
    wire [8:0]  shifted_im = sum_im[13:5];

    function [6:0] saturate;
        input [8:0] value;
        begin
            if (value[8] == 1'b0 && value[7:6] != 2'b00)
                saturate = 7'h3f;
            else if (value[8] == 1'b1 && value[7:6] != 2'b11)
                saturate = 7'h40;
            else
                saturate = value[6:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid2;
    end

    always @(posedge clk) begin
        if (valid2) begin
            out_re <= saturate(shifted_re);
            out_im <= saturate(shifted_im);
            out_pos <= pos2;
        end
    end

endmodule

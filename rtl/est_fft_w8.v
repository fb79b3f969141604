// Rotation by W8^n = exp(-j pi n / 4) on the odd half of a radix-8 group
//
// Positions with bit ACTIVE_BIT set are rotated by the power held in the two position
// bits from POWER_BIT. Powers 1 and 3 form the sum and difference of the components
// and scale them by 11/16, power 2 swaps and negates, and everything else passes.
module est_fft_w8 #(
    parameter ACTIVE_BIT = 5,
    parameter POWER_BIT = 3
) (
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

    // sum and difference
    wire [7:0] re = {in_re[6], in_re};
    wire [7:0] im = {in_im[6], in_im};
    wire       active = in_pos[ACTIVE_BIT];
    wire [1:0] power = active ? in_pos[POWER_BIT+1:POWER_BIT] : 2'd0;

    reg        valid1;
    reg        scale1;
    reg [7:0]  re1;
    reg [7:0]  im1;
    reg [5:0]  pos1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            scale1 <= power[0];
            pos1 <= in_pos;
            case (power)
            2'd0: begin
                re1 <= re;
                im1 <= im;
            end
            2'd1: begin
                re1 <= re + im;
                im1 <= im - re;
            end
            2'd2: begin
                re1 <= im;
                im1 <= 8'd0 - re;
            end
            default: begin
                re1 <= im - re;
                im1 <= 8'd0 - re - im;
            end
            endcase
        end
    end

    // 11/16 = 1/2 + 1/8 + 1/16, then saturate
    wire [11:0] wide_re = {{4{re1[7]}}, re1};
    wire [11:0] wide_im = {{4{im1[7]}}, im1};
    wire [11:0] product_re = (wide_re << 3) + (wide_re << 1) + wide_re;
    wire [11:0] product_im = (wide_im << 3) + (wide_im << 1) + wide_im;
    wire [7:0]  next_re = scale1 ? product_re[11:4] : re1;
    wire [7:0]  next_im = scale1 ? product_im[11:4] : im1;

    function [6:0] saturate;
        input [7:0] value;
        begin
            if (value[7] != value[6])
                saturate = value[7] ? 7'h40 : 7'h3f;
            else
                saturate = value[6:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid1;
    end

    always @(posedge clk) begin
        if (valid1) begin
            out_re <= saturate(next_re);
            out_im <= saturate(next_im);
            out_pos <= pos1;
        end
    end

endmodule

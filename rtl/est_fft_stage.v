// Radix-2 single-path delay feedback stage of the FFT, with an optional -j rotation
//
// In the first half of every 2*SPAN group the input is stored and the delay line
// returns the differences of the previous group. In the second half the butterfly
// outputs the halved sum and stores the halved difference. The stage advances only on
// valid inputs, and each output carries its frame position, SPAN behind the input's.
module est_fft_stage #(
    parameter SPAN = 32,
    parameter J_MASK = 0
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

    wire [13:0] head;
    wire [13:0] push;

    // butterfly
    wire       second = (in_pos & SPAN) != 0;
    wire [7:0] sum_re = {head[13], head[13:7]} + {in_re[6], in_re};
    wire [7:0] sum_im = {head[6], head[6:0]} + {in_im[6], in_im};
    wire [7:0] dif_re = {head[13], head[13:7]} - {in_re[6], in_re};
    wire [7:0] dif_im = {head[6], head[6:0]} - {in_im[6], in_im};
    wire [6:0] top_re = second ? sum_re[7:1] : head[13:7];
    wire [6:0] top_im = second ? sum_im[7:1] : head[6:0];
    assign push = second ? {dif_re[7:1], dif_im[7:1]} : {in_re, in_im};

    // delay line
    generate
        if (SPAN == 1) begin : single
            reg [13:0] line;
            always @(posedge clk) begin
                if (in_valid)
                    line <= push;
            end
            assign head = line;
        end else begin : shift
            reg [14*SPAN-1:0] line;
            always @(posedge clk) begin
                if (in_valid)
                    line <= {line[14*SPAN-15:0], push};
            end
            assign head = line[14*SPAN-1:14*SPAN-14];
        end
    endgenerate

    // -j on the selected output positions, saturating -(-64)
    wire [5:0] pos = in_pos - SPAN;
    wire       rotate = (J_MASK != 0) && ((pos & J_MASK) == J_MASK);
    wire [6:0] minus_re = (top_re == 7'h40) ? 7'h3f : (~top_re + 7'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            out_re <= rotate ? top_im : top_re;
            out_im <= rotate ? minus_re : top_im;
            out_pos <= pos;
        end
    end

endmodule

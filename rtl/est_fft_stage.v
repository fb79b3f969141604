// Radix-2 single-path delay feedback stage of the FFT, with an optional -j rotation
//
// In the first half of every 2*SPAN group the input is stored and the delay line
// returns the differences of the previous group. In the second half the butterfly
// outputs the halved sum and stores the halved difference. The stage advances only on
// valid inputs, and each output carries its frame position, SPAN behind the input's. The
// first stage can be rewound in the first half of a group (REWIND, SPAN 32 only).
module est_fft_stage #(
    parameter SPAN = 32,
    parameter J_MASK = 0,
    parameter REWIND = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rewind,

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
    wire [5:0]  lag;
    wire        spent;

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
        if (REWIND) begin : store
            // Cells are addressed by position, so that a rewind can restart the group at
            // position 0. The previous group's differences that are still unread then leave
            // from an offset, and the steps past the last of them give no output.
            reg  [13:0] cells [0:SPAN-1];
            reg  [5:0]  offset;
            wire [4:0]  index = in_pos[4:0];
            wire [5:0]  reach = {1'b0, index} + offset;
            wire [5:0]  total = offset + in_pos;

            always @(posedge clk) begin
                if (in_valid)
                    cells[index] <= push;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    offset <= 6'd0;
                else if (rewind)
                    offset <= total[5] ? 6'd32 : total;
                else if (in_valid && second)
                    offset <= 6'd0;
            end

            assign head = cells[second ? index : reach[4:0]];
            assign lag = second ? 6'd0 : offset;
            assign spent = !second && reach[5];
        end else if (SPAN == 1) begin : single
            reg [13:0] line;
            always @(posedge clk) begin
                if (in_valid)
                    line <= push;
            end
            assign head = line;
            assign lag = 6'd0;
            assign spent = 1'b0;
        end else begin : shift
            reg [14*SPAN-1:0] line;
            always @(posedge clk) begin
                if (in_valid)
                    line <= {line[14*SPAN-15:0], push};
            end
            assign head = line[14*SPAN-1:14*SPAN-14];
            assign lag = 6'd0;
            assign spent = 1'b0;
        end
    endgenerate

    // -j on the selected output positions, saturating -(-64)
    wire [5:0] pos = in_pos + lag - SPAN;
    wire       rotate = (J_MASK != 0) && ((pos & J_MASK) == J_MASK);
    wire [6:0] minus_re = (top_re == 7'h40) ? 7'h3f : (~top_re + 7'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid && !spent;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            out_re <= rotate ? top_im : top_re;
            out_im <= rotate ? minus_re : top_im;
            out_pos <= pos;
        end
    end

endmodule

// Stage 2 of the estimator: 64-point FFT of the fourth powers, peak and interpolation
//
// Six single-path delay feedback stages form a radix-2^3 decimation-in-frequency FFT that
// advances only on valid inputs, so a frame leaves while the next one enters. Stage 1
// tags every frame of 64 steps as a burst or as a flush, and the empty frame held after
// reset has its tag pre-loaded. A rewind in the first half of a frame restarts it at
// position 0. Results wait in a two-entry queue for stage 3, and a new
// frame may start only while that queue can take the frame in flight.
module est_fft (
    input  wire        clk,
    input  wire        rst_n,

    // Fourth powers and frame tags from stage 1
    input  wire        in_valid,
    input  wire [6:0]  in_re,
    input  wire [6:0]  in_im,
    input  wire        tag_push,
    input  wire        tag_real,
    input  wire [11:0] tag_burst,
    input  wire        rewind,
    output wire        room,

    // Results to stage 3
    output wire        out_valid,
    output wire [11:0] out_burst,
    output wire [9:0]  out_coarse,
    input  wire        out_take
);

    // Frame position of each input. The estimator clock is gated off while rst_n is low,
    // so a simulation without an edge on the reset never loads reset values. We therefore
    // keep every reset value here at zero and pass the positions down the stages.
    reg  [5:0] in_pos;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_pos <= 6'd0;
        else if (rewind)
            in_pos <= 6'd0;
        else if (in_valid)
            in_pos <= in_pos + 6'd1;
    end

    always @(posedge clk) begin
        if (rst_n && rewind) begin
            assert (!in_valid && !in_pos[5])
                else $error("%m: rewind outside the first half of a frame");
        end
    end

    // radix-8 over the 8 rows
    wire       s1_valid;
    wire [6:0] s1_re;
    wire [6:0] s1_im;
    wire [5:0] s1_pos;
    wire       r1_valid;
    wire [6:0] r1_re;
    wire [6:0] r1_im;
    wire [5:0] r1_pos;
    wire       s2_valid;
    wire [6:0] s2_re;
    wire [6:0] s2_im;
    wire [5:0] s2_pos;
    wire       s3_valid;
    wire [6:0] s3_re;
    wire [6:0] s3_im;
    wire [5:0] s3_pos;

    est_fft_stage #(.SPAN(32), .J_MASK(0), .REWIND(1)) u_stage1 (
        .clk(clk), .rst_n(rst_n), .rewind(rewind),
        .in_valid(in_valid), .in_re(in_re), .in_im(in_im), .in_pos(in_pos),
        .out_valid(s1_valid), .out_re(s1_re), .out_im(s1_im), .out_pos(s1_pos)
    );

    est_fft_w8 #(.ACTIVE_BIT(5), .POWER_BIT(3)) u_rotate1 (
        .clk(clk), .rst_n(rst_n),
        .in_valid(s1_valid), .in_re(s1_re), .in_im(s1_im), .in_pos(s1_pos),
        .out_valid(r1_valid), .out_re(r1_re), .out_im(r1_im), .out_pos(r1_pos)
    );

    est_fft_stage #(.SPAN(16), .J_MASK(24)) u_stage2 (
        .clk(clk), .rst_n(rst_n), .rewind(1'b0),
        .in_valid(r1_valid), .in_re(r1_re), .in_im(r1_im), .in_pos(r1_pos),
        .out_valid(s2_valid), .out_re(s2_re), .out_im(s2_im), .out_pos(s2_pos)
    );

    est_fft_stage #(.SPAN(8), .J_MASK(0)) u_stage3 (
        .clk(clk), .rst_n(rst_n), .rewind(1'b0),
        .in_valid(s2_valid), .in_re(s2_re), .in_im(s2_im), .in_pos(s2_pos),
        .out_valid(s3_valid), .out_re(s3_re), .out_im(s3_im), .out_pos(s3_pos)
    );

    // twiddles between the halves
    wire       t_valid;
    wire [6:0] t_re;
    wire [6:0] t_im;
    wire [5:0] t_pos;

    est_fft_twiddle u_twiddle (
        .clk(clk), .rst_n(rst_n),
        .in_valid(s3_valid), .in_re(s3_re), .in_im(s3_im), .in_pos(s3_pos),
        .out_valid(t_valid), .out_re(t_re), .out_im(t_im), .out_pos(t_pos)
    );

    // radix-8 within each row
    wire       s4_valid;
    wire [6:0] s4_re;
    wire [6:0] s4_im;
    wire [5:0] s4_pos;
    wire       r4_valid;
    wire [6:0] r4_re;
    wire [6:0] r4_im;
    wire [5:0] r4_pos;
    wire       s5_valid;
    wire [6:0] s5_re;
    wire [6:0] s5_im;
    wire [5:0] s5_pos;
    wire       s6_valid;
    wire [6:0] s6_re;
    wire [6:0] s6_im;
    wire [5:0] s6_pos;

    est_fft_stage #(.SPAN(4), .J_MASK(0)) u_stage4 (
        .clk(clk), .rst_n(rst_n), .rewind(1'b0),
        .in_valid(t_valid), .in_re(t_re), .in_im(t_im), .in_pos(t_pos),
        .out_valid(s4_valid), .out_re(s4_re), .out_im(s4_im), .out_pos(s4_pos)
    );

    est_fft_w8 #(.ACTIVE_BIT(2), .POWER_BIT(0)) u_rotate4 (
        .clk(clk), .rst_n(rst_n),
        .in_valid(s4_valid), .in_re(s4_re), .in_im(s4_im), .in_pos(s4_pos),
        .out_valid(r4_valid), .out_re(r4_re), .out_im(r4_im), .out_pos(r4_pos)
    );

    est_fft_stage #(.SPAN(2), .J_MASK(3)) u_stage5 (
        .clk(clk), .rst_n(rst_n), .rewind(1'b0),
        .in_valid(r4_valid), .in_re(r4_re), .in_im(r4_im), .in_pos(r4_pos),
        .out_valid(s5_valid), .out_re(s5_re), .out_im(s5_im), .out_pos(s5_pos)
    );

    est_fft_stage #(.SPAN(1), .J_MASK(0)) u_stage6 (
        .clk(clk), .rst_n(rst_n), .rewind(1'b0),
        .in_valid(s5_valid), .in_re(s5_re), .in_im(s5_im), .in_pos(s5_pos),
        .out_valid(s6_valid), .out_re(s6_re), .out_im(s6_im), .out_pos(s6_pos)
    );

    // peak and interpolation
    wire       frame_end;
    wire       peak_done;
    wire [9:0] peak_offset;
    wire       head_real;

    est_fft_peak u_peak (
        .clk(clk), .rst_n(rst_n),
        .in_valid(s6_valid), .in_re(s6_re), .in_im(s6_im), .in_pos(s6_pos),
        .frame_end(frame_end), .frame_real(head_real),
        .done(peak_done), .offset(peak_offset)
    );

    // frame tags, one entry at reset for the empty frame in the pipeline, which the
    // register holds as tag_count - 1 to keep its reset value at zero
    reg  [1:0]  tag_extra;
    reg  [12:0] tag0;
    reg  [12:0] tag1;
    wire [1:0]  tag_count = tag_extra + 2'd1;
    wire [12:0] tag_new = {tag_real, tag_burst};
    wire        tag_real0 = tag0[12];
    wire [11:0] tag_burst0 = tag0[11:0];

    assign head_real = tag_real0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_extra <= 2'd0;
        else if (tag_push && !frame_end)
            tag_extra <= tag_extra + 2'd1;
        else if (frame_end && !tag_push)
            tag_extra <= tag_extra - 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag0[12] <= 1'b0;
        else if (frame_end)
            tag0[12] <= (tag_count == 2'd2) ? tag1[12] : tag_real;
        else if (tag_push && tag_count == 2'd0)
            tag0[12] <= tag_real;
    end

    always @(posedge clk) begin
        if (frame_end)
            tag0[11:0] <= (tag_count == 2'd2) ? tag1[11:0] : tag_burst;
        else if (tag_push && tag_count == 2'd0)
            tag0[11:0] <= tag_burst;
        if (tag_push && (frame_end ? tag_count == 2'd2 : tag_count == 2'd1))
            tag1 <= tag_new;
    end

    // burst under interpolation
    reg  [11:0] finish_burst;

    always @(posedge clk) begin
        if (frame_end && tag_real0)
            finish_burst <= tag_burst0;
    end

    // results for stage 3
    reg  [1:0]  result_count;
    reg  [21:0] result0;
    reg  [21:0] result1;
    wire [21:0] result_new = {finish_burst, peak_offset};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_count <= 2'd0;
        else if (peak_done && !out_take)
            result_count <= result_count + 2'd1;
        else if (out_take && !peak_done)
            result_count <= result_count - 2'd1;
    end

    always @(posedge clk) begin
        if (out_take)
            result0 <= (result_count == 2'd2) ? result1 : result_new;
        else if (peak_done && result_count == 2'd0)
            result0 <= result_new;
        if (peak_done && (out_take ? result_count == 2'd2 : result_count == 2'd1))
            result1 <= result_new;
    end

    assign out_valid = result_count != 2'd0;
    assign out_burst = result0[21:10];
    assign out_coarse = result0[9:0];

    // bursts held between the end of their frame and the take by stage 3
    reg [1:0] held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= 2'd0;
        else if (tag_push && tag_real && !out_take)
            held <= held + 2'd1;
        else if (out_take && !(tag_push && tag_real))
            held <= held - 2'd1;
    end

    // Stage 1 is idle in the cycle of a tag push and can start its next frame there, so the
    // burst being pushed counts already
    assign room = !(held == 2'd3 || (held == 2'd2 && tag_push && tag_real));

endmodule

// Timing estimator shared by the eight carriers. For every window sample from detection to the
// window end we multiply the sample with the conjugate of the carrier's sample four positions
// earlier and add |re| + |im| into one of four phase accumulators. At the window end the phase
// with the largest sum goes into the burst request. Each carrier's history and accumulators are
// read and written in one stage, so back-to-back samples of a carrier need no forwarding.
module timing_est (
    input  wire        clk_front,
    input  wire        rst_n,

    // Samples from energy_det
    input  wire        d_valid,
    input  wire [2:0]  d_carrier,
    input  wire [11:0] d_i,
    input  wire [11:0] d_q,
    input  wire        d_win_active,
    input  wire [7:0]  d_win_index,
    input  wire        d_win_end,
    input  wire [8:0]  d_start_addr,
    input  wire [11:0] d_power,

    input  wire [7:0]  carrier_clear,

    // Burst request to est_queue, announced one cycle ahead for the estimator's gate
    output wire        req_next,
    output reg         req_valid,
    output reg  [2:0]  req_carrier,
    output reg  [8:0]  req_start_addr,
    output reg  [1:0]  req_phase,
    output reg  [11:0] req_power
);

    // Stage 1: history of the last four samples
    reg  [23:0] history [0:7][0:3];

    reg         h_valid;
    reg  [2:0]  h_carrier;
    reg  [11:0] h_i;
    reg  [11:0] h_q;
    reg  [11:0] h_i4;
    reg  [11:0] h_q4;
    reg         h_active;
    reg  [1:0]  h_phase;
    reg         h_end;
    reg  [8:0]  h_start;
    reg  [11:0] h_power;

    always @(posedge clk_front or negedge rst_n) begin : history_update
        integer k;
        integer n;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                for (n = 0; n < 4; n = n + 1) begin
                    history[k][n] <= 24'd0;
                end
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k]) begin
                    for (n = 0; n < 4; n = n + 1) begin
                        history[k][n] <= 24'd0;
                    end
                end else if (d_valid && d_carrier == k) begin
                    history[k][0] <= {d_i, d_q};
                    history[k][1] <= history[k][0];
                    history[k][2] <= history[k][1];
                    history[k][3] <= history[k][2];
                end
            end
        end
    end

    wire [23:0] earlier = history[d_carrier][3];

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            h_valid <= 1'b0;
        end else if (d_valid || h_valid) begin
            h_valid <= d_valid;
        end
    end

    always @(posedge clk_front) begin
        if (d_valid) begin
            h_carrier <= d_carrier;
            h_i <= d_i;
            h_q <= d_q;
            h_i4 <= earlier[23:12];
            h_q4 <= earlier[11:0];
            h_active <= d_win_active;
            h_phase <= d_win_index[1:0];
            h_end <= d_win_end;
            h_start <= d_start_addr;
            h_power <= d_power;
        end
    end

    // Stage 2: the four products
    reg         p_valid;
    reg  [2:0]  p_carrier;
    reg         p_active;
    reg  [1:0]  p_phase;
    reg         p_end;
    reg  [8:0]  p_start;
    reg  [11:0] p_power;
    reg  signed [23:0] p_ii;
    reg  signed [23:0] p_qq;
    reg  signed [23:0] p_qi;
    reg  signed [23:0] p_iq;

    wire signed [11:0] x_i = h_i;
    wire signed [11:0] x_q = h_q;
    wire signed [11:0] y_i = h_i4;
    wire signed [11:0] y_q = h_q4;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
        end else if (h_valid || p_valid) begin
            p_valid <= h_valid;
        end
    end

    always @(posedge clk_front) begin
        if (h_valid) begin
            p_carrier <= h_carrier;
            p_active <= h_active;
            p_phase <= h_phase;
            p_end <= h_end;
            p_start <= h_start;
            p_power <= h_power;
            p_ii <= x_i * y_i;
            p_qq <= x_q * y_q;
            p_qi <= x_q * y_i;
            p_iq <= x_i * y_q;
        end
    end

    // Stage 3: real and imaginary parts
    reg         v_valid;
    reg  [2:0]  v_carrier;
    reg         v_active;
    reg  [1:0]  v_phase;
    reg         v_end;
    reg  [8:0]  v_start;
    reg  [11:0] v_power;
    reg  signed [24:0] v_re;
    reg  signed [24:0] v_im;

    wire signed [24:0] real_part = p_ii + p_qq;
    wire signed [24:0] imaginary_part = p_qi - p_iq;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            v_valid <= 1'b0;
        end else if (p_valid || v_valid) begin
            v_valid <= p_valid;
        end
    end

    always @(posedge clk_front) begin
        if (p_valid) begin
            v_carrier <= p_carrier;
            v_active <= p_active;
            v_phase <= p_phase;
            v_end <= p_end;
            v_start <= p_start;
            v_power <= p_power;
            v_re <= real_part;
            v_im <= imaginary_part;
        end
    end

    // Stage 4: metric
    reg         m_valid;
    reg  [2:0]  m_carrier;
    reg         m_active;
    reg  [1:0]  m_phase;
    reg         m_end;
    reg  [8:0]  m_start;
    reg  [11:0] m_power;
    reg  [14:0] m_metric;

    wire [24:0] magnitude_re = v_re[24] ? -v_re : v_re;
    wire [24:0] magnitude_im = v_im[24] ? -v_im : v_im;
    wire [25:0] magnitude = {1'b0, magnitude_re} + {1'b0, magnitude_im};

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else if (v_valid || m_valid) begin
            m_valid <= v_valid;
        end
    end

    always @(posedge clk_front) begin
        if (v_valid) begin
            m_carrier <= v_carrier;
            m_active <= v_active;
            m_phase <= v_phase;
            m_end <= v_end;
            m_start <= v_start;
            m_power <= v_power;
            m_metric <= magnitude[24:10];
        end
    end

    // Stage 5: phase accumulators, cleared at the window end. A phase gets 56 window samples
    // with a metric of at most 8,192, so the specified 22-bit saturating sum never reaches
    // 2^19 and 20 bits without saturation give the same result.
    reg  [19:0] sum [0:7][0:3];

    reg         f_valid;
    reg  [2:0]  f_carrier;
    reg  [8:0]  f_start;
    reg  [11:0] f_power;
    reg  [19:0] f_sum0;
    reg  [19:0] f_sum1;
    reg  [19:0] f_sum2;
    reg  [19:0] f_sum3;

    wire [19:0] sum_old = sum[m_carrier][m_phase];
    wire [19:0] sum_new = sum_old + {5'd0, m_metric};

    wire [19:0] final0 = (m_phase == 2'd0) ? sum_new : sum[m_carrier][0];
    wire [19:0] final1 = (m_phase == 2'd1) ? sum_new : sum[m_carrier][1];
    wire [19:0] final2 = (m_phase == 2'd2) ? sum_new : sum[m_carrier][2];
    wire [19:0] final3 = (m_phase == 2'd3) ? sum_new : sum[m_carrier][3];

    wire window_sample = m_valid && m_active;
    wire window_end = m_valid && m_end;

    always @(posedge clk_front or negedge rst_n) begin : sum_update
        integer k;
        integer n;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                for (n = 0; n < 4; n = n + 1) begin
                    sum[k][n] <= 20'd0;
                end
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k] || (window_end && m_carrier == k)) begin
                    for (n = 0; n < 4; n = n + 1) begin
                        sum[k][n] <= 20'd0;
                    end
                end else if (window_sample && m_carrier == k) begin
                    sum[k][m_phase] <= sum_new;
                end
            end
        end
    end

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
        end else if (window_end || f_valid) begin
            f_valid <= window_end;
        end
    end

    always @(posedge clk_front) begin
        if (window_end) begin
            f_carrier <= m_carrier;
            f_start <= m_start;
            f_power <= m_power;
            f_sum0 <= final0;
            f_sum1 <= final1;
            f_sum2 <= final2;
            f_sum3 <= final3;
        end
    end

    assign req_next = f_valid;

    // Stage 6: best phase, lowest index on ties
    wire        upper_low = f_sum0 >= f_sum1;
    wire [19:0] best_low = upper_low ? f_sum0 : f_sum1;
    wire        upper_high = f_sum2 >= f_sum3;
    wire [19:0] best_high = upper_high ? f_sum2 : f_sum3;
    wire [1:0]  best = (best_low >= best_high) ? {1'b0, !upper_low} : {1'b1, !upper_high};

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else if (f_valid || req_valid) begin
            req_valid <= f_valid;
        end
    end

    always @(posedge clk_front) begin
        if (f_valid) begin
            req_carrier <= f_carrier;
            req_start_addr <= f_start;
            req_phase <= best;
            req_power <= f_power;
        end
    end

endmodule

// Energy detector shared by the eight carriers. Each sample's power feeds a fast and a slow
// envelope of its carrier, and a threshold with hysteresis between them marks burst start and
// end. The envelope update and the start and end decision are separate stages, and the slow
// envelope of a carrier can be needed by its next sample one cycle later, so the decision
// stage forwards its result to the update stage.
module energy_det (
    input  wire        clk_front,
    input  wire        rst_n,

    // Accepted samples from ring_wr
    input  wire        s2_valid,
    input  wire [2:0]  s2_carrier,
    input  wire [11:0] s2_i,
    input  wire [11:0] s2_q,
    input  wire [8:0]  s2_addr,

    // Control
    input  wire [7:0]  carrier_open,
    input  wire [7:0]  carrier_clear,
    input  wire [15:0] det_on,
    input  wire [15:0] det_off,

    // Burst start mark to ring_wr
    output reg         det_mark,
    output reg  [2:0]  det_mark_carrier,
    output reg  [8:0]  det_mark_addr,

    // Samples with window state to timing_est
    output reg         d_valid,
    output reg  [2:0]  d_carrier,
    output reg  [11:0] d_i,
    output reg  [11:0] d_q,
    output reg         d_win_active,
    output reg  [7:0]  d_win_index,
    output reg         d_win_end,
    output reg  [8:0]  d_start_addr,
    output reg  [11:0] d_power
);

    localparam [8:0] RING_WORDS = 9'd480;
    localparam [8:0] BACKOFF = 9'd32;
    localparam [7:0] WARMUP = 8'd128;

    // Stage 1: squares
    reg         m_valid;
    reg  [2:0]  m_carrier;
    reg  [11:0] m_i;
    reg  [11:0] m_q;
    reg  [8:0]  m_addr;
    reg  [22:0] m_ii;
    reg  [22:0] m_qq;

    wire signed [11:0] in_i = s2_i;
    wire signed [11:0] in_q = s2_q;
    wire signed [23:0] square_i = in_i * in_i;
    wire signed [23:0] square_q = in_q * in_q;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else if (s2_valid || m_valid) begin
            m_valid <= s2_valid;
        end
    end

    always @(posedge clk_front) begin
        if (s2_valid) begin
            m_carrier <= s2_carrier;
            m_i <= s2_i;
            m_q <= s2_q;
            m_addr <= s2_addr;
            m_ii <= square_i[22:0];
            m_qq <= square_q[22:0];
        end
    end

    // Stage 2: power
    reg         a_valid;
    reg  [2:0]  a_carrier;
    reg  [11:0] a_i;
    reg  [11:0] a_q;
    reg  [8:0]  a_addr;
    reg  [15:0] a_power;

    wire [23:0] power_sum = {1'b0, m_ii} + {1'b0, m_qq};

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else if (m_valid || a_valid) begin
            a_valid <= m_valid;
        end
    end

    always @(posedge clk_front) begin
        if (m_valid) begin
            a_carrier <= m_carrier;
            a_i <= m_i;
            a_q <= m_q;
            a_addr <= m_addr;
            a_power <= power_sum[23:8];
        end
    end

    // Stage 3: envelopes
    reg  [19:0] fast [0:7];
    reg  [19:0] slow [0:7];
    reg  [7:0]  seen [0:7];

    reg         u_valid;
    reg  [2:0]  u_carrier;
    reg  [11:0] u_i;
    reg  [11:0] u_q;
    reg  [8:0]  u_addr;
    reg  [19:0] u_fast;
    reg  [19:0] u_slow_step;
    reg  [19:0] u_slow_hold;
    reg         u_warm;

    wire [19:0] decided_slow;
    wire        forward = u_valid && (u_carrier == a_carrier);
    wire [19:0] fast_old = fast[a_carrier];
    wire [19:0] slow_old = forward ? decided_slow : slow[a_carrier];
    wire        warm = seen[a_carrier] < WARMUP;

    // e + ((16p - e) >>> k) equals ((2^k - 1) e + 16p) >> k for integers, which is one
    // three-input sum instead of two adders in a row
    wire [22:0] fast_sum = {2'b00, fast_old, 1'b0} + {3'b000, fast_old} + {3'b000, a_power, 4'b0000};
    wire [22:0] slow_sum_warm = {2'b00, slow_old, 1'b0} + {3'b000, slow_old} + {3'b000, a_power, 4'b0000};
    wire [27:0] slow_sum_idle = {1'b0, slow_old, 7'b0000000} - {8'd0, slow_old} + {8'd0, a_power, 4'b0000};
    wire [19:0] fast_new = fast_sum[21:2];
    wire [19:0] slow_new = warm ? slow_sum_warm[21:2] : slow_sum_idle[26:7];


    always @(posedge clk_front or negedge rst_n) begin : fast_update
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                fast[k] <= 20'd0;
                seen[k] <= 8'd0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k]) begin
                    fast[k] <= 20'd0;
                    seen[k] <= 8'd0;
                end else if (a_valid && a_carrier == k) begin
                    fast[k] <= fast_new;
                    if (seen[k] != WARMUP) begin
                        seen[k] <= seen[k] + 8'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            u_valid <= 1'b0;
        end else if (a_valid || u_valid) begin
            u_valid <= a_valid;
        end
    end

    always @(posedge clk_front) begin
        if (a_valid) begin
            u_carrier <= a_carrier;
            u_i <= a_i;
            u_q <= a_q;
            u_addr <= a_addr;
            u_fast <= fast_new;
            u_slow_step <= slow_new;
            u_slow_hold <= slow_old;
            u_warm <= warm;
        end
    end

    // Stage 4: start and end. The slow envelope moves only while the carrier is idle.
    reg  [7:0]  burst;
    reg  [7:0]  complete;
    reg  [7:0]  index [0:7];
    reg  [8:0]  start [0:7];

    wire        open = carrier_open[u_carrier];
    wire        idle = !burst[u_carrier];
    assign decided_slow = idle ? u_slow_step : u_slow_hold;

    // A start needs an idle carrier and an end a busy one, so each threshold takes its own slow
    // envelope and the select stays out of the adders
    wire [20:0] on_level = {1'b0, u_slow_step} + {1'b0, det_on, 4'b0000};
    wire [20:0] off_level = {1'b0, u_slow_hold} + {1'b0, det_off, 4'b0000};
    wire        rise = idle && !u_warm && ({1'b0, u_fast} > on_level);
    wire        active = !idle && !complete[u_carrier];
    wire [7:0]  index_next = index[u_carrier] + 8'd1;
    wire        last = active && (index_next == 8'd255);
    wire        done = !idle && (complete[u_carrier] || last);
    wire        fall = done && ({1'b0, u_fast} < off_level);
    wire        detect = u_valid && open && rise;
    wire        window_end = u_valid && open && last;
    wire [8:0]  marked = (u_addr >= BACKOFF) ? u_addr - BACKOFF : u_addr + (RING_WORDS - BACKOFF);

    always @(posedge clk_front or negedge rst_n) begin : slow_update
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                slow[k] <= 20'd0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k]) begin
                    slow[k] <= 20'd0;
                end else if (u_valid && u_carrier == k) begin
                    slow[k] <= decided_slow;
                end
            end
        end
    end

    always @(posedge clk_front or negedge rst_n) begin : burst_state
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                burst[k] <= 1'b0;
                complete[k] <= 1'b0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k] || !carrier_open[k]) begin
                    burst[k] <= 1'b0;
                    complete[k] <= 1'b0;
                end else if (u_valid && u_carrier == k) begin
                    if (detect) begin
                        burst[k] <= 1'b1;
                        complete[k] <= 1'b0;
                    end else if (fall) begin
                        burst[k] <= 1'b0;
                    end else if (last) begin
                        complete[k] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk_front) begin : window_state
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            if (u_valid && u_carrier == k) begin
                if (detect) begin
                    index[k] <= 8'd32;
                    start[k] <= marked;
                end else if (active) begin
                    index[k] <= index_next;
                end
            end
        end
    end

    // Outputs
    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            det_mark <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            if (detect || det_mark) begin
                det_mark <= detect;
            end
            if (u_valid || d_valid) begin
                d_valid <= u_valid;
            end
        end
    end

    always @(posedge clk_front) begin
        if (detect) begin
            det_mark_carrier <= u_carrier;
            det_mark_addr <= marked;
        end
        if (u_valid) begin
            d_carrier <= u_carrier;
            d_i <= u_i;
            d_q <= u_q;
            d_win_active <= open && (detect || active);
            d_win_index <= detect ? 8'd32 : index_next;
            d_win_end <= window_end;
            d_start_addr <= detect ? marked : start[u_carrier];
            d_power <= u_fast[19:8];
        end
    end

endmodule

// Write side of the eight capture rings. For every accepted sample we look up its carrier's
// pointers and last arrival time, encode the delta (with an extension word for gaps of 128
// cycles or more, and an anchor after enable, after a silence of 4,096 cycles and again two
// 4,096-cycle periods after the last anchor), drop the sample if the ring is full, and drive the
// registered write bus. Occupancy counts words written and not
// yet read by the replay, so it can only over-count by the return latency of the freed pulses.
module ring_wr (
    input  wire        clk_front,
    input  wire        rst_n,

    // Samples from west_in
    input  wire        s_valid,
    input  wire [2:0]  s_carrier,
    input  wire [11:0] s_i,
    input  wire [11:0] s_q,
    input  wire        s_slot,
    input  wire [15:0] s_time,

    input  wire [15:0] now,
    input  wire [7:0]  carrier_clear,

    // Ring words given back by the replays
    input  wire [7:0]  freed,
    input  wire [7:0]  ext_freed,

    // Burst start marks from energy_det
    input  wire        det_mark,
    input  wire [2:0]  det_mark_carrier,
    input  wire [8:0]  det_mark_addr,

    // Write bus
    output reg         wb_valid,
    output reg  [2:0]  wb_carrier,
    output reg  [8:0]  wb_addr,
    output reg  [31:0] wb_word,
    output reg         wb_ext,
    output reg  [31:0] wb_ext_word,
    output reg         wb_mark,
    output reg  [2:0]  wb_mark_carrier,
    output reg  [8:0]  wb_mark_addr,

    // Accepted samples to energy_det
    output reg         s2_valid,
    output reg  [2:0]  s2_carrier,
    output reg  [11:0] s2_i,
    output reg  [11:0] s2_q,
    output reg  [8:0]  s2_addr,

    output reg  [7:0]  overrun_pulse
);

    localparam [8:0] RING_WORDS = 9'd480;
    localparam [5:0] EXT_WORDS = 6'd32;

    // Per-carrier state
    reg [8:0]  write_pointer [0:7];
    reg [15:0] last_time [0:7];
    reg [8:0]  occupancy [0:7];
    reg [5:0]  ext_occupancy [0:7];
    reg [7:0]  first;
    reg [7:0]  stale;
    reg [1:0]  periods [0:7];

    // Stage 1: gap to the carrier's last accepted sample. The sample now in stage 2 may be of
    // the same carrier and is not in last_time yet, so the gap to it is formed as well and
    // stage 2 picks one once it knows whether that sample was accepted.
    reg         l_valid;
    reg  [2:0]  l_carrier;
    reg  [11:0] l_i;
    reg  [11:0] l_q;
    reg         l_slot;
    reg  [15:0] l_time;
    reg  [15:0] l_gap_stored;
    reg  [15:0] l_gap_previous;
    reg         l_follows;
    reg         accepted;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            l_valid <= 1'b0;
        end else if (s_valid || l_valid) begin
            l_valid <= s_valid;
        end
    end

    always @(posedge clk_front) begin
        if (s_valid) begin
            l_carrier <= s_carrier;
            l_i <= s_i;
            l_q <= s_q;
            l_slot <= s_slot;
            l_time <= s_time;
            l_gap_stored <= s_time - last_time[s_carrier];
            l_gap_previous <= s_time - l_time;
            l_follows <= l_valid && (l_carrier == s_carrier);
        end
    end

    // Stage 2: encoding and drop decision
    wire [2:0]  c = l_carrier;
    wire [15:0] gap = (l_follows && accepted) ? l_gap_previous : l_gap_stored;
    // A refresh anchor waits for a gap of 5 cycles or more. The replay needs that long to fetch
    // its extension word, and the ring's extension write queue holds one word.
    wire        refresh_anchor = (periods[c] == 2'd2) && (gap >= 16'd5);
    wire        anchor = first[c] || stale[c] || (gap[15:12] != 4'd0) || refresh_anchor;
    wire        long_gap = anchor || (gap[11:7] != 5'd0);
    wire        full = (occupancy[c] == RING_WORDS) || (long_gap && ext_occupancy[c] == EXT_WORDS);
    wire        accept = l_valid && !full;
    wire [15:0] ext_value = anchor ? l_time : gap;
    wire [8:0]  addr = write_pointer[c];
    wire [8:0]  addr_next = (addr == RING_WORDS - 9'd1) ? 9'd0 : addr + 9'd1;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= 1'b0;
        end else if (l_valid || accepted) begin
            accepted <= accept;
        end
    end

    // Silence check, one carrier per cycle. A stale carrier's next sample becomes an anchor, which
    // also keeps the 16-bit gap from wrapping. Arrival times are one cycle behind the port
    // register, so the silence is counted from that register's load.
    reg  [2:0]  scan;
    wire [15:0] silence = now - last_time[scan] - 16'd1;

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            scan <= 3'd0;
        end else begin
            scan <= scan + 3'd1;
        end
    end

    // Refresh anchors give the lag walker an absolute time again after it lost its count. Two
    // period boundaries since the last anchor keep anchors of a carrier over 4,096 cycles apart,
    // which the replay's single anchor register needs.
    wire period_tick = (now[11:0] == 12'd0);


    always @(posedge clk_front or negedge rst_n) begin : refresh
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                periods[k] <= 2'd0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k] || (accept && c == k && anchor)) begin
                    periods[k] <= 2'd0;
                end else if (period_tick && periods[k] != 2'd2) begin
                    periods[k] <= periods[k] + 2'd1;
                end
            end
        end
    end

    always @(posedge clk_front or negedge rst_n) begin : pointers
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                write_pointer[k] <= 9'd0;
            end
            first <= 8'hff;
            stale <= 8'h00;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k]) begin
                    write_pointer[k] <= 9'd0;
                    first[k] <= 1'b1;
                    stale[k] <= 1'b0;
                end else if (accept && c == k) begin
                    write_pointer[k] <= addr_next;
                    first[k] <= 1'b0;
                    stale[k] <= 1'b0;
                end else if (scan == k && silence[15:12] != 4'd0) begin
                    stale[k] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk_front) begin : arrivals
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            if (accept && c == k) begin
                last_time[k] <= l_time;
            end
        end
    end

    // Occupancy of the sample words and of the extension words
    always @(posedge clk_front or negedge rst_n) begin : occupancy_count
        integer k;
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                occupancy[k] <= 9'd0;
                ext_occupancy[k] <= 6'd0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (carrier_clear[k]) begin
                    occupancy[k] <= 9'd0;
                    ext_occupancy[k] <= 6'd0;
                end else begin
                    if (accept && c == k && !freed[k]) begin
                        occupancy[k] <= occupancy[k] + 9'd1;
                    end else if (freed[k] && !(accept && c == k)) begin
                        occupancy[k] <= occupancy[k] - 9'd1;
                    end
                    if (accept && long_gap && c == k && !ext_freed[k]) begin
                        ext_occupancy[k] <= ext_occupancy[k] + 6'd1;
                    end else if (ext_freed[k] && !(accept && long_gap && c == k)) begin
                        ext_occupancy[k] <= ext_occupancy[k] - 6'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            overrun_pulse <= 8'd0;
        end else if (l_valid || overrun_pulse != 8'd0) begin
            overrun_pulse <= (l_valid && full) ? (8'd1 << c) : 8'd0;
        end
    end

    // Write bus
    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
            wb_mark <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            if (accept || wb_valid) begin
                wb_valid <= accept;
                s2_valid <= accept;
            end
            if (det_mark || wb_mark) begin
                wb_mark <= det_mark;
            end
        end
    end

    always @(posedge clk_front) begin
        if (accept) begin
            wb_carrier <= c;
            wb_addr <= addr;
            wb_word <= {l_i, l_q, l_slot, long_gap ? 7'd0 : gap[6:0]};
            wb_ext <= long_gap;
            wb_ext_word <= {anchor, 6'd0, addr, ext_value};
            s2_carrier <= c;
            s2_i <= l_i;
            s2_q <= l_q;
            s2_addr <= addr;
        end
        if (det_mark) begin
            wb_mark_carrier <= det_mark_carrier;
            wb_mark_addr <= det_mark_addr;
        end
    end

endmodule

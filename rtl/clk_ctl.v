// Root clock gates of every unit and ring with their enable registers, the
// time base, the carrier enable and disable sequences and memory BIST entry.
// A carrier starts by opening its gates, clearing its state and then opening
// the west filter. It stops by closing the filter, waiting until its ring has
// replayed every sample and the estimator has let it go, and only then turning
// its ring off and closing the gate.
module clk_ctl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    output reg  [15:0] now,
    output reg  [2:0]  sweep,

    // Gated clocks
    output wire        clk_front,
    output wire        clk_est,
    output wire        clk_chain,
    output wire [7:0]  clk_ring,
    output wire        clk_east,
    output wire        clk_rec,
    output wire        clk_bist,

    // Carrier sequences
    input  wire [7:0]  carrier_enable,
    input  wire [7:0]  ring_empty,
    input  wire [7:0]  est_busy,
    input  wire        request_next,
    input  wire        request_valid,
    input  wire        request_pending,
    output wire [7:0]  carrier_open,
    output wire [7:0]  carrier_clear,
    output wire [7:0]  ring_on,
    output reg         east_zero,
    output wire [7:0]  carrier_on,
    output wire [7:0]  carrier_draining,

    // Record banks
    input  wire        rec_clock_request,
    input  wire        rec_busy,
    input  wire        host_rec_busy,

    // Memory BIST
    input  wire        mbist_start,
    input  wire        mbist_running,
    output reg         bist_active,
    output reg         bist_start,
    output reg         mbist_refused
);

    localparam [2:0] OFF = 3'd0;
    localparam [2:0] WAKE = 3'd1;
    localparam [2:0] CLEAR = 3'd2;
    localparam [2:0] ON = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] STOP = 3'd5;

    // Samples still in the front pipeline when the filter closes are not yet
    // counted by the ring, so we wait this long before trusting ring_empty.
    localparam [4:0] DRAIN_CYCLES = 5'd31;

    // Time base
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 16'd0;
        end else begin
            now <= now + 16'd1;
        end
    end

    // Carrier sequences
    wire [7:0] carrier_off;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_carrier
            reg [2:0] state;
            reg [4:0] count;
            reg       open;
            reg       clear;
            reg       memory_on;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= OFF;
                    count <= 5'd0;
                    open <= 1'b0;
                    clear <= 1'b0;
                    memory_on <= 1'b0;
                end else begin
                    clear <= (state == WAKE);
                    case (state)
                        OFF: begin
                            if (carrier_enable[c] && !bist_active) begin
                                state <= WAKE;
                            end
                        end
                        WAKE: begin
                            state <= CLEAR;
                        end
                        CLEAR: begin
                            open <= 1'b1;
                            memory_on <= 1'b1;
                            state <= ON;
                        end
                        ON: begin
                            if (!carrier_enable[c]) begin
                                open <= 1'b0;
                                count <= 5'd0;
                                state <= DRAIN;
                            end
                        end
                        DRAIN: begin
                            if (count != DRAIN_CYCLES) begin
                                count <= count + 5'd1;
                            end else if (ring_empty[c] && !est_busy[c]) begin
                                memory_on <= 1'b0;
                                count <= 5'd0;
                                state <= STOP;
                            end
                        end
                        default: begin
                            // Two cycles for the ring to register its enables low
                            count <= count + 5'd1;
                            if (count == 5'd1) begin
                                state <= OFF;
                            end
                        end
                    endcase
                end
            end

            assign carrier_open[c] = open;
            assign carrier_clear[c] = clear;
            assign ring_on[c] = memory_on;
            assign carrier_off[c] = (state == OFF);
            assign carrier_on[c] = (state == WAKE) || (state == CLEAR) || (state == ON);
            assign carrier_draining[c] = (state == DRAIN) || (state == STOP);
        end
    endgenerate

    wire any_carrier = !(&carrier_off);

    // Memory BIST entry
    localparam [1:0] BIST_IDLE = 2'd0;
    localparam [1:0] BIST_OPEN = 2'd1;
    localparam [1:0] BIST_START = 2'd2;
    localparam [1:0] BIST_RUN = 2'd3;

    wire start_sync;
    reg  start_previous;
    reg  [1:0] bist_state;

    // The synchronizer and the previous value come out of reset high, so a level
    // held over rst_n is not taken as a rising edge.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_start),
        .q     (start_sync)
    );

    wire start_rise = start_sync && !start_previous;
    wire bist_allowed = (&carrier_off) && (carrier_enable == 8'd0) && (est_busy == 8'd0)
                        && !rec_busy && !host_rec_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_previous <= 1'b1;
            bist_state <= BIST_IDLE;
            bist_active <= 1'b0;
            bist_start <= 1'b0;
            mbist_refused <= 1'b0;
        end else begin
            start_previous <= start_sync;
            mbist_refused <= 1'b0;
            bist_start <= (bist_state == BIST_OPEN);
            case (bist_state)
                BIST_IDLE: begin
                    if (start_rise && bist_allowed) begin
                        bist_active <= 1'b1;
                        bist_state <= BIST_OPEN;
                    end else if (start_rise) begin
                        mbist_refused <= 1'b1;
                    end
                end
                BIST_OPEN: begin
                    bist_state <= BIST_START;
                end
                BIST_START: begin
                    bist_state <= BIST_RUN;
                end
                default: begin
                    if (!mbist_running) begin
                        bist_active <= 1'b0;
                        bist_state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // Gate enables, placed beside the gates
    reg       enable_front;
    reg       enable_est;
    reg       sweep_run;
    reg       enable_chain;
    reg [2:0] chain_hold;
    reg [7:0] enable_ring;
    reg       enable_east;
    reg       enable_rec;
    reg       enable_bist;
    reg [1:0] east_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_front <= 1'b0;
            enable_est <= 1'b0;
            sweep_run <= 1'b0;
            enable_ring <= 8'd0;
            enable_rec <= 1'b0;
            enable_bist <= 1'b0;
        end else begin
            enable_front <= bist_active || any_carrier;
            // A term here first clocks the estimator two edges later, one edge for this register
            // and one for the gate's latch. request_next leads timing_est's request register by
            // a cycle, so the queue's edge that registers the request is the gate's first, and
            // request_valid and request_pending hold it until the entry is filled or the drop
            // is counted.
            enable_est <= bist_active || request_next || request_valid || request_pending
                          || (est_busy != 8'd0);
            sweep_run <= bist_active || any_carrier || (est_busy != 8'd0);
            enable_ring <= {8{bist_active}} | ~carrier_off;
            enable_rec <= bist_active || rec_clock_request;
            enable_bist <= bist_active;
        end
    end

    // Queue sweep on the free clock, advancing whenever a carrier is not OFF, BIST runs or a
    // burst is held, so bursts are served at the same times whether or not clk_est was closed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep <= 3'd0;
        end else if (sweep_run) begin
            sweep <= sweep + 3'd1;
        end
    end

    // The write bus and the chains keep their clock for eight cycles after the last carrier is
    // OFF. ring_empty already covers every launched sample, and the hold keeps a margin over the
    // four chain stages from ring 0 to the east port.
    localparam [2:0] CHAIN_HOLD = 3'd7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_chain <= 1'b0;
            chain_hold <= 3'd0;
        end else if (bist_active || any_carrier) begin
            enable_chain <= 1'b1;
            chain_hold <= CHAIN_HOLD;
        end else if (chain_hold != 3'd0) begin
            chain_hold <= chain_hold - 3'd1;
        end else begin
            enable_chain <= 1'b0;
        end
    end

    // East port registers are zeroed for two cycles before their gate closes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_east <= 1'b0;
            east_zero <= 1'b1;
            east_hold <= 2'd0;
        end else if (bist_active || any_carrier) begin
            enable_east <= 1'b1;
            east_zero <= 1'b0;
            east_hold <= 2'd2;
        end else if (east_hold != 2'd0) begin
            east_zero <= 1'b1;
            east_hold <= east_hold - 2'd1;
        end else begin
            enable_east <= 1'b0;
        end
    end

    // Root clock gates
    clock_gate u_gate_front (
        .clk         (clk),
        .enable      (enable_front),
        .test_enable (test_mode),
        .gated_clk   (clk_front)
    );

    clock_gate u_gate_est (
        .clk         (clk),
        .enable      (enable_est),
        .test_enable (test_mode),
        .gated_clk   (clk_est)
    );

    clock_gate u_gate_chain (
        .clk         (clk),
        .enable      (enable_chain),
        .test_enable (test_mode),
        .gated_clk   (clk_chain)
    );

    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_ring_gate
            clock_gate u_gate_ring (
                .clk         (clk),
                .enable      (enable_ring[c]),
                .test_enable (test_mode),
                .gated_clk   (clk_ring[c])
            );
        end
    endgenerate

    clock_gate u_gate_east (
        .clk         (clk),
        .enable      (enable_east),
        .test_enable (test_mode),
        .gated_clk   (clk_east)
    );

    clock_gate u_gate_rec (
        .clk         (clk),
        .enable      (enable_rec),
        .test_enable (test_mode),
        .gated_clk   (clk_rec)
    );

    clock_gate u_gate_bist (
        .clk         (clk),
        .enable      (enable_bist),
        .test_enable (test_mode),
        .gated_clk   (clk_bist)
    );

endmodule

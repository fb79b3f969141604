// Capture ring of one carrier: the two-port macro, its write-bus stage, the sample and extension
// writes, the lag walker and the port A window reader on port A, the replay and the port B
// window reader on port B, and one stage of each return chain. The write-bus and chain stages
// run on the shared chain clock, open while any carrier is on, and load only on valid words, so a
// closed ring never stops the other carriers. Everything else, the macro included, runs on the
// ring's own gated clock.
module ring_mem #(
    parameter CARRIER      = 0,
    parameter PASS_DELAY   = 3840,
    // Clock edges from the west port register load to this ring's write-bus stage load. With
    // ring_wr driving the first ring of a row directly this is 4 + position in the row.
    parameter WB_LATENCY   = 4,
    // Clock edges from this ring's east chain stage load to the east port register load. With
    // the last ring of a row driving delay_rd directly this is 4 - position in the row.
    parameter EAST_LATENCY = 4
) (
    input  wire        clk_chain,
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire [15:0] now,

    // Carrier control
    input  wire        ring_on,
    input  wire        carrier_open,
    input  wire        carrier_clear,

    // Write bus, one registered stage per ring
    input  wire        wb_in_valid,
    input  wire [2:0]  wb_in_carrier,
    input  wire [8:0]  wb_in_addr,
    input  wire [31:0] wb_in_word,
    input  wire        wb_in_ext,
    input  wire [31:0] wb_in_ext_word,
    input  wire        wb_in_mark,
    input  wire [2:0]  wb_in_mark_carrier,
    input  wire [8:0]  wb_in_mark_addr,
    output reg         wb_out_valid,
    output reg  [2:0]  wb_out_carrier,
    output reg  [8:0]  wb_out_addr,
    output reg  [31:0] wb_out_word,
    output reg         wb_out_ext,
    output reg  [31:0] wb_out_ext_word,
    output reg         wb_out_mark,
    output reg  [2:0]  wb_out_mark_carrier,
    output reg  [8:0]  wb_out_mark_addr,

    // Occupancy
    output wire        freed,
    output wire        ext_freed,
    output wire        ring_empty,
    output reg         ring_running,

    // Marked arrival times
    output wire        marked_valid,
    output wire [15:0] marked_time,
    output wire [8:0]  marked_addr,
    output wire        marked_unknown,
    input  wire        marked_take,

    // Estimator window commands
    input  wire        ea_valid,
    input  wire [2:0]  ea_carrier,
    input  wire [8:0]  ea_addr,
    input  wire        ea_abort,
    input  wire        eb_valid,
    input  wire [2:0]  eb_carrier,
    input  wire [8:0]  eb_addr,
    input  wire        eb_abort,

    // East chain
    input  wire        ce_in_valid,
    input  wire [2:0]  ce_in_carrier,
    input  wire [11:0] ce_in_i,
    input  wire [11:0] ce_in_q,
    input  wire        ce_in_slot,
    output reg         ce_out_valid,
    output wire [2:0]  ce_out_carrier,
    output reg  [11:0] ce_out_i,
    output reg  [11:0] ce_out_q,
    output reg         ce_out_slot,

    // Port A window chain
    input  wire        ca_in_valid,
    input  wire [11:0] ca_in_i,
    input  wire [11:0] ca_in_q,
    input  wire        ca_in_stale,
    output reg         ca_out_valid,
    output reg  [11:0] ca_out_i,
    output reg  [11:0] ca_out_q,
    output reg         ca_out_stale,

    // Port B window chain
    input  wire        cb_in_valid,
    input  wire [11:0] cb_in_i,
    input  wire [11:0] cb_in_q,
    input  wire        cb_in_stale,
    output reg         cb_out_valid,
    output reg  [11:0] cb_out_i,
    output reg  [11:0] cb_out_q,
    output reg         cb_out_stale,

    // Memory BIST
    input  wire        bist_en,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire        bist_men_a,
    input  wire        bist_men_b,
    output wire [31:0] bist_dout_a,
    output wire [31:0] bist_dout_b
);

    // An anchor is launched ANCHOR_WAIT cycles after it passed our write-bus stage. The top must
    // keep WB_LATENCY + EAST_LATENCY + ANCHOR_WAIT + 2 equal to PASS_DELAY, which counts from the
    // cycle the sample is on the west pins, one edge before the port register load and one edge
    // for the launch register. A stage added to the write bus or to a chain without updating
    // these parameters shifts every sample of the ring east by that many cycles while the bench
    // still sees a plausible stream.
    localparam ANCHOR_WAIT = PASS_DELAY - WB_LATENCY - EAST_LATENCY - 2;
    localparam DRAIN_CYCLES = WB_LATENCY + 3;

    localparam [2:0] KIND_NONE       = 3'd0;
    localparam [2:0] KIND_WALK       = 3'd1;
    localparam [2:0] KIND_WALK_EXT   = 3'd2;
    localparam [2:0] KIND_WINDOW     = 3'd3;
    localparam [2:0] KIND_REPLAY     = 3'd4;
    localparam [2:0] KIND_REPLAY_EXT = 3'd5;
    localparam [2:0] KIND_WINDOW_A   = 3'd6;
    localparam [2:0] KIND_WINDOW_B   = 3'd7;

    // Write-bus stage
    always @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            wb_out_valid <= 1'b0;
            wb_out_mark <= 1'b0;
        end else begin
            if (wb_in_valid || wb_out_valid) begin
                wb_out_valid <= wb_in_valid;
            end
            if (wb_in_mark || wb_out_mark) begin
                wb_out_mark <= wb_in_mark;
            end
        end
    end

    always @(posedge clk_chain) begin
        if (wb_in_valid) begin
            wb_out_carrier <= wb_in_carrier;
            wb_out_addr <= wb_in_addr;
            wb_out_word <= wb_in_word;
            wb_out_ext <= wb_in_ext;
            wb_out_ext_word <= wb_in_ext_word;
        end
        if (wb_in_mark) begin
            wb_out_mark_carrier <= wb_in_mark_carrier;
            wb_out_mark_addr <= wb_in_mark_addr;
        end
    end

    wire clear = carrier_clear || !ring_on;
    wire sample_write = wb_out_valid && (wb_out_carrier == CARRIER);
    wire ext_write = sample_write && wb_out_ext;
    wire anchor_write = ext_write && wb_out_ext_word[31];
    wire mark = wb_out_mark && (wb_out_mark_carrier == CARRIER);

    // Newest sample word, for the window readers' live check. A port B read in the cycle of a
    // port A write to the same address takes that write as done, so the start counts as lost.
    reg  [8:0]  write_newest;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            write_newest <= 9'd479;
        end else if (clear) begin
            write_newest <= 9'd479;
        end else if (sample_write) begin
            write_newest <= wb_out_addr;
        end
    end

    wire [8:0] write_last = sample_write ? wb_out_addr : write_newest;

    // Extension write queue
    reg         ext_pending;
    reg  [31:0] ext_word;
    reg  [5:0]  ext_written;

    wire do_ext = !sample_write && ext_pending;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            ext_pending <= 1'b0;
            ext_written <= 6'd0;
        end else if (clear) begin
            ext_pending <= 1'b0;
            ext_written <= 6'd0;
        end else begin
            if (ext_write) begin
                ext_pending <= 1'b1;
            end else if (do_ext) begin
                ext_pending <= 1'b0;
            end
            if (do_ext) begin
                ext_written <= ext_written + 6'd1;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (ext_write) begin
            ext_word <= wb_out_ext_word;
        end
    end

    // Sub-units
    wire        walk_want_prefetch;
    wire [4:0]  walk_prefetch_slot;
    wire        walk_want_read;
    wire [8:0]  walk_read_addr;
    wire        reader_a_want;
    wire [8:0]  reader_a_addr;
    wire        reader_a_stale;
    wire        reader_b_want;
    wire [8:0]  reader_b_addr;
    wire        reader_b_stale;
    wire        replay_want_ext;
    wire [4:0]  replay_ext_slot;
    wire        replay_want_read;
    wire [8:0]  replay_read_addr;
    wire        launch;
    wire [11:0] launch_i;
    wire [11:0] launch_q;
    wire        launch_slot;
    wire        replay_idle;

    // Port A arbitration: sample write, extension write, port A window reader, port B window
    // reader while the replay holds port B, walker. The window reads go ahead of the walker, so
    // that a burst waits only for the carrier's own writes and replay, never for the walker's
    // catch-up after a run of samples in consecutive cycles.
    wire free_a = !sample_write && !ext_pending;
    wire free_b = !replay_want_ext && !replay_want_read;
    wire grant_window_a = free_a && reader_a_want;
    wire grant_window_ba = free_a && !reader_a_want && !free_b && reader_b_want;
    wire walk_a = free_a && !reader_a_want && !grant_window_ba
                  && (walk_want_prefetch || walk_want_read);
    wire access_a = sample_write || do_ext || walk_a || grant_window_a || grant_window_ba;

    // Port B arbitration: replay, port B window reader, port A window reader while writes hold
    // port A, and the walker while port A is taken. Either reader then waits for long only
    // where writes hold port A while the replay holds port B.
    wire grant_window_b = free_b && reader_b_want;
    wire grant_window_ab = free_b && !reader_b_want && !free_a && reader_a_want;
    wire walk_b = free_b && !reader_b_want && !grant_window_ab && !(free_a && !reader_a_want)
                  && (walk_want_prefetch || walk_want_read);
    wire access_b = !free_b || grant_window_b || grant_window_ab || walk_b;
    wire shut_out = !free_a && !free_b;

    // Writes on port A and the replay on port B shut both window readers out. In four or more
    // of eight cycles that flags the ring as running. The history is registered first, since
    // the replay's request comes late in the cycle.
    reg  [7:0]  blocked;
    wire [3:0]  blocked_count = blocked[0] + blocked[1] + blocked[2] + blocked[3]
                                + blocked[4] + blocked[5] + blocked[6] + blocked[7];

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            blocked <= 8'd0;
            ring_running <= 1'b0;
        end else begin
            blocked <= {blocked[6:0], shut_out};
            ring_running <= blocked_count >= 4'd4;
        end
    end

    wire grant_prefetch = (walk_a || walk_b) && walk_want_prefetch;
    wire grant_walk = (walk_a || walk_b) && !walk_want_prefetch;
    wire [8:0] walk_addr = walk_want_prefetch ? {4'b1111, walk_prefetch_slot} : walk_read_addr;
    wire [2:0] walk_kind = walk_want_prefetch ? KIND_WALK_EXT : KIND_WALK;

    reg  [2:0]  kind_a;
    always @(*) begin
        if (walk_a) begin
            kind_a = walk_kind;
        end else if (grant_window_a) begin
            kind_a = KIND_WINDOW;
        end else if (grant_window_ba) begin
            kind_a = KIND_WINDOW_B;
        end else begin
            kind_a = KIND_NONE;
        end
    end

    reg  [2:0]  kind_b;
    always @(*) begin
        if (replay_want_ext) begin
            kind_b = KIND_REPLAY_EXT;
        end else if (replay_want_read) begin
            kind_b = KIND_REPLAY;
        end else if (grant_window_b) begin
            kind_b = KIND_WINDOW;
        end else if (grant_window_ab) begin
            kind_b = KIND_WINDOW_A;
        end else if (walk_b) begin
            kind_b = walk_kind;
        end else begin
            kind_b = KIND_NONE;
        end
    end

    // Macro pin registers
    reg         a_men;
    reg         a_wen;
    reg         a_ren;
    reg  [8:0]  a_addr;
    reg  [31:0] a_din;
    reg         b_men;
    reg  [8:0]  b_addr;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
            a_wen <= 1'b0;
            a_ren <= 1'b0;
            b_men <= 1'b0;
        end else begin
            a_men <= ring_on && access_a;
            a_wen <= sample_write || do_ext;
            a_ren <= walk_a || grant_window_a || grant_window_ba;
            b_men <= ring_on && access_b;
        end
    end

    always @(posedge clk_ring) begin
        if (sample_write) begin
            a_addr <= wb_out_addr;
            a_din <= wb_out_word;
        end else if (do_ext) begin
            a_addr <= {4'b1111, ext_written[4:0]};
            a_din <= ext_word;
        end else if (walk_a) begin
            a_addr <= walk_addr;
        end else if (grant_window_a) begin
            a_addr <= reader_a_addr;
        end else if (grant_window_ba) begin
            a_addr <= reader_b_addr;
        end
        if (replay_want_ext) begin
            b_addr <= {4'b1111, replay_ext_slot};
        end else if (replay_want_read) begin
            b_addr <= replay_read_addr;
        end else if (grant_window_b) begin
            b_addr <= reader_b_addr;
        end else if (grant_window_ab) begin
            b_addr <= reader_a_addr;
        end else if (walk_b) begin
            b_addr <= walk_addr;
        end
    end

    // Read kinds travel with the access to the capture registers at the DOUT pins
    reg  [2:0]  a_kind_pin;
    reg  [2:0]  a_kind_mem;
    reg  [2:0]  a_kind_cap;
    reg  [2:0]  b_kind_pin;
    reg  [2:0]  b_kind_mem;
    reg  [2:0]  b_kind_cap;
    reg         a_bist_read;
    reg         b_bist_read;
    reg  [31:0] a_cap;
    reg  [31:0] b_cap;
    wire [31:0] a_dout;
    wire [31:0] b_dout;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            a_kind_pin <= KIND_NONE;
            a_kind_mem <= KIND_NONE;
            a_kind_cap <= KIND_NONE;
            b_kind_pin <= KIND_NONE;
            b_kind_mem <= KIND_NONE;
            b_kind_cap <= KIND_NONE;
            a_bist_read <= 1'b0;
            b_bist_read <= 1'b0;
        end else if (clear) begin
            a_kind_pin <= KIND_NONE;
            a_kind_mem <= KIND_NONE;
            a_kind_cap <= KIND_NONE;
            b_kind_pin <= KIND_NONE;
            b_kind_mem <= KIND_NONE;
            b_kind_cap <= KIND_NONE;
            a_bist_read <= bist_en && bist_men_a && bist_ren;
            b_bist_read <= bist_en && bist_men_b && bist_ren;
        end else begin
            a_kind_pin <= kind_a;
            a_kind_mem <= a_kind_pin;
            a_kind_cap <= a_kind_mem;
            b_kind_pin <= kind_b;
            b_kind_mem <= b_kind_pin;
            b_kind_cap <= b_kind_mem;
            a_bist_read <= bist_en && bist_men_a && bist_ren;
            b_bist_read <= bist_en && bist_men_b && bist_ren;
        end
    end

    // DOUT goes straight into these registers, nothing else fits in that cycle
    always @(posedge clk_ring) begin
        if (a_kind_mem != KIND_NONE || a_bist_read) begin
            a_cap <= a_dout;
        end
        if (b_kind_mem != KIND_NONE || b_bist_read) begin
            b_cap <= b_dout;
        end
    end

    assign bist_dout_a = a_cap;
    assign bist_dout_b = b_cap;

    // The walker's reads come back in issue order on either port
    wire walk_data_a = (a_kind_cap == KIND_WALK) || (a_kind_cap == KIND_WALK_EXT);
    wire walk_data = walk_data_a || (b_kind_cap == KIND_WALK) || (b_kind_cap == KIND_WALK_EXT);
    wire [31:0] walk_word = walk_data_a ? a_cap : b_cap;

    ring_walker u_walker (
        .clk_ring       (clk_ring),
        .rst_n          (rst_n),
        .clear          (clear),
        .now            (now),
        .sample_write   (sample_write),
        .ext_written    (ext_written),
        .ext_pending    (ext_pending),
        .pending_owner  (ext_word[24:16]),
        .mark           (mark),
        .mark_addr      (wb_out_mark_addr),
        .want_prefetch  (walk_want_prefetch),
        .prefetch_slot  (walk_prefetch_slot),
        .want_read      (walk_want_read),
        .read_addr      (walk_read_addr),
        .grant_prefetch (grant_prefetch),
        .grant_read     (grant_walk),
        .data_prefetch  (walk_data && (a_kind_cap == KIND_WALK_EXT || b_kind_cap == KIND_WALK_EXT)),
        .data_read      (a_kind_cap == KIND_WALK || b_kind_cap == KIND_WALK),
        .data_word      (walk_word),
        .marked_valid   (marked_valid),
        .marked_time    (marked_time),
        .marked_addr    (marked_addr),
        .marked_unknown (marked_unknown),
        .marked_take    (marked_take)
    );

    ring_replay #(
        .ANCHOR_WAIT (ANCHOR_WAIT)
    ) u_replay (
        .clk_ring      (clk_ring),
        .rst_n         (rst_n),
        .clear         (clear),
        .ring_on       (ring_on),
        .sample_write  (sample_write),
        .anchor_write  (anchor_write),
        .ext_written   (ext_written),
        .want_ext      (replay_want_ext),
        .ext_slot_addr (replay_ext_slot),
        .want_read     (replay_want_read),
        .read_addr     (replay_read_addr),
        .data_ext      (b_kind_cap == KIND_REPLAY_EXT),
        .data_read     (b_kind_cap == KIND_REPLAY),
        .data_word     (b_cap),
        .launch        (launch),
        .launch_i      (launch_i),
        .launch_q      (launch_q),
        .launch_slot   (launch_slot),
        .freed         (freed),
        .ext_freed     (ext_freed),
        .idle          (replay_idle)
    );

    // Window words come back in issue order from either port
    wire window_a_data = (a_kind_cap == KIND_WINDOW) || (b_kind_cap == KIND_WINDOW_A);
    wire [31:0] window_a_word = (b_kind_cap == KIND_WINDOW_A) ? b_cap : a_cap;
    wire window_b_data = (b_kind_cap == KIND_WINDOW) || (a_kind_cap == KIND_WINDOW_B);
    wire [31:0] window_b_word = (a_kind_cap == KIND_WINDOW_B) ? a_cap : b_cap;

    ring_reader u_reader_a (
        .clk_ring     (clk_ring),
        .rst_n        (rst_n),
        .clear        (clear || (ea_abort && (ea_carrier == CARRIER))),
        .command      (ea_valid && (ea_carrier == CARRIER)),
        .command_addr (ea_addr),
        .write_last   (write_last),
        .want         (reader_a_want),
        .addr         (reader_a_addr),
        .grant        (grant_window_a || grant_window_ab),
        .data         (window_a_data),
        .stale        (reader_a_stale)
    );

    ring_reader u_reader_b (
        .clk_ring     (clk_ring),
        .rst_n        (rst_n),
        .clear        (clear || (eb_abort && (eb_carrier == CARRIER))),
        .command      (eb_valid && (eb_carrier == CARRIER)),
        .command_addr (eb_addr),
        .write_last   (write_last),
        .want         (reader_b_want),
        .addr         (reader_b_addr),
        .grant        (grant_window_b || grant_window_ba),
        .data         (window_b_data),
        .stale        (reader_b_stale)
    );

    sram_2p_512x32 u_sram (
        .clk         (clk_ring),
        .rst_n       (rst_n),
        .men_allowed (ring_on),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_dout      (a_dout),
        .b_men       (b_men),
        .b_ren       (1'b1),
        .b_addr      (b_addr),
        .b_dout      (b_dout),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men_a),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  ({32{bist_data}}),
        .a_bist_bm   ({32{1'b1}}),
        .b_bist_en   (bist_en),
        .b_bist_men  (bist_men_b),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  ({32{bist_data}}),
        .b_bist_bm   ({32{1'b1}})
    );

    // Drain of the write pipeline after the west filter closes
    reg        open_q;
    reg  [4:0] drain;
    reg        empty_q;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            drain <= 5'd0;
            empty_q <= 1'b1;
        end else begin
            open_q <= carrier_open;
            if (open_q) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != 5'd0) begin
                drain <= drain - 5'd1;
            end
            empty_q <= (drain == 5'd0) && !open_q && replay_idle && !sample_write;
        end
    end

    assign ring_empty = empty_q;

    // Local words of the three return chains
    wire window_a = ring_on && window_a_data;
    wire window_b = ring_on && window_b_data;

    // East chain stage
    always @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            ce_out_valid <= 1'b0;
        end else if (launch || ce_in_valid || ce_out_valid) begin
            ce_out_valid <= launch || ce_in_valid;
        end
    end

    always @(posedge clk_chain) begin
        if (launch) begin
            ce_out_i <= launch_i;
            ce_out_q <= launch_q;
            ce_out_slot <= launch_slot;
        end else if (ce_in_valid) begin
            ce_out_i <= ce_in_i;
            ce_out_q <= ce_in_q;
            ce_out_slot <= ce_in_slot;
        end
    end

    // Carrier number on the east chain. A row's chain holds only the carriers of this ring
    // and the rings west of it, so bit 2 is always the row's own, bit 0 is stored from the
    // second ring of a row on and bit 1 from the third.
    localparam [2:0] OWN_CARRIER = CARRIER;
    localparam ROW_POSITION = CARRIER % 4;

    assign ce_out_carrier[2] = OWN_CARRIER[2];

    generate
        if (ROW_POSITION >= 1) begin : chain_carrier0
            reg carrier0;

            always @(posedge clk_chain) begin
                if (launch)
                    carrier0 <= OWN_CARRIER[0];
                else if (ce_in_valid)
                    carrier0 <= ce_in_carrier[0];
            end

            assign ce_out_carrier[0] = carrier0;
        end else begin : own_carrier0
            assign ce_out_carrier[0] = OWN_CARRIER[0];
        end

        if (ROW_POSITION >= 2) begin : chain_carrier1
            reg carrier1;

            always @(posedge clk_chain) begin
                if (launch)
                    carrier1 <= OWN_CARRIER[1];
                else if (ce_in_valid)
                    carrier1 <= ce_in_carrier[1];
            end

            assign ce_out_carrier[1] = carrier1;
        end else begin : own_carrier1
            assign ce_out_carrier[1] = OWN_CARRIER[1];
        end
    endgenerate

    // Port A chain stage
    always @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            ca_out_valid <= 1'b0;
        end else if (window_a || ca_in_valid || ca_out_valid) begin
            ca_out_valid <= window_a || ca_in_valid;
        end
    end

    always @(posedge clk_chain) begin
        if (window_a) begin
            ca_out_i <= window_a_word[31:20];
            ca_out_q <= window_a_word[19:8];
            ca_out_stale <= reader_a_stale;
        end else if (ca_in_valid) begin
            ca_out_i <= ca_in_i;
            ca_out_q <= ca_in_q;
            ca_out_stale <= ca_in_stale;
        end
    end

    // Port B chain stage
    always @(posedge clk_chain or negedge rst_n) begin
        if (!rst_n) begin
            cb_out_valid <= 1'b0;
        end else if (window_b || cb_in_valid || cb_out_valid) begin
            cb_out_valid <= window_b || cb_in_valid;
        end
    end

    always @(posedge clk_chain) begin
        if (window_b) begin
            cb_out_i <= window_b_word[31:20];
            cb_out_q <= window_b_word[19:8];
            cb_out_stale <= reader_b_stale;
        end else if (cb_in_valid) begin
            cb_out_i <= cb_in_i;
            cb_out_q <= cb_in_q;
            cb_out_stale <= cb_in_stale;
        end
    end

    // Distinct east times keep the chains free of collisions
    always @(posedge clk_chain) begin
        if (rst_n) begin
            assert (!(launch && ce_in_valid))
                else $error("%m: east chain collision");
            assert (!(window_a && ca_in_valid))
                else $error("%m: port A chain collision");
            assert (!(window_b && cb_in_valid))
                else $error("%m: port B chain collision");
        end
    end

    always @(posedge clk_ring) begin
        if (rst_n && ext_write) begin
            assert (!ext_pending || do_ext)
                else $error("%m: extension write queue overflow");
        end
    end

endmodule

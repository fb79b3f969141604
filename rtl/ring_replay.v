// Replay of one capture ring into the east chain. Sample words are read ahead on port B into a
// four-entry queue, each with its delta, and a sample is launched when the cycles since the
// previous launch equal its delta, so the spacing of the write timeline is reproduced exactly. An anchor (first sample after enable or after a long
// silence) is due a fixed number of cycles after it passed the write-bus stage.
module ring_replay #(
    parameter ANCHOR_WAIT = 3830
) (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        ring_on,

    // Writes seen at the write-bus stage
    input  wire        sample_write,
    input  wire        anchor_write,
    input  wire [5:0]  ext_written,

    // Port B requests (always granted)
    output wire        want_ext,
    output wire [4:0]  ext_slot_addr,
    output wire        want_read,
    output wire [8:0]  read_addr,

    // Port B read data
    input  wire        data_ext,
    input  wire        data_read,
    input  wire [31:0] data_word,

    // Launch into the east chain
    output wire        launch,
    output wire [11:0] launch_i,
    output wire [11:0] launch_q,
    output wire        launch_slot,

    // Occupancy
    output reg         freed,
    output reg         ext_freed,
    output wire        idle
);

    localparam DEPTH = 4;
    localparam [11:0] ANCHOR_OFFSET = ANCHOR_WAIT;

    reg  [11:0] tick;
    reg  [11:0] anchor_due;
    reg  [11:0] since;
    reg  [8:0]  rp;
    reg  [8:0]  count;
    reg  [5:0]  ext_slot;
    reg         ext_busy;
    reg  [1:0]  ext_target;
    reg  [1:0]  in_flight;

    // Queue of read-ahead samples
    reg  [1:0]  head;
    reg  [2:0]  fill;
    reg  [3:0]  entry_ext;
    reg  [3:0]  entry_anchor;
    reg  [11:0] entry_delta [0:3];
    reg  [24:0] entry_sample [0:3];

    // Launch of the head entry
    // Cycles since the last launch are counted, so a sample is due when its delta equals the
    // count and no adder sits in the launch path
    wire        head_ready = (fill != 3'd0) && !entry_ext[head];
    wire        head_anchor = entry_anchor[head];
    wire [11:0] head_delta = entry_delta[head];
    wire        head_due = head_anchor ? (anchor_due == tick) : (head_delta == since);
    assign launch = ring_on && head_ready && head_due;
    assign launch_i = entry_sample[head][24:13];
    assign launch_q = entry_sample[head][12:1];
    assign launch_slot = entry_sample[head][0];

    // A launch frees its entry in the same cycle, which keeps one read per cycle going with
    // four entries when samples are due back to back.
    wire [2:0] reserved = fill + {1'b0, in_flight};
    wire       room = (reserved < DEPTH) || launch;

    // Oldest entry that still waits for its extension word
    wire [1:0] slot1 = head + 2'd1;
    wire [1:0] slot2 = head + 2'd2;
    wire [1:0] slot3 = head + 2'd3;
    wire       pending0 = (fill > 3'd0) && entry_ext[head];
    wire       pending1 = (fill > 3'd1) && entry_ext[slot1];
    wire       pending2 = (fill > 3'd2) && entry_ext[slot2];
    wire       pending3 = (fill > 3'd3) && entry_ext[slot3];
    wire       pending = pending0 || pending1 || pending2 || pending3;
    wire [1:0] pending_slot = pending0 ? head : pending1 ? slot1 : pending2 ? slot2 : slot3;

    assign want_ext = pending && !ext_busy && (ext_slot != ext_written);
    assign ext_slot_addr = ext_slot[4:0];
    assign want_read = !want_ext && (count != 9'd0) && room;
    assign read_addr = rp;
    assign idle = (count == 9'd0) && (fill == 3'd0) && (in_flight == 2'd0);

    wire [1:0] tail = head + fill[1:0];
    wire [8:0] rp_next = (rp == 9'd479) ? 9'd0 : rp + 9'd1;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            tick <= 12'd0;
        end else begin
            tick <= tick + 12'd1;
        end
    end

    always @(posedge clk_ring) begin
        if (anchor_write) begin
            anchor_due <= tick + ANCHOR_OFFSET;
        end
    end

    // Read pointer, unread count and reads in flight
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            rp <= 9'd0;
            count <= 9'd0;
            in_flight <= 2'd0;
            ext_slot <= 6'd0;
            ext_busy <= 1'b0;
            ext_target <= 2'd0;
            freed <= 1'b0;
            ext_freed <= 1'b0;
        end else if (clear) begin
            rp <= 9'd0;
            count <= 9'd0;
            in_flight <= 2'd0;
            ext_slot <= 6'd0;
            ext_busy <= 1'b0;
            ext_target <= 2'd0;
            freed <= 1'b0;
            ext_freed <= 1'b0;
        end else begin
            freed <= want_read;
            ext_freed <= want_ext;
            if (want_read) begin
                rp <= rp_next;
            end
            if (sample_write && !want_read) begin
                count <= count + 9'd1;
            end else if (want_read && !sample_write) begin
                count <= count - 9'd1;
            end
            if (want_read && !data_read) begin
                in_flight <= in_flight + 2'd1;
            end else if (data_read && !want_read) begin
                in_flight <= in_flight - 2'd1;
            end
            if (want_ext) begin
                ext_slot <= ext_slot + 6'd1;
                ext_busy <= 1'b1;
                ext_target <= pending_slot;
            end else if (data_ext) begin
                ext_busy <= 1'b0;
            end
        end
    end

    // Queue control
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            fill <= 3'd0;
            entry_ext <= 4'd0;
            entry_anchor <= 4'd0;
            since <= 12'd0;
        end else if (clear) begin
            head <= 2'd0;
            fill <= 3'd0;
            entry_ext <= 4'd0;
            entry_anchor <= 4'd0;
        end else begin
            if (launch) begin
                head <= head + 2'd1;
                since <= 12'd1;
            end else begin
                since <= since + 12'd1;
            end
            if (data_read && !launch) begin
                fill <= fill + 3'd1;
            end else if (launch && !data_read) begin
                fill <= fill - 3'd1;
            end
            if (data_read) begin
                entry_ext[tail] <= (data_word[6:0] == 7'd0);
                entry_anchor[tail] <= 1'b0;
            end
            if (data_ext) begin
                entry_ext[ext_target] <= 1'b0;
                entry_anchor[ext_target] <= data_word[31];
            end
        end
    end

    always @(posedge clk_ring) begin
        if (data_read) begin
            entry_delta[tail] <= {5'd0, data_word[6:0]};
            entry_sample[tail] <= data_word[31:7];
        end
        if (data_ext) begin
            entry_delta[ext_target] <= data_word[11:0];
        end
    end

    // A head entry whose due time has passed would wait a whole lap of the counter, so we check
    // that every ready head is due within one pass-through delay
    always @(posedge clk_ring) begin
        if (rst_n && ring_on && head_ready) begin
            assert (head_anchor ? (anchor_due - tick < 12'd3968) : (head_delta - since < 12'd3968))
                else $error("%m: sample launched late");
        end
        if (rst_n && launch) begin
            assert (!(data_ext && ext_target == head))
                else $error("%m: extension word arrived for a sample being launched");
        end
        if (rst_n && data_ext) begin
            assert (data_word[31] || data_word[15:0] >= 16'd128)
                else $error("%m: extension word with a short delta");
        end
    end

endmodule

// Lag walker of one capture ring. It reads the carrier's sample words in order, a fixed number
// of samples behind the writes, and adds up their deltas into arrival times, so that the time of
// a marked burst start can be given to the estimator queue. It reads on port A, or on port B
// while sample writes hold port A. Extension words are prefetched into a register as soon as
// they are written, because the walker can trail by more entries than the extension ring holds.
module ring_walker (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        clear,

    // Writes seen at the write-bus stage
    input  wire        sample_write,
    input  wire [5:0]  ext_written,
    input  wire        ext_pending,
    input  wire [8:0]  pending_owner,
    input  wire        mark,
    input  wire [8:0]  mark_addr,

    // Port requests and grants
    output wire        want_prefetch,
    output wire [4:0]  prefetch_slot,
    output wire        want_read,
    output wire [8:0]  read_addr,
    input  wire        grant_prefetch,
    input  wire        grant_read,

    // Read data, in issue order
    input  wire        data_prefetch,
    input  wire        data_read,
    input  wire [31:0] data_word,

    // Marked arrival time
    output reg         marked_valid,
    output reg  [15:0] marked_time,
    output reg  [8:0]  marked_addr,
    output reg         marked_unknown,
    input  wire        marked_take
);

    // A sample is walked once no mark can still name it. The mark of sample X comes with sample
    // X+32 and reaches the ring five cycles after it, so we wait for 40 more samples, or for 32
    // more and a quiet write bus. When both ports stay busy for hundreds of cycles the writes can
    // lap the walker, and its times are then reported unknown until the next anchor.
    localparam TRAIL_BUSY  = 40;
    localparam TRAIL_QUIET = 33;
    localparam QUIET_CYCLES = 8;

    reg  [8:0]  issue_addr;
    reg  [8:0]  decode_addr;
    reg  [9:0]  unwalked;
    reg  [3:0]  quiet;
    reg  [5:0]  ext_slot;
    reg         ext_valid;
    reg  [31:0] ext_word;
    reg         ext_owner_issued;
    reg         prefetch_busy;
    reg  [15:0] walk_time;
    reg         walk_known;
    reg         mark0_valid;
    reg  [8:0]  mark0_addr;
    reg         mark1_valid;
    reg  [8:0]  mark1_addr;

    wire [8:0] ext_owner = ext_word[24:16];

    // Issue rules
    wire trail_ok = (unwalked >= TRAIL_BUSY) || (unwalked >= TRAIL_QUIET && quiet >= QUIET_CYCLES);
    // An extension word still waiting for port A belongs to the newest sample, so it only
    // holds the walker back when the walker has caught up with that sample
    wire ext_outstanding = (ext_slot != ext_written) || prefetch_busy || (ext_pending && issue_addr == pending_owner);
    wire ext_ready = ext_valid ? !ext_owner_issued : !ext_outstanding;

    assign want_prefetch = !ext_valid && !prefetch_busy && (ext_slot != ext_written);
    assign prefetch_slot = ext_slot[4:0];
    assign want_read = trail_ok && ext_ready;
    assign read_addr = issue_addr;

    // Decode of a returned sample word
    wire [6:0]  delta = data_word[6:0];
    wire        owner_match = ext_valid && (ext_owner == decode_addr);
    wire [9:0]  owner_distance = {1'b0, decode_addr} - {1'b0, ext_owner};
    wire [9:0]  owner_wrapped = owner_distance[9] ? owner_distance + 10'd480 : owner_distance;
    wire        owner_behind = ext_valid && !owner_match && (owner_wrapped < 10'd240);
    wire        use_ext = (delta == 7'd0) && owner_match;
    wire        drop_ext = owner_match || ((delta == 7'd0) && owner_behind);
    wire        anchor = use_ext && ext_word[31];
    wire [15:0] step = use_ext ? ext_word[15:0] : {9'd0, delta};
    wire [15:0] next_time = anchor ? ext_word[15:0] : walk_time + step;
    wire        lapped = unwalked > 10'd480;
    wire        next_known = anchor || (walk_known && !lapped && (delta != 7'd0 || use_ext));
    wire        hit = data_read && mark0_valid && (mark0_addr == decode_addr);

    wire [8:0] issue_next = (issue_addr == 9'd479) ? 9'd0 : issue_addr + 9'd1;
    wire [8:0] decode_next = (decode_addr == 9'd479) ? 9'd0 : decode_addr + 9'd1;

    // Pointers and counts
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            issue_addr <= 9'd0;
            decode_addr <= 9'd0;
            unwalked <= 10'd0;
            quiet <= 4'd0;
        end else if (clear) begin
            issue_addr <= 9'd0;
            decode_addr <= 9'd0;
            unwalked <= 10'd0;
            quiet <= 4'd0;
        end else begin
            if (grant_read) begin
                issue_addr <= issue_next;
            end
            if (data_read) begin
                decode_addr <= decode_next;
            end
            if (sample_write && !grant_read) begin
                unwalked <= unwalked + 10'd1;
            end else if (grant_read && !sample_write) begin
                unwalked <= unwalked - 10'd1;
            end
            if (sample_write) begin
                quiet <= 4'd0;
            end else if (quiet != 4'd15) begin
                quiet <= quiet + 4'd1;
            end
        end
    end

    // Extension prefetch register
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            ext_slot <= 6'd0;
            ext_valid <= 1'b0;
            ext_owner_issued <= 1'b0;
            prefetch_busy <= 1'b0;
        end else if (clear) begin
            ext_slot <= 6'd0;
            ext_valid <= 1'b0;
            ext_owner_issued <= 1'b0;
            prefetch_busy <= 1'b0;
        end else begin
            if (grant_prefetch) begin
                ext_slot <= ext_slot + 6'd1;
                prefetch_busy <= 1'b1;
            end
            if (data_prefetch) begin
                prefetch_busy <= 1'b0;
                ext_valid <= 1'b1;
                ext_owner_issued <= 1'b0;
            end else if (data_read && drop_ext) begin
                ext_valid <= 1'b0;
                ext_owner_issued <= 1'b0;
            end else if (grant_read && ext_valid && (issue_addr == ext_owner)) begin
                ext_owner_issued <= 1'b1;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (data_prefetch) begin
            ext_word <= data_word;
        end
    end

    // Arrival time of the last walked sample
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            walk_time <= 16'd0;
            walk_known <= 1'b0;
        end else if (clear) begin
            walk_time <= 16'd0;
            walk_known <= 1'b0;
        end else if (data_read) begin
            walk_time <= next_time;
            walk_known <= next_known;
        end else if (lapped) begin
            walk_known <= 1'b0;
        end
    end

    // Pending marks
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            mark0_valid <= 1'b0;
            mark1_valid <= 1'b0;
        end else if (clear) begin
            mark0_valid <= 1'b0;
            mark1_valid <= 1'b0;
        end else if (hit) begin
            mark0_valid <= mark1_valid || mark;
            mark1_valid <= mark1_valid && mark;
        end else if (mark) begin
            mark0_valid <= 1'b1;
            mark1_valid <= mark0_valid;
        end
    end

    always @(posedge clk_ring) begin
        if (hit) begin
            mark0_addr <= mark1_valid ? mark1_addr : mark_addr;
            mark1_addr <= mark_addr;
        end else if (mark && !mark0_valid) begin
            mark0_addr <= mark_addr;
        end else if (mark) begin
            mark1_addr <= mark_addr;
        end
    end

    // Marked time for the estimator queue
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            marked_valid <= 1'b0;
        end else if (clear) begin
            marked_valid <= 1'b0;
        end else if (hit) begin
            marked_valid <= 1'b1;
        end else if (marked_take) begin
            marked_valid <= 1'b0;
        end
    end

    always @(posedge clk_ring) begin
        if (hit) begin
            marked_time <= next_time;
            marked_addr <= decode_addr;
            marked_unknown <= !next_known;
        end
    end

endmodule

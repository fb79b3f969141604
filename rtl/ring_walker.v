// Walker of one capture ring. It reads the carrier's sample words in order on port A (or on
// port B while sample writes hold port A), a few samples behind the writes, and adds up the
// deltas, extension deltas and anchors into arrival times. A mark usually comes after the walk
// has passed its sample, so a backward read then takes the words from the walk's position back
// to the sample and subtracts their deltas. Extension words are prefetched as soon as they are
// written, because a stalled walk can trail by more entries than the extension ring holds.
module ring_walker (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [15:0] now,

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

    // The walk keeps the cadence of port A reads that a walk 32 samples further back had, reading
    // when 8 samples wait, or when 1 waits and the write bus has been quiet for 8 cycles. Since
    // it never stops short of the writes on a quiet bus, the port rule keeps it within the ring.
    localparam TRAIL_BUSY = 8;
    localparam TRAIL_QUIET = 1;
    localparam QUIET_CYCLES = 8;
    localparam [9:0] RING_WORDS = 10'd480;
    localparam [8:0] AGE_LIMIT = 9'd511;
    // A backward read that has seen this many writes takes the ports ahead of the walk
    localparam [6:0] BACK_PATIENCE = 7'd64;
    // A time older than this is late, and stays so however long it is held afterwards
    localparam [15:0] LATE_AGE = 16'd3776;

    // Forward walk
    reg  [8:0]  issue_addr;
    reg  [8:0]  decode_addr;
    reg  [9:0]  unwalked;
    reg  [9:0]  undecoded;
    reg  [3:0]  quiet;
    reg  [5:0]  ext_slot;
    reg  [5:0]  ext_used;
    reg         ext_valid;
    reg  [31:0] ext_word;
    reg         ext_owner_issued;
    reg         prefetch_busy;
    reg  [15:0] walk_time;
    reg         walk_known;

    // Last anchor walked
    reg  [8:0]  anchor_age;
    reg  [15:0] anchor_before;
    reg         anchor_before_known;
    reg  [5:0]  anchor_slot;

    // Marks ahead of the walk
    reg         mark0_valid;
    reg  [8:0]  mark0_addr;
    reg         mark1_valid;
    reg  [8:0]  mark1_addr;

    // Backward read of a passed mark
    reg         back_busy;
    reg  [8:0]  back_mark;
    reg  [8:0]  back_addr;
    reg  [8:0]  back_words;
    reg  [8:0]  back_span;
    reg  [5:0]  back_slot;
    reg  [8:0]  back_ext;
    reg  [8:0]  back_room;
    reg  [15:0] back_time;
    reg         back_known;
    reg  [2:0]  back_flight;
    reg  [6:0]  back_writes;
    reg         back_old;
    reg  [11:0] back_span_time;

    function [8:0] ring_sub;
        input [8:0] a;
        input [8:0] b;
        reg   [9:0] d;
        begin
            d = {1'b0, a} - {1'b0, b};
            ring_sub = d[9] ? d[8:0] + 9'd480 : d[8:0];
        end
    endfunction

    wire [8:0] ext_owner = ext_word[24:16];
    // An extension word still waiting for port A belongs to the newest sample, so it only
    // holds the walker back when the walker has caught up with that sample
    wire ext_outstanding = (ext_slot != ext_written) || prefetch_busy || (ext_pending && issue_addr == pending_owner);
    wire ext_ready = ext_valid ? !ext_owner_issued : !ext_outstanding;
    wire trail_ok = (unwalked >= TRAIL_BUSY) || (unwalked >= TRAIL_QUIET && quiet >= QUIET_CYCLES);
    // A read of the word that this cycle's write replaces would meet the write in the macro
    wire read_ready = trail_ok && !(unwalked >= RING_WORDS && sample_write);
    // The walk waits at a mark ahead while an older mark's backward read runs, so that the
    // times leave in mark order
    wire mark_blocked = back_busy && mark0_valid && (issue_addr == mark0_addr);
    wire walk_want_read = read_ready && ext_ready && !mark_blocked;
    wire walk_want_prefetch = !ext_valid && !prefetch_busy && (ext_slot != ext_written);
    wire walk_want = walk_want_read || walk_want_prefetch;

    // A backward read takes the cycles that the walk leaves, on port B while writes hold port A
    // and on port A only on a quiet bus, so that it delays neither the walk nor the estimator's
    // window reads unless it has waited too long
    wire back_request = back_busy && (back_words != 9'd0 || back_ext != 9'd0);
    wire back_late = back_writes >= BACK_PATIENCE;
    wire back_turn = back_request
                     && (back_late || (!walk_want && (sample_write || ext_pending || quiet >= QUIET_CYCLES)));
    wire back_grant = back_turn && (grant_read || grant_prefetch);
    wire back_data = back_flight[2];
    wire walk_read = data_read && !back_data;
    wire walk_prefetch = data_prefetch && !back_data;
    wire [5:0] back_slot_next = back_slot - 6'd1;

    assign want_prefetch = back_turn ? (back_ext != 9'd0) : walk_want_prefetch;
    assign prefetch_slot = back_turn ? back_slot_next[4:0] : ext_slot[4:0];
    assign want_read = back_turn ? (back_words != 9'd0) : walk_want_read;
    assign read_addr = back_turn ? back_addr : issue_addr;

    wire walk_grant_prefetch = grant_prefetch && !back_turn;
    wire walk_grant_read = grant_read && !back_turn;

    // Decode of a returned sample word
    wire [6:0]  delta = data_word[6:0];
    wire        owner_match = ext_valid && (ext_owner == decode_addr);
    wire        owner_behind = ext_valid && !owner_match && (ring_sub(decode_addr, ext_owner) < 9'd240);
    wire        use_ext = (delta == 7'd0) && owner_match;
    wire        drop_ext = owner_match || ((delta == 7'd0) && owner_behind);
    wire        anchor = use_ext && ext_word[31];
    wire [15:0] step = use_ext ? ext_word[15:0] : {9'd0, delta};
    wire [15:0] next_time = anchor ? ext_word[15:0] : walk_time + step;
    wire        lapped = unwalked > RING_WORDS;
    wire        next_known = anchor || (walk_known && !lapped && (delta != 7'd0 || use_ext));
    wire        hit = walk_read && mark0_valid && (mark0_addr == decode_addr);

    wire [8:0] issue_next = (issue_addr == 9'd479) ? 9'd0 : issue_addr + 9'd1;
    wire [8:0] decode_next = (decode_addr == 9'd479) ? 9'd0 : decode_addr + 9'd1;

    // A new mark is ahead when its sample is written and not yet decoded, is taken now when this
    // cycle decodes it, and has been passed otherwise
    wire [8:0] mark_offset = ring_sub(mark_addr, decode_addr);
    wire       mark_ahead = {1'b0, mark_offset} < undecoded;
    wire       mark_now = mark && walk_read && (mark_addr == decode_addr);
    wire       mark_wait = mark && mark_ahead && !mark_now;
    wire       mark_back = mark && !mark_ahead;

    // Backward read, from the last walked sample, or from the one before the last anchor when
    // that anchor lies between the mark and the walk, since an anchor's word holds no delta
    wire [8:0] back_all = 9'd479 - mark_offset;
    wire       anchor_between = anchor_age < back_all;
    wire [8:0] back_skip = anchor_between ? anchor_age + 9'd2 : 9'd1;
    // Writes left before the word after the marked sample is overwritten
    wire [9:0] room_left = {1'b0, mark_offset} - undecoded;
    wire [8:0] room = room_left[8:0] + 9'd1;
    wire [8:0] owner_offset = ring_sub(data_word[24:16], back_mark);
    wire       owner_outside = (owner_offset == 9'd0) || (owner_offset > back_span);
    wire [15:0] back_step = (back_data && data_read) ? {9'd0, data_word[6:0]}
                          : (back_data && data_prefetch) ? data_word[15:0] : 16'd0;
    wire [16:0] back_span_sum = {5'd0, back_span_time} + {1'b0, back_step};
    // A mark taken by the walk in the same cycle goes first, and the backward result a cycle later
    wire       back_done = back_busy && back_words == 9'd0 && back_ext == 9'd0 && back_flight == 3'b000
                           && !hit && !mark_now;

    // Pointers and counts
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            issue_addr <= 9'd0;
            decode_addr <= 9'd0;
            unwalked <= 10'd0;
            undecoded <= 10'd0;
            quiet <= 4'd0;
        end else if (clear) begin
            issue_addr <= 9'd0;
            decode_addr <= 9'd0;
            unwalked <= 10'd0;
            undecoded <= 10'd0;
            quiet <= 4'd0;
        end else begin
            if (walk_grant_read) begin
                issue_addr <= issue_next;
            end
            if (walk_read) begin
                decode_addr <= decode_next;
            end
            if (sample_write && !walk_grant_read) begin
                unwalked <= unwalked + 10'd1;
            end else if (walk_grant_read && !sample_write) begin
                unwalked <= unwalked - 10'd1;
            end
            if (sample_write && !walk_read) begin
                undecoded <= undecoded + 10'd1;
            end else if (walk_read && !sample_write) begin
                undecoded <= undecoded - 10'd1;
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
            ext_used <= 6'd0;
            ext_valid <= 1'b0;
            ext_owner_issued <= 1'b0;
            prefetch_busy <= 1'b0;
        end else if (clear) begin
            ext_slot <= 6'd0;
            ext_used <= 6'd0;
            ext_valid <= 1'b0;
            ext_owner_issued <= 1'b0;
            prefetch_busy <= 1'b0;
        end else begin
            if (walk_grant_prefetch) begin
                ext_slot <= ext_slot + 6'd1;
                prefetch_busy <= 1'b1;
            end
            if (walk_read && use_ext) begin
                ext_used <= ext_slot;
            end
            if (walk_prefetch) begin
                prefetch_busy <= 1'b0;
                ext_valid <= 1'b1;
                ext_owner_issued <= 1'b0;
            end else if (walk_read && drop_ext) begin
                ext_valid <= 1'b0;
                ext_owner_issued <= 1'b0;
            end else if (walk_grant_read && ext_valid && (issue_addr == ext_owner)) begin
                ext_owner_issued <= 1'b1;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (walk_prefetch) begin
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
        end else if (walk_read) begin
            walk_time <= next_time;
            walk_known <= next_known;
        end else if (lapped) begin
            walk_known <= 1'b0;
        end
    end

    // The last walked sample ages while the carrier is silent. A sample is walked within the
    // walk's lag of its write, far below the late age, so a newly walked time starts young, and
    // a check in every cycle marks it old long before the age wraps at 65,536.
    reg         walk_old;
    wire [15:0] walk_age = now - walk_time;
    wire        walk_aged = walk_old || walk_age > LATE_AGE;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            walk_old <= 1'b0;
        end else if (clear || walk_read) begin
            walk_old <= 1'b0;
        end else if (walk_aged) begin
            walk_old <= 1'b1;
        end
    end

    // Last anchor
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            anchor_age <= AGE_LIMIT;
        end else if (clear) begin
            anchor_age <= AGE_LIMIT;
        end else if (walk_read && anchor) begin
            anchor_age <= 9'd0;
        end else if (walk_read && anchor_age != AGE_LIMIT) begin
            anchor_age <= anchor_age + 9'd1;
        end
    end

    always @(posedge clk_ring) begin
        if (walk_read && anchor) begin
            anchor_before <= walk_time;
            anchor_before_known <= walk_known;
            anchor_slot <= ext_slot - 6'd1;
        end
    end

    reg         anchor_before_old;
    wire [15:0] anchor_before_age = now - anchor_before;
    wire        anchor_before_aged = anchor_before_old || anchor_before_age > LATE_AGE;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            anchor_before_old <= 1'b0;
        end else if (walk_read && anchor) begin
            anchor_before_old <= walk_aged;
        end else if (anchor_before_aged) begin
            anchor_before_old <= 1'b1;
        end
    end

    // Marks ahead of the walk
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            mark0_valid <= 1'b0;
            mark1_valid <= 1'b0;
        end else if (clear) begin
            mark0_valid <= 1'b0;
            mark1_valid <= 1'b0;
        end else if (hit) begin
            mark0_valid <= mark1_valid || mark_wait;
            mark1_valid <= mark1_valid && mark_wait;
        end else if (mark_wait) begin
            mark0_valid <= 1'b1;
            mark1_valid <= mark0_valid;
        end
    end

    always @(posedge clk_ring) begin
        if (hit) begin
            mark0_addr <= mark1_valid ? mark1_addr : mark_addr;
            mark1_addr <= mark_addr;
        end else if (mark_wait && !mark0_valid) begin
            mark0_addr <= mark_addr;
        end else if (mark_wait) begin
            mark1_addr <= mark_addr;
        end
    end

    // Backward read
    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            back_busy <= 1'b0;
            back_flight <= 3'b000;
        end else if (clear) begin
            back_busy <= 1'b0;
            back_flight <= 3'b000;
        end else begin
            back_flight <= {back_flight[1:0], back_grant};
            if (mark_back) begin
                back_busy <= 1'b1;
            end else if (back_done) begin
                back_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (mark_back) begin
            back_mark <= mark_addr;
            back_addr <= ring_sub(decode_addr, back_skip);
            back_words <= anchor_between ? back_all - anchor_age - 9'd1 : back_all;
            back_span <= anchor_between ? back_all - anchor_age - 9'd1 : back_all;
            back_slot <= anchor_between ? anchor_slot : ext_used;
            back_ext <= 9'd0;
            back_writes <= 7'd0;
            back_room <= room - {8'd0, sample_write && room != 9'd0};
            back_time <= anchor_between ? anchor_before : walk_time;
            back_old <= anchor_between ? anchor_before_aged : walk_aged;
            back_span_time <= 12'd0;
            back_known <= (anchor_between ? anchor_before_known : walk_known)
                          && !(sample_write && room == 9'd0 && back_all != 9'd0);
        end else begin
            if (back_turn && grant_read) begin
                back_addr <= (back_addr == 9'd0) ? 9'd479 : back_addr - 9'd1;
                back_words <= back_words - 9'd1;
            end
            if (back_turn && grant_prefetch) begin
                back_slot <= back_slot_next;
            end
            back_ext <= back_ext + {8'd0, back_data && data_read && delta == 7'd0}
                        - {8'd0, back_turn && grant_prefetch};
            if (sample_write && !back_late) begin
                back_writes <= back_writes + 7'd1;
            end

            // The mark's own word goes before the one after it, so a write over the next word
            // while words are left means the mark's sample is gone and its record is late
            if (back_busy && back_words != 9'd0 && sample_write) begin
                if (back_room == 9'd0) begin
                    back_known <= 1'b0;
                end else begin
                    back_room <= back_room - 9'd1;
                end
            end

            if (back_data && data_read) begin
                back_time <= back_time - {9'd0, delta};
            end else if (back_data && data_prefetch) begin
                back_time <= back_time - data_word[15:0];
                if (data_word[31] || owner_outside) begin
                    back_known <= 1'b0;
                end
            end

            // Cycles stepped back so far, since the age modulo 65,536 cannot tell a wrapped
            // distance from a short one
            if (back_span_sum > {5'd0, LATE_AGE}) begin
                back_old <= 1'b1;
            end else begin
                back_span_time <= back_span_sum[11:0];
            end
        end
    end

    // Marked times for the estimator queue, the oldest on the outputs and the next one behind
    // it. Marks come at least 224 samples apart and a request reaches est_queue a few cycles
    // after its window ends, so a third time completes only when the oldest one's request was
    // dropped. That one is discarded then, and a take in the next cycle still refers to it, so
    // it is ignored.
    reg         spare_valid;
    reg  [15:0] spare_time;
    reg  [8:0]  spare_addr;
    reg         spare_unknown;
    reg         replaced;

    wire        complete = back_done || hit || mark_now;
    wire [15:0] complete_time = back_done ? back_time : next_time;
    wire [8:0]  complete_addr = back_done ? back_mark : decode_addr;
    // A backward result can be old already, a walked one is young (see walk_old)
    wire        complete_unknown = back_done ? (!back_known || back_old) : !next_known;
    wire        taken = marked_take && !replaced;
    wire        out_from_spare = spare_valid && (taken || complete);
    wire        out_from_new = complete && !spare_valid && (!marked_valid || taken);
    wire        spare_load = complete && !out_from_new;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            marked_valid <= 1'b0;
            spare_valid <= 1'b0;
            replaced <= 1'b0;
        end else if (clear) begin
            marked_valid <= 1'b0;
            spare_valid <= 1'b0;
            replaced <= 1'b0;
        end else begin
            marked_valid <= out_from_spare || out_from_new || (marked_valid && !taken);
            spare_valid <= spare_load || (spare_valid && !taken && !complete);
            replaced <= complete && marked_valid && spare_valid && !taken;
        end
    end

    // A held time that passes the late age reports unknown, which the queue takes as late
    wire [15:0] marked_age = now - marked_time;
    wire [15:0] spare_age = now - spare_time;
    wire        spare_late = spare_unknown || spare_age > LATE_AGE;

    always @(posedge clk_ring) begin
        if (out_from_spare) begin
            marked_time <= spare_time;
            marked_addr <= spare_addr;
            marked_unknown <= spare_late;
        end else if (out_from_new) begin
            marked_time <= complete_time;
            marked_addr <= complete_addr;
            marked_unknown <= complete_unknown;
        end else if (marked_age > LATE_AGE) begin
            marked_unknown <= 1'b1;
        end
        if (spare_load) begin
            spare_time <= complete_time;
            spare_addr <= complete_addr;
            spare_unknown <= complete_unknown;
        end else if (spare_late) begin
            spare_unknown <= 1'b1;
        end
    end

endmodule

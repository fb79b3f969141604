// Burst table of the estimator, a queue of three entries per carrier
//
// A request joins its carrier's queue, or is dropped when all three entries are held, and each
// entry stays until the burst's result leaves, so the stages carry only the carrier and the
// window address. A burst that stage 3 parks keeps its coarse offset in its entry too. A
// carrier's bursts pass every stage in order, so its oldest entry is the one that finishes,
// and its oldest entry without a time takes the ring's next mark if the address matches. A
// scan visits one carrier per cycle, sets late bits by age, and after each sweep offers stage 1
// the waiting entry with the oldest marked time. The scan follows clk_ctl's sweep, which keeps
// counting on the free clock while our gate is closed, so the sweep does not depend on when
// the gate was open.
module est_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  now,
    input  wire [2:0]   sweep,

    // Requests from timing_est
    input  wire         req_valid,
    input  wire [2:0]   req_carrier,
    input  wire [8:0]   req_start_addr,
    input  wire [1:0]   req_phase,
    input  wire [11:0]  req_power,

    // Marked first samples from the rings
    input  wire [7:0]   marked_valid,
    input  wire [127:0] marked_time,
    input  wire [71:0]  marked_addr,
    input  wire [7:0]   marked_unknown,
    output wire [7:0]   marked_take,

    // Rings in a run of sample writes
    input  wire [7:0]   running,

    // Oldest waiting burst for stage 1
    output wire         head_valid,
    output reg  [2:0]   head_carrier,
    output reg  [8:0]   head_window,
    input  wire         head_take,

    // Stage 1 giving a burst back
    input  wire         fetch_abort,
    input  wire [2:0]   fetch_carrier,

    // Stage 3 starting, restarting, giving back and stashing a burst
    input  wire         derot_start,
    input  wire         derot_restart,
    input  wire         derot_stash,
    input  wire [2:0]   derot_carrier,
    input  wire         derot_abort,
    input  wire [2:0]   derot_abort_carrier,
    input  wire [9:0]   derot_coarse,

    // Parked bursts, each carrier's oldest as window address and coarse offset
    output wire [7:0]   parked,
    output wire [151:0] parked_entry,

    // Stale window starts seen by stage 1 and stage 3
    input  wire         stale_a,
    input  wire [2:0]   stale_a_carrier,
    input  wire         stale_b,
    input  wire [2:0]   stale_b_carrier,

    // Fields of the finished burst, whose entry is freed with its result
    input  wire         finish,
    input  wire [2:0]   finish_carrier,
    output wire [15:0]  finish_time,
    output wire [11:0]  finish_power,
    output wire [1:0]   finish_phase,
    output wire         finish_late,

    output reg          drop_pulse,
    output wire         request_pending,
    output wire [7:0]   busy_carriers
);

    localparam [15:0] LATE_AGE = 16'd3776;
    localparam [1:0]  DEPTH = 2'd3;

    // request register
    reg         request;
    reg  [2:0]  request_carrier;
    reg  [8:0]  request_addr;
    reg  [1:0]  request_phase;
    reg  [11:0] request_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request <= 1'b0;
        else
            request <= req_valid;
    end

    always @(posedge clk) begin
        if (req_valid) begin
            request_carrier <= req_carrier;
            request_addr <= req_start_addr;
            request_phase <= req_phase;
            request_power <= req_power;
        end
    end

    // queue state of every carrier
    wire [7:0]   filled;
    wire [7:0]   full;
    wire [7:0]   waiting;
    wire [7:0]   yields;
    wire [319:0] next_entry;
    wire [319:0] oldest_entry;
    wire [383:0] stamps;
    wire [23:0]  timed_slots;

    wire        head_free = head_valid && head_take;
    wire        finishing = finish && finish_carrier == request_carrier;
    wire        accept = request && (!full[request_carrier] || finishing);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_pulse <= 1'b0;
        else
            drop_pulse <= request && !accept;
    end

    assign request_pending = request;

    function [39:0] select;
        input [319:0] all;
        input [2:0]   index;
        begin
            case (index)
            3'd0: select = all[39:0];
            3'd1: select = all[79:40];
            3'd2: select = all[119:80];
            3'd3: select = all[159:120];
            3'd4: select = all[199:160];
            3'd5: select = all[239:200];
            3'd6: select = all[279:240];
            default: select = all[319:280];
            endcase
        end
    endfunction

    // window address of an entry
    function [8:0] window_of;
        input [8:0] addr;
        input [1:0] phase;
        reg   [9:0] sum;
        begin
            sum = {1'b0, addr} + {8'd0, phase};
            window_of = (sum >= 10'd480) ? sum[8:0] - 9'd480 : sum[8:0];
        end
    endfunction

    // slot index arithmetic modulo the depth
    function [1:0] slot_add;
        input [1:0] base;
        input [1:0] offset;
        reg   [2:0] sum;
        begin
            sum = {1'b0, base} + {1'b0, offset};
            slot_add = (sum >= {1'b0, DEPTH}) ? sum[1:0] - DEPTH : sum[1:0];
        end
    endfunction

    // Scan position, loaded with the sweep's next value so that the scan logic starts from our
    // own clock. Only the first edge after the gate opens sees a stale position, and the table
    // is empty then, so that sweep step changes nothing.
    reg  [2:0]  scan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan <= 3'd0;
        else
            scan <= sweep + 3'd1;
    end

    // age of the scanned carrier's entries, one compare per slot
    wire [47:0] scan_stamps = stamps[48*scan +: 48];
    wire [15:0] age0 = now - scan_stamps[15:0];
    wire [15:0] age1 = now - scan_stamps[31:16];
    wire [15:0] age2 = now - scan_stamps[47:32];
    wire [2:0]  old_slots = {age2 > LATE_AGE, age1 > LATE_AGE, age0 > LATE_AGE}
                            & timed_slots[3*scan +: 3];

    genvar c;
    genvar s;
    generate
        for (c = 0; c < 8; c = c + 1) begin : carriers
            // Positions from the oldest entry: held (count), with a time (timed), taken by
            // stage 1 (started) and taken by stage 3 (derotated). Each covers the one after it.
            reg  [1:0]  oldest;
            reg  [1:0]  count;
            reg  [1:0]  timed;
            reg  [1:0]  started;
            reg  [1:0]  derotated;
            // Bursts parked by stage 3, the entries right after the derotated ones. A burst
            // given back by stage 3 moves from the last derotated position to the first
            // parked one, and a stashed result is the first position after the parked ones.
            reg  [1:0]  parking;
            reg  [1:0]  blank;
            reg         take;
            // given back by stage 1, so it waits until no other burst does
            reg         yielding;

            wire [26:0] addrs;
            wire [5:0]  phases;
            wire [35:0] powers;
            wire [47:0] times;
            wire [29:0] coarses;
            wire [2:0]  late;

            wire [1:0] fill_slot = slot_add(oldest, count);
            wire [1:0] timed_slot = slot_add(oldest, timed);
            // Stage 1's next slot, kept as its own register to shorten the sweep's path. It is
            // always oldest + started, since a result moves both and a take moves started.
            reg  [1:0] next_slot;
            wire [1:0] stage1_slot = slot_add(oldest, started - 2'd1);
            wire [1:0] stage3_slot = slot_add(oldest, derotated - 2'd1);

            // the ring shows its next mark two cycles after a take at the latest
            wire mark = timed != count && marked_valid[c] && blank == 2'b00;
            wire match = marked_addr[9*c +: 9] == addrs[9*timed_slot +: 9];
            wire fill = accept && request_carrier == c;
            wire done = finish && finish_carrier == c;
            wire begun = head_free && head_carrier == c;
            wire given_back = fetch_abort && fetch_carrier == c;
            wire derot = derot_start && derot_carrier == c;
            wire underot = derot_abort && derot_abort_carrier == c;
            wire stashed = derot_stash && derot_carrier == c;
            wire restarted = derot_restart && derot_carrier == c;
            wire park = underot || stashed;
            wire [1:0] first_parked = slot_add(oldest, derotated);
            wire [1:0] park_slot = underot ? stage3_slot : slot_add(first_parked, parking);
            wire stale1 = stale_a && stale_a_carrier == c;
            wire stale3 = stale_b && stale_b_carrier == c;
            wire timing = mark && match;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    oldest <= 2'd0;
                    next_slot <= 2'd0;
                    count <= 2'd0;
                    timed <= 2'd0;
                    started <= 2'd0;
                    derotated <= 2'd0;
                    parking <= 2'd0;
                    blank <= 2'b00;
                    take <= 1'b0;
                    yielding <= 1'b0;
                end else begin
                    take <= mark;
                    blank <= mark ? 2'b01 : {blank[0], 1'b0};
                    if (done)
                        oldest <= slot_add(oldest, 2'd1);
                    if (begun)
                        next_slot <= slot_add(next_slot, 2'd1);
                    else if (given_back)
                        next_slot <= slot_add(next_slot, DEPTH - 2'd1);
                    if (given_back)
                        yielding <= 1'b1;
                    else if (begun)
                        yielding <= 1'b0;
                    count <= count + {1'b0, fill} - {1'b0, done};
                    timed <= timed + {1'b0, timing} - {1'b0, done};
                    started <= started + {1'b0, begun} - {1'b0, done} - {1'b0, given_back};
                    derotated <= derotated + {1'b0, derot} - {1'b0, done} - {1'b0, underot};
                    parking <= parking + {1'b0, park} - {1'b0, restarted};
                end
            end

            // entry fields, and late bits set by an unknown time, a stale start or age
            for (s = 0; s < 3; s = s + 1) begin : slots
                reg  [8:0]  start_addr;
                reg  [1:0]  phase;
                reg  [11:0] power;
                reg  [15:0] stamp;
                reg  [9:0]  coarse;
                reg         stale;

                wire [1:0] position = slot_add(s, DEPTH - oldest);
                wire       aged = scan == c && old_slots[s];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        stale <= 1'b0;
                    end else if (fill && fill_slot == s) begin
                        stale <= 1'b0;
                    end else if ((timing && marked_unknown[c] && timed_slot == s)
                                 || (stale1 && stage1_slot == s)
                                 || (stale3 && stage3_slot == s)
                                 || aged) begin
                        stale <= 1'b1;
                    end
                end

                always @(posedge clk) begin
                    if (fill && fill_slot == s) begin
                        start_addr <= request_addr;
                        phase <= request_phase;
                        power <= request_power;
                    end
                    if (mark && timed_slot == s)
                        stamp <= marked_time[16*c +: 16];
                    if (park && park_slot == s)
                        coarse <= derot_coarse;
                end

                assign addrs[9*s +: 9] = start_addr;
                assign phases[2*s +: 2] = phase;
                assign powers[12*s +: 12] = power;
                assign times[16*s +: 16] = stamp;
                assign coarses[10*s +: 10] = coarse;
                assign late[s] = stale;
                assign timed_slots[3*c + s] = position < timed;
            end

            assign stamps[48*c +: 48] = times;
            assign marked_take[c] = take;
            assign filled[c] = count != 2'd0;
            assign full[c] = count == DEPTH;
            assign waiting[c] = started != timed;
            assign yields[c] = yielding;
            assign parked[c] = parking != 2'd0;
            assign parked_entry[19*c +: 19] = {window_of(addrs[9*first_parked +: 9],
                                                         phases[2*first_parked +: 2]),
                                               coarses[10*first_parked +: 10]};
            assign next_entry[40*c +: 40] = {addrs[9*next_slot +: 9], phases[2*next_slot +: 2],
                                             powers[12*next_slot +: 12],
                                             times[16*next_slot +: 16], late[next_slot]};
            assign oldest_entry[40*c +: 40] = {addrs[9*oldest +: 9], phases[2*oldest +: 2],
                                               powers[12*oldest +: 12], times[16*oldest +: 16],
                                               late[oldest]};
        end
    endgenerate

    assign busy_carriers = filled;

    // Oldest waiting entry of the sweep. When stage 1 takes the entry that leads the sweep, its
    // carrier's next entry was not compared, so the sweep offers nothing unless a later position
    // takes the lead. A carrier whose ring is running is passed over, since its window reads
    // would hold stage 1 while the run meets its replay, and a burst that stage 1 gave back
    // comes after every other waiting burst.
    reg         best_valid;
    reg         best_spent;
    reg  [2:0]  best_carrier;
    reg  [15:0] best_time;
    wire [39:0] scanned = select(next_entry, scan);
    wire [15:0] scan_time = scanned[16:1];
    wire [15:0] scan_lead = scan_time - best_time;
    wire        scan_taken = head_free && head_carrier == scan;
    wire        spent = best_spent || (head_free && best_valid && head_carrier == best_carrier);

    wire        plain_waiting = |(waiting & ~yields & ~running);
    wire        pick = waiting[scan] && !running[scan] && !scan_taken
                       && !(yields[scan] && plain_waiting) && (!best_valid || scan_lead[15]);
    wire [2:0]  swept_carrier = pick ? scan : best_carrier;
    wire        swept_valid = pick || (best_valid && !spent);
    wire [8:0]  scan_window = window_of(scanned[39:31], scanned[30:29]);
    reg  [8:0]  best_window;

    // A carrier that starts writing densely after the sweep is held back at the take too. The
    // flag lags the head by a cycle after each sweep, which only delays or hastens one take.
    reg         head_ready;
    reg         head_blocked;

    assign head_valid = head_ready && !head_blocked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_spent <= 1'b0;
            best_carrier <= 3'd0;
            head_ready <= 1'b0;
            head_blocked <= 1'b0;
            head_carrier <= 3'd0;
        end else begin
            head_blocked <= running[head_carrier];
            if (scan == 3'd7) begin
                best_valid <= 1'b0;
                best_spent <= 1'b0;
                head_ready <= swept_valid && waiting[swept_carrier]
                              && !(head_free && head_carrier == swept_carrier);
                head_carrier <= swept_carrier;
            end else begin
                best_valid <= pick || best_valid;
                best_spent <= !pick && spent;
                best_carrier <= swept_carrier;
                if (head_free)
                    head_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        // A picked carrier's window stays as it was while it leads, since a fill or a mark
        // writes another slot and a take by stage 1 spends the lead.
        if (scan != 3'd7 && pick) begin
            best_time <= scan_time;
            best_window <= scan_window;
        end
        if (scan == 3'd7)
            head_window <= pick ? scan_window : best_window;
    end

    // finished burst
    wire [39:0] finished = select(oldest_entry, finish_carrier);

    assign finish_phase = finished[30:29];
    assign finish_power = finished[28:17];
    assign finish_time = finished[16:1];
    assign finish_late = finished[0];

endmodule

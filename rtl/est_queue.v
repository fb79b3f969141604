// Burst table of the estimator, one entry per carrier
//
// A request fills its carrier's entry, or is dropped when the entry is busy, and the
// entry stays until the burst's result leaves, so the stages carry only the carrier and
// the window address. The entry takes the arrival time of the ring's marked sample with
// the same address and discards any other mark. A scan visits one entry per cycle, sets
// its sticky late bit, and after each sweep offers the oldest waiting entry to stage 1.
// The scan follows clk_ctl's sweep, which keeps counting on the free clock while our gate is
// closed, so the sweep does not depend on when the gate was open.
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

    // Oldest waiting burst for stage 1
    output reg          head_valid,
    output reg  [2:0]   head_carrier,
    output reg  [8:0]   head_window,
    input  wire         head_take,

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

    wire        head_free = head_valid && head_take;
    wire        accept = request && (!busy_carriers[request_carrier]
                                     || (finish && finish_carrier == request_carrier));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_pulse <= 1'b0;
        else
            drop_pulse <= request && !accept;
    end

    // entries: {start address, phase, power, time, late}, and their state
    wire [7:0]   filled;
    wire [7:0]   waiting;
    wire [319:0] entry;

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

    assign request_pending = request;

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

    // entry under the scan position
    reg         best_valid;
    reg  [2:0]  best_carrier;
    reg  [15:0] best_time;
    wire [39:0] scanned = select(entry, scan);
    wire [15:0] scan_time = scanned[16:1];
    wire [15:0] scan_age = now - scan_time;
    wire [15:0] scan_lead = scan_time - best_time;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : entries
            reg         busy;
            reg         started;
            reg         timed;
            reg         late;
            reg  [1:0]  blank;
            reg         take;
            reg  [8:0]  start_addr;
            reg  [1:0]  phase;
            reg  [11:0] power;
            reg  [15:0] stamp;

            // the ring shows its next mark two cycles after a take at the latest
            wire mark = busy && !timed && marked_valid[c] && blank == 2'b00;
            wire match = marked_addr[9*c +: 9] == start_addr;
            wire fill = accept && request_carrier == c;
            wire stale = (stale_a && stale_a_carrier == c) || (stale_b && stale_b_carrier == c);
            wire aged = scan == c && busy && timed && scan_age > LATE_AGE;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    started <= 1'b0;
                    timed <= 1'b0;
                    late <= 1'b0;
                    blank <= 2'b00;
                    take <= 1'b0;
                end else begin
                    take <= mark;
                    blank <= mark ? 2'b01 : {blank[0], 1'b0};
                    if (fill) begin
                        busy <= 1'b1;
                        started <= 1'b0;
                        timed <= 1'b0;
                        late <= 1'b0;
                    end else begin
                        if (finish && finish_carrier == c)
                            busy <= 1'b0;
                        if (head_free && head_carrier == c)
                            started <= 1'b1;
                        if (mark && match)
                            timed <= 1'b1;
                        if ((mark && match && marked_unknown[c]) || stale || aged)
                            late <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (fill) begin
                    start_addr <= request_addr;
                    phase <= request_phase;
                    power <= request_power;
                end
                if (mark)
                    stamp <= marked_time[16*c +: 16];
            end

            assign marked_take[c] = take;
            assign filled[c] = busy;
            assign waiting[c] = busy && timed && !started;
            assign entry[40*c +: 40] = {start_addr, phase, power, stamp, late};
        end
    endgenerate

    assign busy_carriers = filled;

    // oldest waiting entry of the sweep
    wire        pick = waiting[scan] && (!best_valid || scan_lead[15]);
    wire [2:0]  swept_carrier = pick ? scan : best_carrier;
    wire        swept_valid = pick || best_valid;
    wire [39:0] swept = select(entry, swept_carrier);
    wire [9:0]  window = {1'b0, swept[39:31]} + {8'd0, swept[30:29]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_carrier <= 3'd0;
            head_valid <= 1'b0;
            head_carrier <= 3'd0;
        end else begin
            if (scan == 3'd7) begin
                best_valid <= 1'b0;
                head_valid <= swept_valid && waiting[swept_carrier]
                              && !(head_free && head_carrier == swept_carrier);
                head_carrier <= swept_carrier;
            end else begin
                best_valid <= swept_valid;
                best_carrier <= swept_carrier;
                if (head_free)
                    head_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (scan != 3'd7 && pick)
            best_time <= scan_time;
        if (scan == 3'd7)
            head_window <= (window >= 10'd480) ? window[8:0] - 9'd480 : window[8:0];
    end

    // finished burst
    wire [39:0] finished = select(entry, finish_carrier);

    assign finish_phase = finished[30:29];
    assign finish_power = finished[28:17];
    assign finish_time = finished[16:1];
    assign finish_late = finished[0];

endmodule

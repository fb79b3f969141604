// Unique-word search over positions 0..31 with LANES correlator lanes
//
// Symbol k is kept in row k mod LANES, so one shift of every row moves the window by
// LANES positions, and lane l sees position c*LANES + l in search cycle c through fixed
// taps l..l+31. Each lane keeps its best position, and a pairwise tournament leaves the
// best in lane 0 (lowest position on a tie). Symbols of the next window that arrive
// during a search wait in a small queue.
module est_uw #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] uw_word,

    input  wire        load_valid,
    input  wire [2:0]  load_a,
    input  wire [2:0]  load_b,
    input  wire        restart,

    output reg         done,
    output reg  [4:0]  best_position,
    output reg  [6:0]  best_score,
    output reg  [7:0]  best_re,
    output reg  [7:0]  best_im
);


    localparam COLUMNS = (64 + LANES - 1) / LANES;
    localparam SHORT_FROM = 64 % LANES;
    localparam CYCLES = (32 + LANES - 1) / LANES;
    localparam ROUNDS = $clog2(LANES);
    // Every search position is c * LANES + l, so its low bits below the lowest set bit of
    // LANES are those of the lane number
    localparam FIXED_BITS = (LANES % 16 == 0) ? 4 : (LANES % 8 == 0) ? 3
                          : (LANES % 4 == 0) ? 2 : (LANES % 2 == 0) ? 1 : 0;

    // UW signs, from a local copy of the register because the lanes are far from it
    reg  [63:0] word;
    wire [31:0] same;
    wire [31:0] negate_re;
    wire [31:0] negate_im;

    always @(posedge clk) begin
        word <= uw_word;
    end

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : signs
            assign same[m] = word[2*m] == word[2*m+1];
            assign negate_re[m] = word[2*m];
            assign negate_im[m] = !word[2*m+1];
        end
    endgenerate

    function [5:0] ones;
        input [31:0] bits;
        integer j;
        begin
            ones = 6'd0;
            for (j = 0; j < 32; j = j + 1)
                ones = ones + {5'd0, bits[j]};
        end
    endfunction

    // tree bias: the complement count, less the offsets in each lane
    reg [5:0] bias_re;
    reg [5:0] bias_im;

    always @(posedge clk) begin
        bias_re <= ones(negate_re);
        bias_im <= ones(negate_im);
    end

    // symbols arriving during a search wait here, at most one per search cycle
    reg  [3:0]           waiting;
    reg  [6*CYCLES-1:0]  queue;
    wire                 searching_now;
    wire                 row_load = !searching_now && (waiting != 4'd0 || load_valid);
    wire [5:0]           row_symbol = (waiting != 4'd0) ? queue[5:0] : {load_b, load_a};
    wire                 push = load_valid && (searching_now || waiting != 4'd0);
    wire                 pop = row_load && waiting != 4'd0;
    wire [3:0]           slot = waiting - {3'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            waiting <= 4'd0;
        else
            waiting <= waiting + {3'd0, push} - {3'd0, pop};
    end

    integer s;

    always @(posedge clk) begin
        for (s = 0; s < CYCLES; s = s + 1) begin
            if (push && slot == s)
                queue[6*s +: 6] <= {load_b, load_a};
            else if (pop)
                queue[6*s +: 6] <= (s + 1 < CYCLES) ? queue[6*(s+1) +: 6] : 6'd0;
        end
    end

    // load and search control
    reg  [3:0] row;
    reg  [5:0] loaded;
    reg        searching;
    reg  [3:0] cycle;
    wire       last_load = row_load && (loaded == 6'd63);
    wire       search_last = searching && (cycle == CYCLES - 1);

    assign searching_now = searching;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 4'd0;
            loaded <= 6'd0;
            searching <= 1'b0;
            cycle <= 4'd0;
        end else begin
            // A window given back early leaves its symbols in the rows, and the next window's
            // loads push them out, so only the counts start again.
            if (restart) begin
                loaded <= 6'd0;
                row <= 4'd0;
            end else if (row_load) begin
                loaded <= loaded + 6'd1;
                row <= (row == LANES - 1 || last_load) ? 4'd0 : row + 4'd1;
            end
            if (last_load) begin
                searching <= 1'b1;
                cycle <= 4'd0;
            end else if (searching) begin
                cycle <= cycle + 4'd1;
                if (search_last)
                    searching <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && restart) begin
            assert (!searching && waiting == 4'd0 && !load_valid)
                else $error("%m: restart with symbols still on their way");
        end
    end

    // symbol rows; short rows take one more shift with the last load to line up
    wire [6*LANES*COLUMNS-1:0] window;

    genvar r;
    generate
        for (r = 0; r < LANES; r = r + 1) begin : rows
            reg  [6*COLUMNS-1:0] entries;
            wire shift = searching
                      || (row_load && row == r)
                      || (last_load && SHORT_FROM != 0 && r >= SHORT_FROM);
            always @(posedge clk) begin
                if (shift)
                    entries <= {row_symbol, entries[6*COLUMNS-1:6]};
            end
            genvar col;
            for (col = 0; col < COLUMNS; col = col + 1) begin : columns
                assign window[6*(r + LANES*col) +: 6] = entries[6*col +: 6];
            end
        end
    endgenerate

    // lanes and their running best
    wire [LANES-1:0] lane_valid;
    wire [LANES-1:0] lane_live;
    wire [5*LANES-1:0]  lane_position;
    wire [7*LANES-1:0]  lane_score;
    wire [8*LANES-1:0]  lane_re;
    wire [8*LANES-1:0]  lane_im;

    reg  [LANES-1:0]    keep_live;
    wire [5*LANES-1:0]  keep_position;
    reg  [7*LANES-1:0]  keep_score;
    reg  [8*LANES-1:0]  keep_re;
    reg  [8*LANES-1:0]  keep_im;

    // the first candidates of a search replace the kept ones
    reg  [2:0] first_delay;
    reg  [2:0] last_delay;
    wire       lane_first = first_delay[2];
    wire       lane_last = last_delay[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_delay <= 3'd0;
            last_delay <= 3'd0;
        end else begin
            first_delay <= {first_delay[1:0], searching && cycle == 4'd0};
            last_delay <= {last_delay[1:0], search_last};
        end
    end

    // tournament rounds after the last candidates
    reg  [3:0] round;
    reg        touring;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            touring <= 1'b0;
            round <= 4'd0;
        end else begin
            if (lane_last) begin
                touring <= ROUNDS != 0;
                round <= 4'd0;
            end else if (touring) begin
                round <= round + 4'd1;
                if (round == ROUNDS - 1)
                    touring <= 1'b0;
            end
        end
    end

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lanes
            wire [4:0] position = cycle * LANES + l;
            wire       live = (cycle * LANES + l) < 32;
            wire [191:0] taps = window[6*l +: 192];

            est_uw_lane #(.LANE(l), .FIXED_BITS(FIXED_BITS)) u_lane (
                .clk(clk), .rst_n(rst_n),
                .in_valid(searching), .in_live(live), .in_position(position),
                .in_symbols(taps), .same(same), .negate_re(negate_re), .negate_im(negate_im),
                .bias_re(bias_re), .bias_im(bias_im),
                .out_valid(lane_valid[l]), .out_live(lane_live[l]),
                .out_position(lane_position[5*l +: 5]), .out_score(lane_score[7*l +: 7]),
                .out_re(lane_re[8*l +: 8]), .out_im(lane_im[8*l +: 8])
            );

            wire [6:0] score = lane_score[7*l +: 7];
            wire [6:0] kept = keep_score[7*l +: 7];
            wire       better = lane_live[l] && (!keep_live[l] || score > kept);

            // partner of this lane in the current round: lane l + 2^round when l is a
            // multiple of 2^(round + 1)
            reg        pair_here;
            reg [28:0] partner;
            integer    k;

            always @(*) begin
                pair_here = 1'b0;
                partner = 29'd0;
                for (k = 0; k < ROUNDS; k = k + 1) begin
                    if (round == k && l % (2 << k) == 0 && l + (1 << k) < LANES) begin
                        pair_here = touring;
                        partner = {keep_live[(l + (1 << k)) % LANES],
                                   keep_position[5*((l + (1 << k)) % LANES) +: 5],
                                   keep_score[7*((l + (1 << k)) % LANES) +: 7],
                                   keep_re[8*((l + (1 << k)) % LANES) +: 8],
                                   keep_im[8*((l + (1 << k)) % LANES) +: 8]};
                    end
                end
            end

            wire       partner_live = partner[28];
            wire [4:0] partner_position = partner[27:23];
            wire [6:0] partner_score = partner[22:16];
            wire [7:0] partner_re = partner[15:8];
            wire [7:0] partner_im = partner[7:0];

            // A lane that never meets a partner keeps only its own positions, and their
            // fixed low bits are not stored
            localparam PAIRED = (l % 2 == 0) && (l + 1 < LANES);
            localparam KEEP_FIXED = PAIRED ? 0 : FIXED_BITS;
            localparam [4:0] KEEP_BITS = l % (1 << KEEP_FIXED);
            reg  [4:KEEP_FIXED] kept_position;

            assign keep_position[5*l +: 5] = (kept_position << KEEP_FIXED) | KEEP_BITS;

            wire partner_better = pair_here && partner_live
                               && (!keep_live[l] || partner_score > kept
                                   || (partner_score == kept && partner_position < keep_position[5*l +: 5]));

            always @(posedge clk) begin
                if (lane_valid[l] && (lane_first || better)) begin
                    keep_live[l] <= lane_live[l];
                    kept_position <= lane_position[5*l+KEEP_FIXED +: 5-KEEP_FIXED];
                    keep_score[7*l +: 7] <= score;
                    keep_re[8*l +: 8] <= lane_re[8*l +: 8];
                    keep_im[8*l +: 8] <= lane_im[8*l +: 8];
                end else if (partner_better) begin
                    keep_live[l] <= 1'b1;
                    kept_position <= partner_position[4:KEEP_FIXED];
                    keep_score[7*l +: 7] <= partner_score;
                    keep_re[8*l +: 8] <= partner_re;
                    keep_im[8*l +: 8] <= partner_im;
                end
            end
        end
    endgenerate

    // result from lane 0, held until the next search ends
    wire finished = (lane_last && ROUNDS == 0) || (touring && round == ROUNDS - 1);
    reg  settled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
            done <= 1'b0;
        end else begin
            settled <= finished;
            done <= settled;
        end
    end

    always @(posedge clk) begin
        if (settled) begin
            best_position <= keep_position[4:0];
            best_score <= keep_score[6:0];
            best_re <= keep_re[7:0];
            best_im <= keep_im[7:0];
        end
    end

endmodule

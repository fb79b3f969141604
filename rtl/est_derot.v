// Stage 3 of the estimator: window read on port B, derotation and averaged fourth power
//
// The oldest FFT result is taken as soon as the last window is in, and its window is
// read again over port B. The angle pipeline gives each word's angle and its fourth
// power's angle, and a phase accumulator takes F k off both. The sector of the derotated
// angle is the correlator symbol (zero below 2^uw_shift), and the derotated fourth powers
// are summed over each half of the window for the phase unit.
//
// A burst that gets no word for 16 cycles while its ring is running is parked, its words are
// dropped and the counts start again. From word 32 on it is parked only after 64 cycles without
// a word, and the rest of its window goes through as empty words whose result is void. A
// result whose ring runs
// when it reaches the head, or whose carrier has a burst parked, is parked without a read.
// The queue keeps the parked bursts in their entries, so parking never has to wait. Parked
// bursts start again once their ring stops running and the FFT offers nothing that can start.
module est_derot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  uw_shift,

    // FFT results
    input  wire        in_valid,
    input  wire [11:0] in_burst,
    input  wire [9:0]  in_coarse,
    output wire        in_take,
    input  wire [7:0]  running,

    // Window reads started and given back, for the queue
    output wire        start_pulse,
    output wire        restart,
    output wire        stash,
    output wire [2:0]  start_carrier,
    output reg         abort,
    output wire        discard,
    output wire [9:0]  park_coarse,
    input  wire [7:0]  parked,
    input  wire [151:0] parked_entry,

    // Port B window command and return chains
    output reg         eb_valid,
    output reg  [2:0]  eb_carrier,
    output reg  [8:0]  eb_addr,
    output wire        eb_abort,
    input  wire        cb_north_valid,
    input  wire [11:0] cb_north_i,
    input  wire [11:0] cb_north_q,
    input  wire        cb_north_stale,
    input  wire        cb_south_valid,
    input  wire [11:0] cb_south_i,
    input  wire [11:0] cb_south_q,
    input  wire        cb_south_stale,

    // Correlator
    output reg         load_valid,
    output reg  [2:0]  load_a,
    output reg  [2:0]  load_b,
    input  wire        uw_done,

    // Phase unit
    output reg         early_ready,
    output reg  [11:0] early_re,
    output reg  [11:0] early_im,
    input  wire        early_taken,
    output reg         late_ready,
    output reg  [11:0] late_re,
    output reg  [11:0] late_im,
    input  wire        late_taken,
    output reg         uw_ready,
    input  wire        uw_taken,
    output reg  [2:0]  fin_carrier,
    output reg  [9:0]  fin_coarse,
    output reg         fin_void,

    // Stale window start for the queue
    output wire        stale,
    output wire [2:0]  stale_carrier
);

    // chain merge
    reg        word_valid;
    reg [11:0] word_i;
    reg [11:0] word_q;
    reg        word_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= cb_north_valid || cb_south_valid;
    end

    always @(posedge clk) begin
        if (cb_north_valid || cb_south_valid) begin
            word_i <= cb_north_valid ? cb_north_i : cb_south_i;
            word_q <= cb_north_valid ? cb_north_q : cb_south_q;
            word_stale <= cb_north_valid ? cb_north_stale : cb_south_stale;
        end
    end

    // control: a new window starts as soon as the last word of the previous one is in
    localparam IDLE = 2'd0;
    localparam RECEIVE = 2'd1;
    localparam FLUSH = 2'd2;

    reg  [1:0]  state;
    reg  [5:0]  count;
    reg  [2:0]  carrier;
    reg  [9:0]  coarse;
    reg  [5:0]  starved;
    reg  [3:0]  settle;

    // Parked carriers take turns, starting after the one restarted last, so a burst that its
    // carrier's runs stop again and again comes after every other parked burst that can start.
    wire [2:0]  head_carrier = in_burst[11:9];
    wire [7:0]  park_ready = parked & ~running;
    reg  [2:0]  turn;
    wire [15:0] ready_twice = {park_ready, park_ready};
    wire [7:0]  ready_from_turn = ready_twice[{1'b0, turn} +: 8];
    reg  [2:0]  offset;
    integer     k;

    always @(*) begin
        offset = 3'd0;
        for (k = 7; k >= 0; k = k - 1)
            if (ready_from_turn[k])
                offset = k[2:0];
    end

    wire [2:0]  park_carrier = turn + offset;

    wire [18:0] park_entry = parked_entry[19*park_carrier +: 19];
    wire        head_ready = in_valid && !running[head_carrier] && !parked[head_carrier];

    // Parked bursts wait while the FFT offers a burst that can start. That way a carrier whose
    // runs stop its own bursts again and again costs the others one attempt at most.
    wire        idle = (state == IDLE) && settle == 4'd0;
    assign      restart = idle && park_ready != 8'd0 && !head_ready;
    wire        start = idle && head_ready;
    assign      stash = idle && in_valid && !head_ready && !restart;
    wire        word = ((state == RECEIVE) && word_valid) || (state == FLUSH);
    wire        last_word = word && (count == 6'd63);
    // From word 32 on the first half sum is out, so we wait up to 64 cycles for the run to
    // end before the rest of the window passes as empty words.
    wire        give_back = (state == RECEIVE) && !word_valid && running[carrier]
                            && starved == (count[5] ? 6'd63 : 6'd15);

    // No half sum is complete before word 32, so a give-back there only has to restart the
    // counts here and in the correlator. Its words have left the angle pipeline (6 cycles) and
    // the correlator's queue (8 with four lanes) by then, after 16 cycles without a word.
    assign discard = give_back && !count[5];

    assign in_take = start || stash;
    assign start_pulse = start || restart;
    assign start_carrier = restart ? park_carrier : head_carrier;
    assign eb_abort = abort;

    // the queue stores the coarse offset of a give-back a cycle later, with abort
    assign park_coarse = abort ? coarse : in_coarse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 6'd0;
            eb_valid <= 1'b0;
            uw_ready <= 1'b0;
            abort <= 1'b0;
            starved <= 6'd0;
            settle <= 4'd0;
            turn <= 3'd0;
        end else begin
            eb_valid <= start_pulse;
            abort <= give_back;
            if (state != RECEIVE || !running[carrier] || word_valid)
                starved <= 6'd0;
            else if (starved != 6'd63)
                starved <= starved + 6'd1;
            if (give_back)
                settle <= 4'd15;
            else if (settle != 4'd0)
                settle <= settle - 4'd1;
            if (restart)
                turn <= park_carrier + 3'd1;

            if (start_pulse) begin
                state <= RECEIVE;
                count <= 6'd0;
            end else if (give_back) begin
                state <= discard ? IDLE : FLUSH;
            end else if (word) begin
                count <= count + 6'd1;
                if (last_word)
                    state <= IDLE;
            end

            if (uw_done)
                uw_ready <= 1'b1;
            else if (uw_taken)
                uw_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (restart) begin
            carrier <= park_carrier;
            coarse <= park_entry[9:0];
            eb_carrier <= park_carrier;
            eb_addr <= park_entry[18:10];
        end else if (start) begin
            carrier <= head_carrier;
            coarse <= in_coarse;
            eb_carrier <= head_carrier;
            eb_addr <= in_burst[8:0];
        end
        if (last_word) begin
            fin_carrier <= carrier;
            fin_coarse <= coarse;
            fin_void <= (state == FLUSH);
        end
    end

    assign stale = (state == RECEIVE) && word_valid && count == 6'd0 && word_stale;
    assign stale_carrier = carrier;

    // symbols below 2^uw_shift in both components are left out of the correlation,
    // with uw_shift taken from a local copy because the register is far away
    reg  [3:0]  held_shift;
    wire [11:0] flush_i = (state == FLUSH) ? 12'd0 : word_i;
    wire [11:0] flush_q = (state == FLUSH) ? 12'd0 : word_q;
    wire [11:0] abs_i = word_i[11] ? (~word_i + 12'd1) : word_i;
    wire [11:0] abs_q = word_q[11] ? (~word_q + 12'd1) : word_q;
    wire [11:0] low_bits = (12'd1 << held_shift) - 12'd1;
    wire        present = ((abs_i | abs_q) & ~low_bits) != 12'd0;

    always @(posedge clk) begin
        held_shift <= uw_shift;
    end

    // angles of the word and of its fourth power
    wire        angle_valid;
    wire [11:3] angle;
    wire [11:1] direction;
    wire        angle_present;

    est_angle #(.TAG_BITS(1)) u_angle (
        .clk(clk), .rst_n(rst_n),
        .in_valid(word), .in_i(flush_i), .in_q(flush_q), .in_tag(present && state == RECEIVE),
        .out_valid(angle_valid), .out_angle(angle), .out_direction(direction),
        .out_tag(angle_present)
    );

    // phase F k of the word leaving the pipeline, with the burst's own F taken at its
    // first word because the next window may already have started at its last one
    reg  [5:0]  power_count;
    reg  [10:0] power_accumulator;
    reg  [9:0]  power_coarse;
    wire [9:0]  output_coarse = (power_count == 6'd0) ? coarse : power_coarse;
    wire [10:0] output_phase = (power_count == 6'd0) ? 11'd0 : power_accumulator;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            power_count <= 6'd0;
        else if (discard)
            power_count <= 6'd0;
        else if (angle_valid)
            power_count <= power_count + 6'd1;
    end

    always @(posedge clk) begin
        if (angle_valid) begin
            if (power_count == 6'd0)
                power_coarse <= coarse;
            power_accumulator <= output_phase + {output_coarse[9], output_coarse};
        end
    end

    // correlator symbol from the sector of the derotated angle, as I + Q and I - Q
    wire [11:0] derotated = {direction, 1'b0} - {output_phase, 1'b0} + 12'd256;
    wire [2:0]  sector = derotated[11:9];
    reg  [2:0]  symbol_a;
    reg  [2:0]  symbol_b;

    always @(*) begin
        case (sector)
        3'd0: begin
            symbol_a = 3'd1;
            symbol_b = 3'd1;
        end
        3'd1: begin
            symbol_a = 3'd2;
            symbol_b = 3'd0;
        end
        3'd2: begin
            symbol_a = 3'd1;
            symbol_b = 3'h7;
        end
        3'd3: begin
            symbol_a = 3'd0;
            symbol_b = 3'h6;
        end
        3'd4: begin
            symbol_a = 3'h7;
            symbol_b = 3'h7;
        end
        3'd5: begin
            symbol_a = 3'h6;
            symbol_b = 3'd0;
        end
        3'd6: begin
            symbol_a = 3'h7;
            symbol_b = 3'd1;
        end
        default: begin
            symbol_a = 3'd0;
            symbol_b = 3'd2;
        end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_valid <= 1'b0;
        else
            load_valid <= angle_valid;
    end

    always @(posedge clk) begin
        if (angle_valid) begin
            load_a <= angle_present ? symbol_a : 3'd0;
            load_b <= angle_present ? symbol_b : 3'd0;
        end
    end

    // unit fourth power less 4 F k
    wire [11:0] power_angle = {angle, 3'b000} - {output_phase[8:0], 3'b000} + 12'd8;
    wire        unit_valid;
    wire [6:0]  unit_re;
    wire [6:0]  unit_im;
    wire [3:0]  unit_tag;

    est_unit #(.TAG_BITS(4)) u_unit (
        .clk(clk), .rst_n(rst_n),
        .in_valid(angle_valid), .in_index(power_angle[11:4]),
        .in_tag({power_count == 6'd63, power_count == 6'd31, power_count[4:0] == 5'd0, power_count[5]}),
        .out_valid(unit_valid), .out_re(unit_re), .out_im(unit_im), .out_tag(unit_tag)
    );

    // half sums, offered to the phase unit when complete. The next window overwrites
    // them only after its own first output, well after the phase unit has read them.
    wire [11:0] add_re = {{5{unit_re[6]}}, unit_re};
    wire [11:0] add_im = {{5{unit_im[6]}}, unit_im};
    wire        late_half = unit_tag[0];
    wire        first_of_half = unit_tag[1];
    wire        early_end = unit_valid && unit_tag[2];
    wire        late_end = unit_valid && unit_tag[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_ready <= 1'b0;
            late_ready <= 1'b0;
        end else begin
            if (early_end)
                early_ready <= 1'b1;
            else if (early_taken)
                early_ready <= 1'b0;
            if (late_end)
                late_ready <= 1'b1;
            else if (late_taken)
                late_ready <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (unit_valid && !late_half) begin
            early_re <= first_of_half ? add_re : early_re + add_re;
            early_im <= first_of_half ? add_im : early_im + add_im;
        end
        if (unit_valid && late_half) begin
            late_re <= first_of_half ? add_re : late_re + add_re;
            late_im <= first_of_half ? add_im : late_im + add_im;
        end
    end

endmodule

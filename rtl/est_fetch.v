// Stage 1 of the estimator: window read on port A and fourth power into the FFT
//
// The queue's head burst is taken when the FFT has room, and its window command goes to
// the rings. Each returning word passes the angle pipeline and the unit table into the
// FFT, and the next command waits for all 64 words. When the queue offers nothing while
// the FFT still holds a burst, a flush frame of 64 steps pushes that burst out. A burst
// that gets no word for 16 cycles while its ring is running is given back to the queue, and
// the FFT is rewound to the frame's start. From the frame's second half on, the burst is
// given back only after 64 cycles without a word, and the rest of its frame goes out as a
// flush.
module est_fetch (
    input  wire        clk,
    input  wire        rst_n,

    // Queue head
    input  wire        head_valid,
    input  wire [2:0]  head_carrier,
    input  wire [8:0]  head_window,
    output wire        head_take,
    input  wire [7:0]  running,
    output reg         abort,
    output wire        rewind,
    output wire        stale,
    output wire [2:0]  stale_carrier,

    // Port A window command and return chains
    output reg         ea_valid,
    output reg  [2:0]  ea_carrier,
    output reg  [8:0]  ea_addr,
    output wire        ea_abort,
    input  wire        ca_north_valid,
    input  wire [11:0] ca_north_i,
    input  wire [11:0] ca_north_q,
    input  wire        ca_north_stale,
    input  wire        ca_south_valid,
    input  wire [11:0] ca_south_i,
    input  wire [11:0] ca_south_q,
    input  wire        ca_south_stale,

    // Fourth powers and frame tags to the FFT
    output wire        power_valid,
    output wire [6:0]  power_re,
    output wire [6:0]  power_im,
    output reg         tag_push,
    output reg         tag_real,
    output reg  [11:0] tag_burst,
    input  wire        room
);

    localparam IDLE = 2'd0;
    localparam RECEIVE = 2'd1;
    localparam FLUSH = 2'd2;

    // chain merge, only one ring answers at a time
    reg        word_valid;
    reg [11:0] word_i;
    reg [11:0] word_q;
    reg        word_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= ca_north_valid || ca_south_valid;
    end

    always @(posedge clk) begin
        if (ca_north_valid || ca_south_valid) begin
            word_i <= ca_north_valid ? ca_north_i : ca_south_i;
            word_q <= ca_north_valid ? ca_north_q : ca_south_q;
            word_stale <= ca_north_valid ? ca_north_stale : ca_south_stale;
        end
    end

    // control
    reg  [1:0]  state;
    reg  [5:0]  count;
    reg         pending;
    reg  [11:0] burst;
    reg  [5:0]  starved;
    reg  [3:0]  settle;

    // A word granted just before the abort can still be on the chains, so the next command
    // waits until the settle count has passed the longest return path.
    wire        start = (state == IDLE) && head_valid && room && settle == 4'd0;
    wire        flush = (state == IDLE) && !head_valid && pending && room;
    wire        word = (state == RECEIVE) && word_valid;
    wire        step = word || (state == FLUSH);
    // From word 32 on the words cannot be taken back, so we wait up to 64 cycles for the run
    // to end before the rest of the frame goes out as a flush.
    wire        give_back = (state == RECEIVE) && !word_valid && running[burst[11:9]]
                            && starved == (count[5] ? 6'd63 : 6'd15);

    // The FFT's first stage only stores the first 32 words of a frame, so a give-back before
    // word 32 can take them back. The words are all in the FFT by then, since the angle and
    // unit pipelines take 7 cycles and the give-back comes after 16 without a word.
    assign rewind = give_back && !count[5];

    assign head_take = start;
    assign ea_abort = abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 6'd0;
            pending <= 1'b0;
            ea_valid <= 1'b0;
            tag_push <= 1'b0;
            tag_real <= 1'b0;
            abort <= 1'b0;
            starved <= 6'd0;
            settle <= 4'd0;
        end else begin
            ea_valid <= start;
            tag_push <= 1'b0;
            abort <= give_back;
            if (state != RECEIVE || !running[burst[11:9]] || word_valid)
                starved <= 6'd0;
            else if (starved != 6'd63)
                starved <= starved + 6'd1;
            if (give_back)
                settle <= 4'd15;
            else if (settle != 4'd0)
                settle <= settle - 4'd1;

            if (start) begin
                state <= RECEIVE;
                count <= 6'd0;
            end else if (flush) begin
                state <= FLUSH;
                count <= 6'd0;
            end else if (give_back) begin
                state <= rewind ? IDLE : FLUSH;
            end else if (step) begin
                count <= count + 6'd1;
                if (count == 6'd63) begin
                    state <= IDLE;
                    tag_push <= 1'b1;
                    tag_real <= (state == RECEIVE);
                    pending <= (state == RECEIVE);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            burst <= {head_carrier, head_window};
            ea_carrier <= head_carrier;
            ea_addr <= head_window;
        end
        if (step && count == 6'd63)
            tag_burst <= burst;
    end

    assign stale = word && count == 6'd0 && word_stale;
    assign stale_carrier = burst[11:9];

    // fourth power: angle pipeline, then the unit vector at four times the angle
    wire        angle_valid;
    wire [11:3] angle;
    wire        angle_tag;

    est_angle #(.TAG_BITS(1), .DIRECTION(0)) u_angle (
        .clk(clk), .rst_n(rst_n),
        .in_valid(step),
        .in_i(word ? word_i : 12'd0),
        .in_q(word ? word_q : 12'd0),
        .in_tag(1'b0),
        .out_valid(angle_valid), .out_angle(angle), .out_direction(), .out_tag(angle_tag)
    );

    wire [11:0] rounded = {angle, 3'b000} + 12'd8;
    wire        unit_tag;

    est_unit #(.TAG_BITS(1)) u_unit (
        .clk(clk), .rst_n(rst_n),
        .in_valid(angle_valid), .in_index(rounded[11:4]), .in_tag(angle_tag),
        .out_valid(power_valid), .out_re(power_re), .out_im(power_im), .out_tag(unit_tag)
    );

endmodule

// Register file in the clk domain, serving one request at a time from ahb_if
// over a four-phase handshake. We capture the request only on the synchronised
// req, hold the answer while ack is high, and never ack a request whose req has
// fallen, so a bus reset cannot meet a late answer. ready stays low from our
// reset until req has been seen low after a hold time.
module regs #(
    parameter UW_LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // Handshake with ahb_if (hclk domain)
    input  wire        req,
    input  wire [11:2] bus_addr,
    input  wire        bus_write,
    input  wire [31:0] bus_wdata,
    output reg         ack,
    output reg         ready,
    output reg  [31:0] rdata,
    output reg         error,

    // Configuration
    output reg  [7:0]  carrier_enable,
    output reg  [15:0] det_on,
    output reg  [15:0] det_off,
    output reg  [63:0] uw_pattern,
    output reg  [3:0]  uw_shift,
    output reg  [5:0]  frame_slots,
    output reg  [1:0]  bank_release,
    output reg         force_swap,

    // Status
    input  wire [7:0]  carrier_on,
    input  wire [7:0]  carrier_draining,
    input  wire [7:0]  est_busy,
    input  wire        bist_active,
    input  wire        mbist_done,
    input  wire        mbist_fail,
    input  wire        mbist_refused,
    input  wire [31:0] bank0_status,
    input  wire [31:0] bank1_status,

    // Counter events
    input  wire        frame_drop_pulse,
    input  wire        late_pulse,
    input  wire        queue_drop_pulse,
    input  wire [7:0]  overrun_pulse,

    // Record window reads through rec_out
    output reg         host_read,
    output reg  [7:0]  host_index,
    input  wire        host_read_valid,
    input  wire [63:0] host_read_data,
    output wire        host_rec_busy
);

    // Unique word 0x69858267_912B5B7F: I signs from a 31-chip m-sequence of
    // x^5+x^3+x^2+x+1 and Q signs from one of x^5+x^4+x^2+x+1, one chip
    // appended to each. Aperiodic sidelobes are at most 7.2 against a peak of 64.
    localparam [63:0] UW_RESET = 64'h69858267_912B5B7F;

    localparam [31:0] ID_VALUE = 32'h5342_4445;
    localparam [31:0] PARAM_VALUE = {16'd3840, 8'd8, 3'd0, UW_LANES[4:0]};

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DECODE = 2'd1;
    localparam [1:0] RECORD = 2'd2;
    localparam [1:0] ANSWER = 2'd3;

    // Request synchronizer
    wire req_sync;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    reg [1:0]  state;
    reg [3:0]  hold;
    reg [11:2] addr;
    reg        write;
    reg [31:0] wdata;
    reg        dropped;
    reg [31:0] record_high;
    reg        refused;

    reg [15:0] frame_drop_count;
    reg [15:0] late_count;
    reg [15:0] queue_drop_count;
    wire [127:0] overrun_counts;

    wire capture = (state == IDLE) && ready && req_sync;

    // After our reset the bus side needs up to four hclk cycles to see ready
    // low and drop a request that it launched before. We stay unready for 16
    // clk cycles (139 ns), so such a request is never taken.
    wire held = (hold == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 4'd0;
        end else if (!held) begin
            hold <= hold + 4'd1;
        end
    end

    // Request capture, qualified by req_sync
    always @(posedge clk) begin
        if (capture) begin
            addr <= bus_addr;
            write <= bus_write;
            wdata <= bus_wdata;
        end
    end

    // Decode
    wire       record_window = addr[11];
    wire [8:0] word = addr[10:2];
    wire       register_space = (word < 9'd24);

    reg        read_only;
    reg [31:0] read_value;

    always @(*) begin
        read_only = 1'b1;
        read_value = 32'd0;
        case (word[4:0])
            5'd0: read_value = ID_VALUE;
            5'd1: read_value = PARAM_VALUE;
            5'd2: begin
                read_value = {24'd0, carrier_enable};
                read_only = 1'b0;
            end
            5'd3: read_value = {11'd0, refused, mbist_fail, mbist_done, bist_active, |est_busy,
                                carrier_draining, carrier_on};
            5'd4: begin
                read_value = {16'd0, det_on};
                read_only = 1'b0;
            end
            5'd5: begin
                read_value = {16'd0, det_off};
                read_only = 1'b0;
            end
            5'd6: begin
                read_value = uw_pattern[31:0];
                read_only = 1'b0;
            end
            5'd7: begin
                read_value = uw_pattern[63:32];
                read_only = 1'b0;
            end
            5'd8: begin
                read_value = {28'd0, uw_shift};
                read_only = 1'b0;
            end
            5'd9: begin
                read_value = {26'd0, frame_slots};
                read_only = 1'b0;
            end
            5'd10: read_only = 1'b0;
            5'd11: read_value = bank0_status;
            5'd12: read_value = bank1_status;
            5'd13: read_value = {16'd0, frame_drop_count};
            5'd14: read_value = {16'd0, late_count};
            5'd15: read_value = {16'd0, queue_drop_count};
            default: read_value = {16'd0, overrun_counts[word[2:0] * 16 +: 16]};
        endcase
    end

    wire access_error = record_window ? (write || bist_active) : (!register_space || (write && read_only));
    wire register_write = (state == DECODE) && write && !access_error && !record_window;
    wire record_low_read = record_window && !addr[2];

    assign host_rec_busy = (state == DECODE || state == RECORD) && record_window;

    // Handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ready <= 1'b0;
            ack <= 1'b0;
            dropped <= 1'b0;
            host_read <= 1'b0;
            host_index <= 8'd0;
        end else begin
            host_read <= 1'b0;
            case (state)
                IDLE: begin
                    if (held && !req_sync) begin
                        ready <= 1'b1;
                    end
                    if (capture) begin
                        dropped <= 1'b0;
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (!req_sync) begin
                        state <= IDLE;
                    end else if (record_low_read && !access_error) begin
                        host_read <= 1'b1;
                        host_index <= addr[10:3];
                        state <= RECORD;
                    end else begin
                        ack <= 1'b1;
                        state <= ANSWER;
                    end
                end
                RECORD: begin
                    if (!req_sync) begin
                        dropped <= 1'b1;
                    end
                    if (host_read_valid) begin
                        if (req_sync && !dropped) begin
                            ack <= 1'b1;
                            state <= ANSWER;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Answer, held while ack is high. Left without reset so that a clk reset
    // between ack and the bus side's capture cannot change a given answer.
    always @(posedge clk) begin
        if (state == DECODE) begin
            error <= access_error;
            if (access_error || write) begin
                rdata <= 32'd0;
            end else if (record_low_read) begin
                rdata <= 32'd0;
            end else if (record_window) begin
                rdata <= record_high;
            end else begin
                rdata <= read_value;
            end
        end else if (state == RECORD && host_read_valid) begin
            rdata <= host_read_data[31:0];
        end
    end

    // Low-word read latches the high word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_high <= 32'd0;
        end else if (state == RECORD && host_read_valid) begin
            record_high <= host_read_data[63:32];
        end
    end

    // Writable registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_enable <= 8'd0;
            det_on <= 16'h0100;
            det_off <= 16'h0080;
            uw_pattern <= UW_RESET;
            uw_shift <= 4'd6;
            frame_slots <= 6'd8;
            bank_release <= 2'b00;
            force_swap <= 1'b0;
            refused <= 1'b0;
        end else begin
            bank_release <= 2'b00;
            force_swap <= 1'b0;
            if (register_write) begin
                case (word[3:0])
                    4'd2: carrier_enable <= wdata[7:0];
                    4'd4: det_on <= wdata[15:0];
                    4'd5: det_off <= wdata[15:0];
                    4'd6: uw_pattern[31:0] <= wdata;
                    4'd7: uw_pattern[63:32] <= wdata;
                    4'd8: uw_shift <= wdata[3:0];
                    4'd9: begin
                        // Frames hold 1 to 32 slots, so a bank never overflows 256 records
                        if (wdata[5:0] == 6'd0) begin
                            frame_slots <= 6'd1;
                        end else if (wdata[5]) begin
                            frame_slots <= 6'd32;
                        end else begin
                            frame_slots <= wdata[5:0];
                        end
                    end
                    4'd10: begin
                        bank_release <= wdata[1:0];
                        force_swap <= wdata[2];
                    end
                endcase
            end
            if (mbist_refused) begin
                refused <= 1'b1;
            end else if (register_write && word[3:0] == 4'd10 && wdata[8]) begin
                refused <= 1'b0;
            end
        end
    end

    // Saturating counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_drop_count <= 16'd0;
            late_count <= 16'd0;
            queue_drop_count <= 16'd0;
        end else begin
            if (frame_drop_pulse && frame_drop_count != 16'hFFFF) begin
                frame_drop_count <= frame_drop_count + 16'd1;
            end
            if (late_pulse && late_count != 16'hFFFF) begin
                late_count <= late_count + 16'd1;
            end
            if (queue_drop_pulse && queue_drop_count != 16'hFFFF) begin
                queue_drop_count <= queue_drop_count + 16'd1;
            end
        end
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_overrun
            reg [15:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (overrun_pulse[c] && count != 16'hFFFF) begin
                    count <= count + 16'd1;
                end
            end

            assign overrun_counts[c * 16 +: 16] = count;
        end
    endgenerate

endmodule

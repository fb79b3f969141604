// Record assembly, east record port and the two record banks. A result leaves
// east in the next cycle with its lead taken from the time base of that cycle,
// and is queued for the bank that is written in that cycle unless the bank is
// full or its frame is being dropped. Slot ticks count frames, and a frame
// boundary swaps the banks when the host has released the other one.
module rec_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] now,

    // Result of the estimator
    input  wire        res_valid,
    input  wire [2:0]  res_carrier,
    input  wire [15:0] res_time,
    input  wire        res_late,
    input  wire [11:0] res_power,
    input  wire [9:0]  res_offset,
    input  wire [1:0]  res_tphase,
    input  wire [7:0]  res_cphase,
    input  wire [4:0]  res_uwpos,
    input  wire [10:0] res_score,

    // East record port
    output reg         east_rec_valid,
    output reg  [63:0] east_rec_data,

    // Frames and banks
    input  wire        slot_tick,
    input  wire [5:0]  frame_slots,
    input  wire [1:0]  bank_release,
    input  wire        force_swap,
    input  wire        bank_clear,
    output wire [31:0] bank0_status,
    output wire [31:0] bank1_status,
    output reg         late_pulse,
    output reg         frame_drop_pulse,

    // Host reads of the readable bank
    input  wire        host_read,
    input  wire [7:0]  host_index,
    output reg         host_read_valid,
    output wire [63:0] host_read_data,

    // Record memories
    output wire [1:0]  mem_access,
    output wire        mem_write,
    output wire [7:0]  mem_addr,
    output wire [63:0] mem_wdata,
    input  wire [63:0] mem_rdata0,
    input  wire [63:0] mem_rdata1,
    output wire        rec_clock_request,
    output wire        rec_busy
);

    localparam [15:0] PASS_DELAY = 16'd3840;
    localparam [15:0] RECORD_LEAD = 16'd64;

    // Lead base, 3840 minus the value that now will have in the exit cycle.
    // Arrival times are now in the cycle the sample is on the west pins, so
    // lead = arrival time + lead_base counts exactly the cycles between
    // east_rec_valid and the marked sample's east_valid.
    reg [15:0] lead_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_base <= PASS_DELAY - 16'd1;
        end else begin
            lead_base <= PASS_DELAY - 16'd2 - now;
        end
    end

    // Record assembly, lead exact at the pin
    wire [15:0] lead_full = res_time + lead_base;
    wire        in_time = (lead_full >= RECORD_LEAD) && (lead_full <= PASS_DELAY);
    wire        late = res_late || !in_time;
    wire [11:0] lead = late ? 12'd0 : lead_full[11:0];
    wire [63:0] record = {res_carrier, late, lead, res_power, res_offset, res_tphase,
                          res_cphase, res_uwpos, res_score};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            east_rec_valid <= 1'b0;
            east_rec_data <= 64'd0;
            late_pulse <= 1'b0;
        end else begin
            east_rec_valid <= res_valid;
            east_rec_data <= res_valid ? record : 64'd0;
            late_pulse <= res_valid && late;
        end
    end

    // Frame counting
    reg [5:0] slot_count;
    reg [7:0] frame_number;

    wire boundary = slot_tick && (slot_count + 6'd1 >= frame_slots);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 6'd0;
            frame_number <= 8'd0;
        end else if (boundary) begin
            slot_count <= 6'd0;
            frame_number <= frame_number + 8'd1;
        end else if (slot_tick) begin
            slot_count <= slot_count + 6'd1;
        end
    end

    // Bank state
    reg       write_bank;
    reg       stalled;
    reg [1:0] released;
    reg [8:0] count0;
    reg [8:0] count1;
    reg [7:0] frame0;
    reg [7:0] frame1;
    reg       write_pending;
    reg       write_target;
    reg [7:0] write_addr;
    reg [63:0] write_data;

    // A release counts before a force swap or boundary of the same cycle, so
    // one BANK_CMD write can release the readable bank and swap to it.
    wire       release_now = write_bank ? bank_release[0] : bank_release[1];
    wire       other_released = release_now || (write_bank ? released[0] : released[1]);
    wire       swap = (boundary || force_swap) && other_released;
    wire [7:0] new_frame = boundary ? frame_number + 8'd1 : frame_number;
    wire [8:0] write_count = write_bank ? count1 : count0;
    wire       accept = east_rec_valid && !stalled && !write_count[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            stalled <= 1'b0;
            released <= 2'b10;
            count0 <= 9'd0;
            count1 <= 9'd0;
            frame0 <= 8'd0;
            frame1 <= 8'd0;
            frame_drop_pulse <= 1'b0;
        end else if (bank_clear) begin
            write_bank <= 1'b0;
            stalled <= 1'b0;
            released <= 2'b10;
            count0 <= 9'd0;
            count1 <= 9'd0;
            frame0 <= frame_number;
            frame1 <= 8'd0;
            frame_drop_pulse <= 1'b0;
        end else begin
            frame_drop_pulse <= east_rec_valid && !accept;

            // The record goes to the bank that is written in its exit cycle
            if (accept && !write_bank) begin
                count0 <= count0 + 9'd1;
            end
            if (accept && write_bank) begin
                count1 <= count1 + 9'd1;
            end

            if (swap) begin
                write_bank <= !write_bank;
                stalled <= 1'b0;
                if (write_bank) begin
                    count0 <= 9'd0;
                    frame0 <= new_frame;
                    released[0] <= 1'b0;
                end else begin
                    count1 <= 9'd0;
                    frame1 <= new_frame;
                    released[1] <= 1'b0;
                end
            end else if (boundary) begin
                stalled <= 1'b1;
            end

            // Only the readable bank can be released, and a swap in the same
            // cycle has used the release already
            if (bank_release[0] && write_bank && !swap) begin
                released[0] <= 1'b1;
            end
            if (bank_release[1] && !write_bank && !swap) begin
                released[1] <= 1'b1;
            end
        end
    end

    assign bank0_status = {!write_bank, released[0], 6'd0, frame0, 7'd0, count0};
    assign bank1_status = {write_bank, released[1], 6'd0, frame1, 7'd0, count1};

    // Pending write
    always @(posedge clk) begin
        if (accept) begin
            write_target <= write_bank;
            write_addr <= write_count[7:0];
            write_data <= east_rec_data;
        end
    end

    assign mem_wdata = write_data;

    // Access scheduling, writes first. The request goes straight to the pin
    // registers of the banks, so a write always issues in the cycle after it
    // is accepted and the pin registers take its data on the edge that may
    // load the next record.
    reg       read_pending;
    reg [7:0] read_index;
    reg       access_stage1;
    reg       read_stage1;
    reg       read_stage2;
    reg       read_bank;

    reg       read_blank;

    wire issue_write = write_pending;
    wire issue_read = read_pending && !write_pending;

    // The count is taken from the bank being read in the issue cycle, so a
    // read that meets a swap sees one bank's count and data. An index at or
    // beyond it answers 0 without a macro access.
    wire [8:0] readable_count = write_bank ? count0 : count1;
    wire       read_beyond = {1'b0, read_index} >= readable_count;
    wire       issue_macro_read = issue_read && !read_beyond;

    assign mem_access = issue_write ? (write_target ? 2'b10 : 2'b01) :
                        issue_macro_read ? (write_bank ? 2'b01 : 2'b10) : 2'b00;
    assign mem_write = issue_write;
    assign mem_addr = issue_write ? write_addr : read_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            read_pending <= 1'b0;
            read_index <= 8'd0;
            access_stage1 <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_bank <= 1'b0;
            read_blank <= 1'b0;
            host_read_valid <= 1'b0;
        end else begin
            if (accept) begin
                write_pending <= 1'b1;
            end else if (issue_write) begin
                write_pending <= 1'b0;
            end

            if (host_read) begin
                read_pending <= 1'b1;
                read_index <= host_index;
            end else if (issue_read) begin
                read_pending <= 1'b0;
            end

            if (issue_read) begin
                read_bank <= !write_bank;
                read_blank <= read_beyond;
            end

            // Pin registers load at the end of the issue cycle, the macro
            // reads one edge later and its output is captured one edge after
            access_stage1 <= issue_write || issue_macro_read;
            read_stage1 <= issue_read;
            read_stage2 <= read_stage1;
            host_read_valid <= read_stage2;
        end
    end

    assign host_read_data = read_blank ? 64'd0 : (read_bank ? mem_rdata1 : mem_rdata0);

    // The gate enable register in clk_ctl follows this request one cycle
    // later, so it is raised a cycle ahead of every issue and held until the
    // read capture edge.
    assign rec_clock_request = east_rec_valid || host_read || write_pending || read_pending || access_stage1;

    assign rec_busy = res_valid || rec_clock_request || read_stage2 || host_read_valid;

endmodule

// March C- over all ten macros at once through their BIST ports, then two
// passes that read the ring macros over port B, as zeros and as ones. One
// address bus and one data bit go to every macro, and the record banks sit
// out the addresses above 255. Read data returns from the capture registers
// at the pins two cycles after the read is driven, and any mismatch sets fail.
module mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,

    // Broadcast to every macro's BIST pins
    output reg          bist_en,
    output reg  [8:0]   bist_addr,
    output reg          bist_data,
    output reg          bist_wen,
    output reg          bist_ren,
    output reg          bist_men_ring_a,
    output reg          bist_men_ring_b,
    output reg          bist_men_rec,

    // Read data captured at the macro pins
    input  wire [255:0] ring_dout_a,
    input  wire [255:0] ring_dout_b,
    input  wire [127:0] rec_dout,

    output reg          running,
    output reg          done,
    output reg          fail
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] MARCH = 3'd1;
    localparam [2:0] EXIT1 = 3'd2;
    localparam [2:0] EXIT2 = 3'd3;
    localparam [2:0] EXIT3 = 3'd4;
    localparam [2:0] EXIT4 = 3'd5;

    // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
    // 4 down r1 w0, 5 up r0, 6 up r0 on B and w1 on A, 7 up r1 on B
    reg [2:0] state;
    reg [2:0] element;
    reg [8:0] address;
    reg       second;

    wire down = (element == 3'd3) || (element == 3'd4);
    wire two_ops = ((element != 3'd0) && (element < 3'd5)) || (element == 3'd6);
    wire read_value = (element == 3'd2) || (element == 3'd4) || (element == 3'd7);
    wire write_value = (element == 3'd1) || (element == 3'd3) || (element == 3'd6);
    wire port_b = ((element == 3'd6) && !second) || (element == 3'd7);
    wire record_banks = (element < 3'd6);
    wire last_address = down ? (address == 9'd0) : (address == 9'd511);
    wire op_write = (element == 3'd0) || second;
    wire op_done = !two_ops || second;
    wire next_down = (element == 3'd2) || (element == 3'd3);

    // Operation sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            bist_en <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_men_ring_a <= 1'b0;
            bist_men_ring_b <= 1'b0;
            bist_men_rec <= 1'b0;
        end else begin
            bist_men_ring_a <= 1'b0;
            bist_men_ring_b <= 1'b0;
            bist_men_rec <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        running <= 1'b1;
                        done <= 1'b0;
                        bist_en <= 1'b1;
                        element <= 3'd0;
                        address <= 9'd0;
                        second <= 1'b0;
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    bist_addr <= address;
                    bist_wen <= op_write;
                    bist_ren <= !op_write;
                    bist_data <= op_write ? write_value : read_value;
                    bist_men_ring_a <= !port_b;
                    bist_men_ring_b <= port_b;
                    bist_men_rec <= record_banks && !address[8];
                    if (!op_done) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!last_address) begin
                            address <= down ? address - 9'd1 : address + 9'd1;
                        end else if (element == 3'd7) begin
                            state <= EXIT1;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_down ? 9'd511 : 9'd0;
                        end
                    end
                end
                // The macros need a cycle without access on both sides of a
                // BIST_EN change, so BIST_EN falls one cycle after the last access
                EXIT1: begin
                    state <= EXIT2;
                end
                EXIT2: begin
                    bist_en <= 1'b0;
                    state <= EXIT3;
                end
                EXIT3: begin
                    state <= EXIT4;
                end
                EXIT4: begin
                    // The last compare lands in fail on this edge too
                    running <= 1'b0;
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Expected data, aligned with the capture registers
    reg       expect1;
    reg       expect2;
    reg       check_a1;
    reg       check_a2;
    reg       check_b1;
    reg       check_b2;
    reg       check_rec1;
    reg       check_rec2;
    reg [7:0] error_ring_a;
    reg [7:0] error_ring_b;
    reg [1:0] error_rec;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect1 <= 1'b0;
            expect2 <= 1'b0;
            check_a1 <= 1'b0;
            check_a2 <= 1'b0;
            check_b1 <= 1'b0;
            check_b2 <= 1'b0;
            check_rec1 <= 1'b0;
            check_rec2 <= 1'b0;
        end else begin
            expect1 <= bist_data;
            expect2 <= expect1;
            check_a1 <= bist_ren && bist_men_ring_a;
            check_a2 <= check_a1;
            check_b1 <= bist_ren && bist_men_ring_b;
            check_b2 <= check_b1;
            check_rec1 <= bist_ren && bist_men_rec;
            check_rec2 <= check_rec1;
        end
    end

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : gen_ring_check
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    error_ring_a[m] <= 1'b0;
                    error_ring_b[m] <= 1'b0;
                end else begin
                    error_ring_a[m] <= check_a2 && (ring_dout_a[m * 32 +: 32] != {32{expect2}});
                    error_ring_b[m] <= check_b2 && (ring_dout_b[m * 32 +: 32] != {32{expect2}});
                end
            end
        end
        for (m = 0; m < 2; m = m + 1) begin : gen_rec_check
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    error_rec[m] <= 1'b0;
                end else begin
                    error_rec[m] <= check_rec2 && (rec_dout[m * 64 +: 64] != {64{expect2}});
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (state == IDLE && start) begin
            fail <= 1'b0;
        end else if ((|error_ring_a) || (|error_ring_b) || (|error_rec)) begin
            fail <= 1'b1;
        end
    end

endmodule

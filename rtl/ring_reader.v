// Window reader of one ring port: reads 64 words at a stride of four from a start address, in
// the port's free cycles, for the estimator. The first word is flagged stale when the start is
// no longer held by the ring.
module ring_reader (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        clear,

    // Command from the estimator
    input  wire        command,
    input  wire [8:0]  command_addr,

    // Ring state for the live check
    input  wire [8:0]  read_pointer,
    input  wire [8:0]  unread,

    // Port requests
    output wire        want,
    output wire [8:0]  addr,
    input  wire        grant,

    // Returned word
    input  wire        data,
    output wire        stale
);

    reg  [8:0] next_addr;
    reg  [6:0] left;
    reg        check;
    reg        stale_start;
    reg        first;

    wire [9:0] offset = {1'b0, next_addr} - {1'b0, read_pointer};
    wire [9:0] distance = offset[9] ? offset + 10'd480 : offset;
    wire [8:0] step = (next_addr >= 9'd476) ? next_addr - 9'd476 : next_addr + 9'd4;

    assign want = (left != 7'd0) && !check;
    assign addr = next_addr;
    assign stale = first && stale_start;

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            left <= 7'd0;
            check <= 1'b0;
            first <= 1'b0;
        end else if (clear) begin
            left <= 7'd0;
            check <= 1'b0;
            first <= 1'b0;
        end else if (command) begin
            left <= 7'd64;
            check <= 1'b1;
            first <= 1'b1;
        end else begin
            check <= 1'b0;
            if (grant) begin
                left <= left - 7'd1;
            end
            if (data) begin
                first <= 1'b0;
            end
        end
    end

    // The live check runs in the cycle after the command, before the first read
    always @(posedge clk_ring) begin
        if (command) begin
            next_addr <= command_addr;
        end else if (grant) begin
            next_addr <= step;
        end
        if (check) begin
            stale_start <= (distance >= {1'b0, unread});
        end
    end

endmodule

// Window reader of one ring port: reads 64 words at a stride of four from a start address, in
// the port's free cycles, for the estimator. The first word is flagged stale when a newer sample
// has overwritten it, which we tell from the samples written after it when its read is granted.
module ring_reader (
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        clear,

    // Command from the estimator
    input  wire        command,
    input  wire [8:0]  command_addr,

    // Newest sample word written, this cycle's write included
    input  wire [8:0]  write_last,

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

    // samples written after the first word, modulo 480
    wire [9:0] offset = {1'b0, write_last} - {1'b0, next_addr};
    wire [9:0] written = offset[9] ? offset + 10'd480 : offset;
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

    // Live check at the grant of the first read. The window's last sample is in the ring by
    // then, so at least 252 samples follow the first word, and a count of 480 or more (seen
    // modulo 480 as less than 252) means that address holds a newer sample. The count is exact
    // up to 731, and a word that old is over 3,840 cycles old, so its entry is already late.
    always @(posedge clk_ring) begin
        if (command) begin
            next_addr <= command_addr;
        end else if (grant) begin
            next_addr <= step;
        end
        if (grant && left == 7'd64) begin
            stale_start <= (written < 10'd252);
        end
    end

endmodule

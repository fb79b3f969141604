// AHB-Lite slave on hclk. Every transfer becomes one request to regs over a
// four-phase handshake, with hreadyout low until the answer returns. Size and
// alignment errors are answered here, and an access meets ERROR while the clk
// domain shows its reset through ready.
module ahb_if (
    input  wire        hclk,
    input  wire        hreset_n,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    // Request to the clk domain, bundle held while req is high
    output reg         req,
    output reg  [11:2] bus_addr,
    output reg         bus_write,
    output reg  [31:0] bus_wdata,

    // Answer from the clk domain, unsynchronised
    input  wire        ack,
    input  wire        ready,
    input  wire [31:0] rdata,
    input  wire        error
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DATA = 3'd1;
    localparam [2:0] REQUEST = 3'd2;
    localparam [2:0] ERROR1 = 3'd3;
    localparam [2:0] ERROR2 = 3'd4;

    // Both synchronizers come out of reset high, so after a bus reset we wait
    // for the real ack and an access only fails once the clk side shows its reset.
    wire ack_sync;
    wire ready_sync;

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (hclk),
        .rst_n (hreset_n),
        .d     (ack),
        .q     (ack_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_ready_sync (
        .clk   (hclk),
        .rst_n (hreset_n),
        .d     (ready),
        .q     (ready_sync)
    );

    // Address phase
    reg [11:0] addr;
    reg        write;
    reg [2:0]  size;

    always @(posedge hclk) begin
        if (ahb_hready) begin
            addr <= ahb_haddr;
            write <= ahb_hwrite;
            size <= ahb_hsize;
        end
    end

    // hreadyout has to fall in the first data phase cycle, so the transfer
    // qualifier is the one piece of decode ahead of a register
    wire start = ahb_hsel && ahb_htrans[1] && ahb_hready;
    wire local_error = (size != 3'b010) || (addr[1:0] != 2'b00);

    reg [2:0] state;
    reg [1:0] settle;
    reg [3:0] wait_count;

    // A request abandoned by our reset is seen low by regs within about three
    // clk cycles, and regs never acks it after that. Waiting three hclk cycles
    // after reset before trusting ack_sync keeps us clear of that window.
    wire settled = (settle == 2'd3);

    always @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            settle <= 2'd0;
        end else if (!settled) begin
            settle <= settle + 2'd1;
        end
    end

    // Data phase. hreadyout is held low in reset and rises at the first edge
    // after it, so a master's first address phase waits until we can take it.
    always @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            state <= IDLE;
            req <= 1'b0;
            wait_count <= 4'd0;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            case (state)
                DATA: begin
                    if (local_error) begin
                        ahb_hresp <= 1'b1;
                        state <= ERROR1;
                    end else if (!ready_sync) begin
                        // Wait out the hold time and synchronizer delay after a
                        // clk reset ends, then give up with ERROR
                        if (wait_count == 4'd15) begin
                            ahb_hresp <= 1'b1;
                            state <= ERROR1;
                        end
                        wait_count <= wait_count + 4'd1;
                    end else if (settled && !ack_sync) begin
                        req <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (!ready_sync) begin
                        req <= 1'b0;
                        ahb_hresp <= 1'b1;
                        state <= ERROR1;
                    end else if (ack_sync) begin
                        req <= 1'b0;
                        if (error) begin
                            ahb_hresp <= 1'b1;
                            state <= ERROR1;
                        end else begin
                            if (!bus_write) begin
                                ahb_hrdata <= rdata;
                            end
                            ahb_hreadyout <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end
                ERROR1: begin
                    ahb_hreadyout <= 1'b1;
                    state <= ERROR2;
                end
                default: begin
                    ahb_hresp <= 1'b0;
                    wait_count <= 4'd0;
                    if (start) begin
                        ahb_hreadyout <= 1'b0;
                        state <= DATA;
                    end else begin
                        ahb_hreadyout <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Request bundle, loaded with req and left alone by reset so that the clk
    // side never samples a changing bundle
    wire launch = (state == DATA) && !local_error && ready_sync && settled && !ack_sync;

    always @(posedge hclk) begin
        if (launch) begin
            bus_addr <= addr[11:2];
            bus_write <= write;
            bus_wdata <= ahb_hwdata;
        end
    end

endmodule

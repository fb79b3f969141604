// West port registers, carrier filter and arrival time stamp
module west_in (
    input  wire        clk,
    input  wire        clk_front,
    input  wire        rst_n,

    // West port
    input  wire        west_valid,
    input  wire [2:0]  west_carrier,
    input  wire [11:0] west_i,
    input  wire [11:0] west_q,
    input  wire        west_slot,

    // Control
    input  wire [7:0]  carrier_on,
    input  wire [7:0]  carrier_open,
    input  wire [15:0] now,

    // Accepted samples
    output reg         s_valid,
    output reg  [2:0]  s_carrier,
    output reg  [11:0] s_i,
    output reg  [11:0] s_q,
    output reg         s_slot,
    output reg  [15:0] s_time,

    // Frame counting
    output reg         slot_tick
);

    // Port registers
    reg        port_valid;
    reg [2:0]  port_carrier;
    reg [11:0] port_i;
    reg [11:0] port_q;
    reg        port_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= west_valid;
        end
    end

    always @(posedge clk) begin
        if (west_valid) begin
            port_carrier <= west_carrier;
            port_slot <= west_slot;
        end
    end

    // I and Q load only for a carrier that is on. carrier_on rises two cycles ahead of
    // carrier_open, so every sample that passes the filter below has been loaded.
    wire capture = west_valid && carrier_on[west_carrier];

    always @(posedge clk) begin
        if (capture) begin
            port_i <= west_i;
            port_q <= west_q;
        end
    end

    // Slot ticks of carrier 0 count frames even while every carrier is closed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_tick <= 1'b0;
        end else begin
            slot_tick <= port_valid && port_slot && (port_carrier == 3'd0);
        end
    end

    // Carrier filter and time stamp. The stamp is the value of now in the cycle the sample was
    // on the west pins, one less than now while it sits in the port register.
    wire accept = port_valid && carrier_open[port_carrier];

    always @(posedge clk_front or negedge rst_n) begin
        if (!rst_n) begin
            s_valid <= 1'b0;
        end else if (accept || s_valid) begin
            s_valid <= accept;
        end
    end

    always @(posedge clk_front) begin
        if (accept) begin
            s_carrier <= port_carrier;
            s_i <= port_i;
            s_q <= port_q;
            s_slot <= port_slot;
            s_time <= now - 16'd1;
        end
    end

endmodule

// One record bank with its pin registers and read capture
module rec_mem (
    input  wire        clk,
    input  wire        rst_n,

    // One access port, request registered at the macro pins
    input  wire        access,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata,

    // BIST
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data
);

    reg        men;
    reg        wen;
    reg        ren;
    reg [7:0]  pin_addr;
    reg [63:0] pin_data;
    reg        read_done;

    wire [63:0] dout;

    // Pin registers, MEN high only for the access edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men <= 1'b0;
            wen <= 1'b0;
            ren <= 1'b0;
        end else begin
            men <= access;
            wen <= access && write;
            ren <= access && !write;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            pin_addr <= addr;
            pin_data <= wdata;
        end
    end

    sram_1p_256x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (pin_addr),
        .din       (pin_data),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}})
    );

    // Read capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else if (bist_en) begin
            read_done <= bist_men && bist_ren;
        end else begin
            read_done <= men && ren;
        end
    end

    always @(posedge clk) begin
        if (read_done) begin
            rdata <= dout;
        end
    end

endmodule

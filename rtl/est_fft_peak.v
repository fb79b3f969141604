// Peak search and interpolation over the FFT output
//
// Bins arrive in bit-reversed order, so all even bins come before all odd ones. Even
// magnitudes are kept in a 32-entry store, odd neighbours of the best even bin are
// captured as they pass, and the best odd bin reads its even neighbours from the store
// after the frame. The interpolation step, round(8 * near / (peak + near)), is the count
// of t in 1, 3, 5, 7 with 16 * near > t * (peak + near).
module est_fft_peak (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       in_valid,
    input  wire [6:0] in_re,
    input  wire [6:0] in_im,
    input  wire [5:0] in_pos,

    output wire       frame_end,
    input  wire       frame_real,

    output reg        done,
    output reg  [9:0] offset
);

    // magnitude, first the absolute values
    reg       valid1;
    reg [6:0] abs_re;
    reg [6:0] abs_im;
    reg [5:0] pos1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            abs_re <= in_re[6] ? (~in_re + 7'd1) : in_re;
            abs_im <= in_im[6] ? (~in_im + 7'd1) : in_im;
            pos1 <= in_pos;
        end
    end

    // max(hi, hi - hi/8 + lo/2)
    wire [6:0] high = (abs_re > abs_im) ? abs_re : abs_im;
    wire [6:0] low = (abs_re > abs_im) ? abs_im : abs_re;
    wire [6:0] blend = high - {3'b000, high[6:3]} + {1'b0, low[6:1]};
    wire [6:0] magnitude = (blend > high) ? blend : high;

    reg       valid2;
    reg [6:0] mag2;
    reg [5:0] pos2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        if (valid1) begin
            mag2 <= magnitude;
            pos2 <= pos1;
        end
    end

    // running peaks of the even and the odd bins
    wire [5:0] bin = {pos2[0], pos2[1], pos2[2], pos2[3], pos2[4], pos2[5]};
    wire       odd = pos2[5];
    wire       first = (pos2[4:0] == 5'd0);

    reg  [6:0] even_mag;
    reg  [5:0] even_bin;
    reg  [6:0] odd_mag;
    reg  [5:0] odd_bin;
    reg  [6:0] capture_left;
    reg  [6:0] capture_right;

    wire       even_better = (mag2 > even_mag) || ((mag2 == even_mag) && (bin < even_bin));
    wire       odd_better = (mag2 > odd_mag) || ((mag2 == odd_mag) && (bin < odd_bin));

    always @(posedge clk) begin
        if (valid2 && !odd && (first || even_better)) begin
            even_mag <= mag2;
            even_bin <= bin;
        end
        if (valid2 && odd && (first || odd_better)) begin
            odd_mag <= mag2;
            odd_bin <= bin;
        end
        if (valid2 && odd && (bin == even_bin - 6'd1))
            capture_left <= mag2;
        if (valid2 && odd && (bin == even_bin + 6'd1))
            capture_right <= mag2;
    end

    assign frame_end = valid2 && (pos2 == 6'd63);

    // even store, written two cycles late so that the reads after a frame see it whole
    reg        write1;
    reg [4:0]  write_addr1;
    reg [6:0]  write_data1;
    reg        write2;
    reg [4:0]  write_addr2;
    reg [6:0]  write_data2;
    reg [6:0]  store [0:31];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1 <= 1'b0;
            write2 <= 1'b0;
        end else begin
            write1 <= valid2 && !odd;
            write2 <= write1;
        end
    end

    always @(posedge clk) begin
        if (valid2 && !odd) begin
            write_addr1 <= pos2[4:0];
            write_data1 <= mag2;
        end
        if (write1) begin
            write_addr2 <= write_addr1;
            write_data2 <= write_data1;
        end
        if (write2)
            store[write_addr2] <= write_data2;
    end

    // interpolation sequence
    localparam IDLE = 3'd0;
    localparam PICK = 3'd1;
    localparam READ_LEFT = 3'd2;
    localparam READ_RIGHT = 3'd3;
    localparam SIDE = 3'd4;
    localparam OFFSET = 3'd5;

    reg  [2:0]  state;
    reg  [5:0]  peak_bin;
    reg  [6:0]  peak_mag;
    reg  [6:0]  left;
    reg  [6:0]  right;
    reg         upper;
    reg  [6:0]  near;
    reg  [7:0]  total;

    wire        odd_wins = (odd_mag > even_mag) || ((odd_mag == even_mag) && (odd_bin < even_bin));
    wire [5:0]  left_bin = peak_bin - 6'd1;
    wire [5:0]  right_bin = peak_bin + 6'd1;
    wire [4:0]  left_addr = {left_bin[1], left_bin[2], left_bin[3], left_bin[4], left_bin[5]};
    wire [4:0]  right_addr = {right_bin[1], right_bin[2], right_bin[3], right_bin[4], right_bin[5]};
    wire [6:0]  stored = store[(state == READ_LEFT) ? left_addr : right_addr];
    wire [10:0] near16 = {near, 4'b0000};
    wire [10:0] total1 = {3'd0, total};
    wire [10:0] total3 = {3'd0, total} + {2'd0, total, 1'b0};
    wire [10:0] total5 = {3'd0, total} + {1'd0, total, 2'b00};
    wire [10:0] total7 = {total, 3'b000} - {3'd0, total};
    wire [2:0]  step = {2'b00, near16 > total1} + {2'b00, near16 > total3}
                     + {2'b00, near16 > total5} + {2'b00, near16 > total7};
    wire [8:0]  signed_step = upper ? {6'd0, step} : (9'd0 - {6'd0, step});
    wire [8:0]  wrapped = {peak_bin, 3'b000} + signed_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
            IDLE: begin
                if (frame_end && frame_real)
                    state <= PICK;
            end
            PICK: begin
                state <= odd_wins ? READ_LEFT : SIDE;
            end
            READ_LEFT: begin
                state <= READ_RIGHT;
            end
            READ_RIGHT: begin
                state <= SIDE;
            end
            SIDE: begin
                state <= OFFSET;
            end
            default: begin
                state <= IDLE;
                done <= 1'b1;
            end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
        PICK: begin
            peak_bin <= odd_wins ? odd_bin : even_bin;
            peak_mag <= odd_wins ? odd_mag : even_mag;
            left <= capture_left;
            right <= capture_right;
        end
        READ_LEFT: begin
            left <= stored;
        end
        READ_RIGHT: begin
            right <= stored;
        end
        SIDE: begin
            upper <= right >= left;
            near <= (right >= left) ? right : left;
            total <= {1'b0, peak_mag} + {1'b0, (right >= left) ? right : left};
        end
        OFFSET: begin
            offset <= {wrapped[8], wrapped};
        end
        default: begin
        end
        endcase
    end

endmodule

// Unit vector at an angle of 2 pi index / 256, amplitude 63, from a quarter-wave table
module est_unit #(
    parameter TAG_BITS = 1
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                in_valid,
    input  wire [7:0]          in_index,
    input  wire [TAG_BITS-1:0] in_tag,

    output reg                 out_valid,
    output reg  [6:0]          out_re,
    output reg  [6:0]          out_im,
    output reg  [TAG_BITS-1:0] out_tag
);

    function [5:0] quarter;
        input [6:0] part;
        begin
            case (part)
            7'd0: quarter = 6'd63;
            7'd1: quarter = 6'd63;
            7'd2: quarter = 6'd63;
            7'd3: quarter = 6'd63;
            7'd4: quarter = 6'd63;
            7'd5: quarter = 6'd63;
            7'd6: quarter = 6'd62;
            7'd7: quarter = 6'd62;
            7'd8: quarter = 6'd62;
            7'd9: quarter = 6'd61;
            7'd10: quarter = 6'd61;
            7'd11: quarter = 6'd61;
            7'd12: quarter = 6'd60;
            7'd13: quarter = 6'd60;
            7'd14: quarter = 6'd59;
            7'd15: quarter = 6'd59;
            7'd16: quarter = 6'd58;
            7'd17: quarter = 6'd58;
            7'd18: quarter = 6'd57;
            7'd19: quarter = 6'd56;
            7'd20: quarter = 6'd56;
            7'd21: quarter = 6'd55;
            7'd22: quarter = 6'd54;
            7'd23: quarter = 6'd53;
            7'd24: quarter = 6'd52;
            7'd25: quarter = 6'd52;
            7'd26: quarter = 6'd51;
            7'd27: quarter = 6'd50;
            7'd28: quarter = 6'd49;
            7'd29: quarter = 6'd48;
            7'd30: quarter = 6'd47;
            7'd31: quarter = 6'd46;
            7'd32: quarter = 6'd45;
            7'd33: quarter = 6'd43;
            7'd34: quarter = 6'd42;
            7'd35: quarter = 6'd41;
            7'd36: quarter = 6'd40;
            7'd37: quarter = 6'd39;
            7'd38: quarter = 6'd38;
            7'd39: quarter = 6'd36;
            7'd40: quarter = 6'd35;
            7'd41: quarter = 6'd34;
            7'd42: quarter = 6'd32;
            7'd43: quarter = 6'd31;
            7'd44: quarter = 6'd30;
            7'd45: quarter = 6'd28;
            7'd46: quarter = 6'd27;
            7'd47: quarter = 6'd26;
            7'd48: quarter = 6'd24;
            7'd49: quarter = 6'd23;
            7'd50: quarter = 6'd21;
            7'd51: quarter = 6'd20;
            7'd52: quarter = 6'd18;
            7'd53: quarter = 6'd17;
            7'd54: quarter = 6'd15;
            7'd55: quarter = 6'd14;
            7'd56: quarter = 6'd12;
            7'd57: quarter = 6'd11;
            7'd58: quarter = 6'd9;
            7'd59: quarter = 6'd8;
            7'd60: quarter = 6'd6;
            7'd61: quarter = 6'd5;
            7'd62: quarter = 6'd3;
            7'd63: quarter = 6'd2;
            7'd64: quarter = 6'd0;
            default: quarter = 6'd0;
            endcase
        end
    endfunction

    wire [1:0] quadrant = in_index[7:6];
    wire [6:0] part = {1'b0, in_index[5:0]};
    wire [5:0] near = quarter(part);
    wire [5:0] far = quarter(7'd64 - part);
    wire [6:0] near_pos = {1'b0, near};
    wire [6:0] far_pos = {1'b0, far};
    wire [6:0] near_neg = ~near_pos + 7'd1;
    wire [6:0] far_neg = ~far_pos + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        case (quadrant)
        2'd0: begin
            out_re <= near_pos;
            out_im <= far_pos;
        end
        2'd1: begin
            out_re <= far_neg;
            out_im <= near_pos;
        end
        2'd2: begin
            out_re <= near_neg;
            out_im <= far_neg;
        end
        default: begin
            out_re <= far_pos;
            out_im <= near_neg;
        end
        endcase
        out_tag <= in_tag;
    end

endmodule

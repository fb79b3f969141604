// Phase unit of the estimator: three CORDIC angles, offset correction and carrier phase
//
// One iterative vectoring CORDIC (ten steps after a half-turn pre-rotation) measures the
// angle of the early half sum of the fourth power as soon as stage 3 has it, then the
// late half sum and, once the search has finished, the UW correlation. The difference
// of the half angles corrects the coarse offset by whole units, their mean gives the
// fine phase, and the UW angle picks its quadrant. The phase is then moved to the
// window centre, and the result is offered to rec_out for one cycle.
module est_cordic (
    input  wire        clk,
    input  wire        rst_n,

    // Half sums from stage 3, read in the cycle after they are taken
    input  wire        early_ready,
    input  wire [11:0] early_re,
    input  wire [11:0] early_im,
    output wire        early_taken,
    input  wire        late_ready,
    input  wire [11:0] late_re,
    input  wire [11:0] late_im,
    output wire        late_taken,

    // UW result
    input  wire        uw_ready,
    input  wire [4:0]  uw_position,
    input  wire [6:0]  uw_score,
    input  wire [7:0]  uw_re,
    input  wire [7:0]  uw_im,
    output wire        uw_taken,

    // Burst of the half sums, held in stage 3 until its next window ends
    input  wire [2:0]  carrier,
    input  wire [9:0]  coarse,

    // Result, completed with the burst's other fields from the queue
    output reg         res_valid,
    output wire [2:0]  res_carrier,
    output reg  [9:0]  res_offset,
    output reg  [7:0]  res_cphase,
    output wire [4:0]  res_uwpos,
    output wire [10:0] res_score
);

    localparam IDLE = 3'd0;
    localparam LOAD = 3'd1;
    localparam STEP = 3'd2;
    localparam WAIT = 3'd3;
    localparam MERGE = 3'd4;
    localparam PHASE = 3'd5;

    reg  [2:0]  state;
    reg  [1:0]  run;
    reg  [3:0]  step;

    // the next run may start once its vector is there
    wire        next_ready = (run == 2'd1) ? late_ready : uw_ready;

    assign early_taken = (state == IDLE) && early_ready;
    assign late_taken = (state == WAIT) && (run == 2'd1) && late_ready;
    assign uw_taken = (state == WAIT) && (run == 2'd2) && uw_ready;

    // vector of this run, scaled to 14 bits
    reg  [13:0] vector_x;
    reg  [13:0] vector_y;

    always @(*) begin
        case (run)
        2'd0: begin
            vector_x = {early_re[11], early_re, 1'b0};
            vector_y = {early_im[11], early_im, 1'b0};
        end
        2'd1: begin
            vector_x = {late_re[11], late_re, 1'b0};
            vector_y = {late_im[11], late_im, 1'b0};
        end
        default: begin
            vector_x = {uw_re, 6'b000000};
            vector_y = {uw_im, 6'b000000};
        end
        endcase
    end

    function [11:0] step_angle;
        input [3:0] index;
        begin
            case (index)
            4'd0: step_angle = 12'd512;
            4'd1: step_angle = 12'd302;
            4'd2: step_angle = 12'd160;
            4'd3: step_angle = 12'd81;
            4'd4: step_angle = 12'd41;
            4'd5: step_angle = 12'd20;
            4'd6: step_angle = 12'd10;
            4'd7: step_angle = 12'd5;
            4'd8: step_angle = 12'd3;
            4'd9: step_angle = 12'd1;
            default: step_angle = 12'd0;
            endcase
        end
    endfunction

    // vectoring step
    reg  signed [14:0] x;
    reg  signed [14:0] y;
    reg  [11:0] z;
    wire        upward = !y[14];
    wire signed [14:0] x_shifted = x >>> step;
    wire signed [14:0] y_shifted = y >>> step;
    wire [11:0] z_next = upward ? z + step_angle(step) : z - step_angle(step);

    reg  [11:0] angle_early;
    reg  [11:0] angle_late;
    reg  [11:0] angle_uw;

    // combination
    reg  [11:0] power_angle;
    reg  [7:0]  uw_angle;
    reg  [7:0]  centre;
    wire [11:0] drift = angle_late - angle_early;
    wire [12:0] drift_rounded = {drift[11], drift} + 13'd128;
    wire [4:0]  correction = drift_rounded[12:8];
    wire [11:0] mean_angle = angle_early + {drift[11], drift[11:1]};
    wire [11:0] uw_rounded = angle_uw + 12'd8;
    wire [15:0] centre_product = {{6{coarse[9]}}, coarse} * 16'd63 + 16'd8;
    wire [9:0]  corrected = coarse + {{5{correction[4]}}, correction};
    wire [12:0] fine_sum = {1'b0, power_angle + 12'd2048} + 13'd32;
    wire [5:0]  fine = fine_sum[11:6];
    wire [7:0]  quadrant_sum = uw_angle - {2'b00, fine} + 8'd32;
    wire [1:0]  quadrant = quadrant_sum[7:6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            run <= 2'd0;
            step <= 4'd0;
            res_valid <= 1'b0;
        end else begin
            res_valid <= 1'b0;
            case (state)
            IDLE: begin
                run <= 2'd0;
                if (early_ready)
                    state <= LOAD;
            end
            LOAD: begin
                state <= STEP;
                step <= 4'd0;
            end
            STEP: begin
                step <= step + 4'd1;
                if (step == 4'd9) begin
                    if (run == 2'd2) begin
                        state <= MERGE;
                    end else begin
                        state <= WAIT;
                        run <= run + 2'd1;
                    end
                end
            end
            WAIT: begin
                if (next_ready)
                    state <= LOAD;
            end
            MERGE: begin
                state <= PHASE;
            end
            default: begin
                state <= IDLE;
                res_valid <= 1'b1;
            end
            endcase
        end
    end

    // vectors are read one cycle after they are taken
    always @(posedge clk) begin
        case (state)
        LOAD: begin
            if (vector_x[13]) begin
                x <= 15'sd0 - {vector_x[13], vector_x};
                y <= 15'sd0 - {vector_y[13], vector_y};
                z <= 12'd2048;
            end else begin
                x <= {vector_x[13], vector_x};
                y <= {vector_y[13], vector_y};
                z <= 12'd0;
            end
        end
        STEP: begin
            x <= upward ? x + y_shifted : x - y_shifted;
            y <= upward ? y - x_shifted : y + x_shifted;
            z <= z_next;
            if (step == 4'd9) begin
                if (run == 2'd0)
                    angle_early <= z_next;
                else if (run == 2'd1)
                    angle_late <= z_next;
                else
                    angle_uw <= z_next;
            end
        end
        MERGE: begin
            power_angle <= mean_angle;
            uw_angle <= uw_rounded[11:4];
            centre <= centre_product[11:4];
            res_offset <= {corrected[8], corrected[8:0]};
        end
        PHASE: begin
            res_cphase <= {2'b00, fine} + {quadrant, 6'd0} + centre;
        end
        default: begin
        end
        endcase
    end

    assign res_carrier = carrier;
    assign res_uwpos = uw_position;
    assign res_score = {4'b0000, uw_score};

endmodule

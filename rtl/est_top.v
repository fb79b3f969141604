// Shared estimator: burst queue, fetch and fourth power, FFT, derotation and UW search, phase
module est_top #(
    parameter UW_LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  now,
    input  wire [2:0]   sweep,

    // Burst requests from timing_est
    input  wire         req_valid,
    input  wire [2:0]   req_carrier,
    input  wire [8:0]   req_start_addr,
    input  wire [1:0]   req_phase,
    input  wire [11:0]  req_power,

    // Marked first samples, ring c on bits [16c+15:16c], [9c+8:9c] and [c]
    input  wire [7:0]   marked_valid,
    input  wire [127:0] marked_time,
    input  wire [71:0]  marked_addr,
    input  wire [7:0]   marked_unknown,
    output wire [7:0]   marked_take,
    input  wire [7:0]   ring_running,

    // Configuration
    input  wire [63:0]  uw_word,
    input  wire [3:0]   uw_shift,

    // Port A window command and its return chains
    output wire         ea_valid,
    output wire [2:0]   ea_carrier,
    output wire [8:0]   ea_addr,
    output wire         ea_abort,
    input  wire         ca_north_valid,
    input  wire [11:0]  ca_north_i,
    input  wire [11:0]  ca_north_q,
    input  wire         ca_north_stale,
    input  wire         ca_south_valid,
    input  wire [11:0]  ca_south_i,
    input  wire [11:0]  ca_south_q,
    input  wire         ca_south_stale,

    // Port B window command and its return chains
    output wire         eb_valid,
    output wire [2:0]   eb_carrier,
    output wire [8:0]   eb_addr,
    output wire         eb_abort,
    input  wire         cb_north_valid,
    input  wire [11:0]  cb_north_i,
    input  wire [11:0]  cb_north_q,
    input  wire         cb_north_stale,
    input  wire         cb_south_valid,
    input  wire [11:0]  cb_south_i,
    input  wire [11:0]  cb_south_q,
    input  wire         cb_south_stale,

    // Result to rec_out
    output wire         res_valid,
    output wire [2:0]   res_carrier,
    output wire [15:0]  res_time,
    output wire         res_late,
    output wire [11:0]  res_power,
    output wire [9:0]   res_offset,
    output wire [1:0]   res_tphase,
    output wire [7:0]   res_cphase,
    output wire [4:0]   res_uwpos,
    output wire [10:0]  res_score,

    // Status
    output wire [7:0]   est_busy,
    output wire         request_pending,
    output wire         queue_drop_pulse
);

    // bursts move through the stages as {carrier, window address}, and their
    // other fields stay in the queue until the result leaves
    wire        head_valid;
    wire [2:0]  head_carrier;
    wire [8:0]  head_window;
    wire        head_take;
    wire        stale_a;
    wire [2:0]  stale_a_carrier;
    wire        stale_b;
    wire [2:0]  stale_b_carrier;
    wire [2:0]  result_carrier;
    wire [11:0] result_burst;
    wire        result_take;
    wire        fetch_abort;
    wire        fetch_rewind;
    wire        derot_discard;
    wire        derot_start;
    wire        derot_restart;
    wire        derot_stash;
    wire [2:0]  derot_carrier;
    wire        derot_abort;
    wire [9:0]  park_coarse;
    wire [7:0]  parked;
    wire [151:0] parked_entry;
    wire        result_any;
    wire        fin_void;

    est_queue u_queue (
        .clk(clk), .rst_n(rst_n), .now(now), .sweep(sweep),
        .req_valid(req_valid), .req_carrier(req_carrier), .req_start_addr(req_start_addr),
        .req_phase(req_phase), .req_power(req_power),
        .marked_valid(marked_valid), .marked_time(marked_time), .marked_addr(marked_addr),
        .marked_unknown(marked_unknown), .marked_take(marked_take),
        .running(ring_running),
        .head_valid(head_valid), .head_carrier(head_carrier), .head_window(head_window),
        .head_take(head_take),
        .fetch_abort(fetch_abort), .fetch_carrier(stale_a_carrier),
        .derot_start(derot_start), .derot_restart(derot_restart), .derot_stash(derot_stash),
        .derot_carrier(derot_carrier),
        .derot_abort(derot_abort), .derot_abort_carrier(stale_b_carrier),
        .derot_coarse(park_coarse), .parked(parked), .parked_entry(parked_entry),
        .stale_a(stale_a), .stale_a_carrier(stale_a_carrier),
        .stale_b(stale_b), .stale_b_carrier(stale_b_carrier),
        .finish(res_valid), .finish_carrier(result_carrier),
        .finish_time(res_time), .finish_power(res_power), .finish_phase(res_tphase),
        .finish_late(res_late),
        .drop_pulse(queue_drop_pulse), .request_pending(request_pending),
        .busy_carriers(est_busy)
    );

    // stage 1
    wire        power_valid;
    wire [6:0]  power_re;
    wire [6:0]  power_im;
    wire        tag_push;
    wire        tag_real;
    wire [11:0] tag_burst;
    wire        fft_room;

    est_fetch u_fetch (
        .clk(clk), .rst_n(rst_n),
        .head_valid(head_valid), .head_carrier(head_carrier), .head_window(head_window),
        .head_take(head_take), .running(ring_running), .abort(fetch_abort),
        .rewind(fetch_rewind),
        .stale(stale_a), .stale_carrier(stale_a_carrier),
        .ea_valid(ea_valid), .ea_carrier(ea_carrier), .ea_addr(ea_addr), .ea_abort(ea_abort),
        .ca_north_valid(ca_north_valid), .ca_north_i(ca_north_i), .ca_north_q(ca_north_q),
        .ca_north_stale(ca_north_stale),
        .ca_south_valid(ca_south_valid), .ca_south_i(ca_south_i), .ca_south_q(ca_south_q),
        .ca_south_stale(ca_south_stale),
        .power_valid(power_valid), .power_re(power_re), .power_im(power_im),
        .tag_push(tag_push), .tag_real(tag_real), .tag_burst(tag_burst), .room(fft_room)
    );

    // stage 2
    wire        result_valid;
    wire [9:0]  result_coarse;

    est_fft u_fft (
        .clk(clk), .rst_n(rst_n),
        .in_valid(power_valid), .in_re(power_re), .in_im(power_im),
        .tag_push(tag_push), .tag_real(tag_real), .tag_burst(tag_burst),
        .rewind(fetch_rewind), .room(fft_room),
        .out_valid(result_valid), .out_burst(result_burst), .out_coarse(result_coarse),
        .out_take(result_take)
    );

    // stage 3
    wire        load_valid;
    wire [2:0]  load_a;
    wire [2:0]  load_b;
    wire        uw_done;
    wire        uw_ready;
    wire        uw_taken;
    wire [4:0]  uw_position;
    wire [6:0]  uw_score;
    wire [7:0]  uw_re;
    wire [7:0]  uw_im;
    wire        early_ready;
    wire [11:0] early_re;
    wire [11:0] early_im;
    wire        early_taken;
    wire        late_ready;
    wire [11:0] late_re;
    wire [11:0] late_im;
    wire        late_taken;
    wire [2:0]  fin_carrier;
    wire [9:0]  fin_coarse;

    est_derot u_derot (
        .clk(clk), .rst_n(rst_n), .uw_shift(uw_shift),
        .in_valid(result_valid), .in_burst(result_burst), .in_coarse(result_coarse),
        .in_take(result_take), .running(ring_running),
        .start_pulse(derot_start), .restart(derot_restart), .stash(derot_stash),
        .start_carrier(derot_carrier), .abort(derot_abort), .discard(derot_discard),
        .park_coarse(park_coarse),
        .parked(parked), .parked_entry(parked_entry),
        .eb_valid(eb_valid), .eb_carrier(eb_carrier), .eb_addr(eb_addr), .eb_abort(eb_abort),
        .cb_north_valid(cb_north_valid), .cb_north_i(cb_north_i), .cb_north_q(cb_north_q),
        .cb_north_stale(cb_north_stale),
        .cb_south_valid(cb_south_valid), .cb_south_i(cb_south_i), .cb_south_q(cb_south_q),
        .cb_south_stale(cb_south_stale),
        .load_valid(load_valid), .load_a(load_a), .load_b(load_b), .uw_done(uw_done),
        .early_ready(early_ready), .early_re(early_re), .early_im(early_im),
        .early_taken(early_taken),
        .late_ready(late_ready), .late_re(late_re), .late_im(late_im), .late_taken(late_taken),
        .uw_ready(uw_ready), .uw_taken(uw_taken),
        .fin_carrier(fin_carrier), .fin_coarse(fin_coarse), .fin_void(fin_void),
        .stale(stale_b), .stale_carrier(stale_b_carrier)
    );

    est_uw #(.LANES(UW_LANES)) u_uw (
        .clk(clk), .rst_n(rst_n), .uw_word(uw_word),
        .load_valid(load_valid), .load_a(load_a), .load_b(load_b),
        .restart(derot_discard), .done(uw_done),
        .best_position(uw_position), .best_score(uw_score), .best_re(uw_re), .best_im(uw_im)
    );

    // phase and result
    est_cordic u_cordic (
        .clk(clk), .rst_n(rst_n),
        .early_ready(early_ready), .early_re(early_re), .early_im(early_im),
        .early_taken(early_taken),
        .late_ready(late_ready), .late_re(late_re), .late_im(late_im), .late_taken(late_taken),
        .uw_ready(uw_ready), .uw_position(uw_position), .uw_score(uw_score),
        .uw_re(uw_re), .uw_im(uw_im), .uw_taken(uw_taken),
        .carrier(fin_carrier), .coarse(fin_coarse),
        .res_valid(result_any), .res_carrier(result_carrier), .res_offset(res_offset),
        .res_cphase(res_cphase), .res_uwpos(res_uwpos), .res_score(res_score)
    );

    // the result of a window that stage 3 gave back is dropped
    assign res_valid = result_any && !fin_void;
    assign res_carrier = result_carrier;

endmodule

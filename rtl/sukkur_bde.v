// Sukkur-BDE top level: west front end, eight capture rings with their
// replay chains, the shared estimator, the record port and banks, and the
// AHB register interface. Rings 0 to 3 form the north chain and rings 4 to 7
// the south chain, in the floorplan's order from west to east.
module sukkur_bde #(
    // Set from the first synthesis: every lane count gave more than the
    // planned 32,000 cells, so the smallest accepted value is used
    parameter UW_LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,

    // West samples from the channelizer
    input  wire        west_valid,
    input  wire [2:0]  west_carrier,
    input  wire [11:0] west_i,
    input  wire [11:0] west_q,
    input  wire        west_slot,

    // East samples to the demodulators
    output wire        east_valid,
    output wire [2:0]  east_carrier,
    output wire [11:0] east_i,
    output wire [11:0] east_q,
    output wire        east_slot,

    // East burst records
    output wire        east_rec_valid,
    output wire [63:0] east_rec_data,

    // AHB-Lite slave
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // Test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail
);

    localparam PASS_DELAY = 3840;

    // Pipeline depths that the replay calibrates against. The write bus
    // reaches ring 0 and ring 4 four edges after the west port register
    // (west_in, two ring_wr stages, the ring's bus stage) and gains one edge
    // per ring along a row. A launch reaches the east port register after the
    // rings east of it plus the port register itself. A register added on the
    // bus or the chains must be added here, or the delay is no longer 3,840.
    localparam WB_LATENCY_BASE   = 4;
    localparam EAST_LATENCY_BASE = 1;

    // Resets
    wire rst_n_clk;
    wire hrst_n;

    reset_sync u_rst_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_clk)
    );

    reset_sync u_rst_hclk (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hrst_n)
    );

    // Scan ports are stitched by the flow
    assign scan_out = 8'd0;

    // Clock and carrier control
    wire [15:0] now;
    wire [2:0]  sweep;
    wire        clk_front;
    wire        clk_est;
    wire        clk_chain;
    wire [7:0]  clk_ring;
    wire        clk_east;
    wire        clk_rec;
    wire        clk_bist;
    wire [7:0]  carrier_enable;
    wire [7:0]  ring_empty;
    wire [7:0]  ring_running;
    wire [7:0]  est_busy;
    wire        req_next;
    wire        req_valid;
    wire        request_pending;
    wire [7:0]  carrier_open;
    wire [7:0]  carrier_clear;
    wire [7:0]  ring_on;
    wire        east_zero;
    wire [7:0]  carrier_on;
    wire [7:0]  carrier_draining;
    wire        rec_clock_request;
    wire        rec_busy;
    wire        host_rec_busy;
    wire        mbist_running;
    wire        bist_active;
    wire        bist_start;
    wire        mbist_refused;

    clk_ctl u_clk_ctl (
        .clk               (clk),
        .rst_n             (rst_n_clk),
        .test_mode         (test_mode),
        .now               (now),
        .sweep             (sweep),
        .clk_front         (clk_front),
        .clk_est           (clk_est),
        .clk_chain         (clk_chain),
        .clk_ring          (clk_ring),
        .clk_east          (clk_east),
        .clk_rec           (clk_rec),
        .clk_bist          (clk_bist),
        .carrier_enable    (carrier_enable),
        .ring_empty        (ring_empty),
        .est_busy          (est_busy),
        .request_next      (req_next),
        .request_valid     (req_valid),
        .request_pending   (request_pending),
        .carrier_open      (carrier_open),
        .carrier_clear     (carrier_clear),
        .ring_on           (ring_on),
        .east_zero         (east_zero),
        .carrier_on        (carrier_on),
        .carrier_draining  (carrier_draining),
        .rec_clock_request (rec_clock_request),
        .rec_busy          (rec_busy),
        .host_rec_busy     (host_rec_busy),
        .mbist_start       (mbist_start),
        .mbist_running     (mbist_running),
        .bist_active       (bist_active),
        .bist_start        (bist_start),
        .mbist_refused     (mbist_refused)
    );

    // West port and carrier filter
    wire        s_valid;
    wire [2:0]  s_carrier;
    wire [11:0] s_i;
    wire [11:0] s_q;
    wire        s_slot;
    wire [15:0] s_time;
    wire        slot_tick;

    west_in u_west_in (
        .clk          (clk),
        .clk_front    (clk_front),
        .rst_n        (rst_n_clk),
        .west_valid   (west_valid),
        .west_carrier (west_carrier),
        .west_i       (west_i),
        .west_q       (west_q),
        .west_slot    (west_slot),
        .carrier_on   (carrier_on),
        .carrier_open (carrier_open),
        .now          (now),
        .s_valid      (s_valid),
        .s_carrier    (s_carrier),
        .s_i          (s_i),
        .s_q          (s_q),
        .s_slot       (s_slot),
        .s_time       (s_time),
        .slot_tick    (slot_tick)
    );

    // Ring write bus
    wire [7:0]  freed;
    wire [7:0]  ext_freed;
    wire        det_mark;
    wire [2:0]  det_mark_carrier;
    wire [8:0]  det_mark_addr;
    wire        wb_valid;
    wire [2:0]  wb_carrier;
    wire [8:0]  wb_addr;
    wire [31:0] wb_word;
    wire        wb_ext;
    wire [31:0] wb_ext_word;
    wire        wb_mark;
    wire [2:0]  wb_mark_carrier;
    wire [8:0]  wb_mark_addr;
    wire        s2_valid;
    wire [2:0]  s2_carrier;
    wire [11:0] s2_i;
    wire [11:0] s2_q;
    wire [8:0]  s2_addr;
    wire [7:0]  overrun_pulse;

    ring_wr u_ring_wr (
        .clk_front        (clk_front),
        .rst_n            (rst_n_clk),
        .s_valid          (s_valid),
        .s_carrier        (s_carrier),
        .s_i              (s_i),
        .s_q              (s_q),
        .s_slot           (s_slot),
        .s_time           (s_time),
        .now              (now),
        .carrier_clear    (carrier_clear),
        .freed            (freed),
        .ext_freed        (ext_freed),
        .det_mark         (det_mark),
        .det_mark_carrier (det_mark_carrier),
        .det_mark_addr    (det_mark_addr),
        .wb_valid         (wb_valid),
        .wb_carrier       (wb_carrier),
        .wb_addr          (wb_addr),
        .wb_word          (wb_word),
        .wb_ext           (wb_ext),
        .wb_ext_word      (wb_ext_word),
        .wb_mark          (wb_mark),
        .wb_mark_carrier  (wb_mark_carrier),
        .wb_mark_addr     (wb_mark_addr),
        .s2_valid         (s2_valid),
        .s2_carrier       (s2_carrier),
        .s2_i             (s2_i),
        .s2_q             (s2_q),
        .s2_addr          (s2_addr),
        .overrun_pulse    (overrun_pulse)
    );

    // Burst detection
    wire [15:0] det_on;
    wire [15:0] det_off;
    wire        d_valid;
    wire [2:0]  d_carrier;
    wire [11:0] d_i;
    wire [11:0] d_q;
    wire        d_win_active;
    wire [7:0]  d_win_index;
    wire        d_win_end;
    wire [8:0]  d_start_addr;
    wire [11:0] d_power;

    energy_det u_energy_det (
        .clk_front        (clk_front),
        .rst_n            (rst_n_clk),
        .s2_valid         (s2_valid),
        .s2_carrier       (s2_carrier),
        .s2_i             (s2_i),
        .s2_q             (s2_q),
        .s2_addr          (s2_addr),
        .carrier_open     (carrier_open),
        .carrier_clear    (carrier_clear),
        .det_on           (det_on),
        .det_off          (det_off),
        .det_mark         (det_mark),
        .det_mark_carrier (det_mark_carrier),
        .det_mark_addr    (det_mark_addr),
        .d_valid          (d_valid),
        .d_carrier        (d_carrier),
        .d_i              (d_i),
        .d_q              (d_q),
        .d_win_active     (d_win_active),
        .d_win_index      (d_win_index),
        .d_win_end        (d_win_end),
        .d_start_addr     (d_start_addr),
        .d_power          (d_power)
    );

    // Sample phase
    wire [2:0]  req_carrier;
    wire [8:0]  req_start_addr;
    wire [1:0]  req_phase;
    wire [11:0] req_power;

    timing_est u_timing_est (
        .clk_front      (clk_front),
        .rst_n          (rst_n_clk),
        .d_valid        (d_valid),
        .d_carrier      (d_carrier),
        .d_i            (d_i),
        .d_q            (d_q),
        .d_win_active   (d_win_active),
        .d_win_index    (d_win_index),
        .d_win_end      (d_win_end),
        .d_start_addr   (d_start_addr),
        .d_power        (d_power),
        .carrier_clear  (carrier_clear),
        .req_next       (req_next),
        .req_valid      (req_valid),
        .req_carrier    (req_carrier),
        .req_start_addr (req_start_addr),
        .req_phase      (req_phase),
        .req_power      (req_power)
    );

    // Rings, chains and memory BIST buses
    wire [7:0]   marked_valid;
    wire [127:0] marked_time;
    wire [71:0]  marked_addr;
    wire [7:0]   marked_unknown;
    wire [7:0]   marked_take;
    wire         ea_valid;
    wire [2:0]   ea_carrier;
    wire [8:0]   ea_addr;
    wire         ea_abort;
    wire         eb_valid;
    wire [2:0]   eb_carrier;
    wire [8:0]   eb_addr;
    wire         eb_abort;
    wire         bist_en;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire         bist_wen;
    wire         bist_ren;
    wire         bist_men_ring_a;
    wire         bist_men_ring_b;
    wire         bist_men_rec;
    wire [255:0] ring_bist_dout_a;
    wire [255:0] ring_bist_dout_b;

    wire        ring0_wb_valid;
    wire [2:0]  ring0_wb_carrier;
    wire [8:0]  ring0_wb_addr;
    wire [31:0] ring0_wb_word;
    wire        ring0_wb_ext;
    wire [31:0] ring0_wb_ext_word;
    wire        ring0_wb_mark;
    wire [2:0]  ring0_wb_mark_carrier;
    wire [8:0]  ring0_wb_mark_addr;
    wire        ring0_ce_valid;
    wire [2:0]  ring0_ce_carrier;
    wire [11:0] ring0_ce_i;
    wire [11:0] ring0_ce_q;
    wire        ring0_ce_slot;
    wire        ring0_ca_valid;
    wire [11:0] ring0_ca_i;
    wire [11:0] ring0_ca_q;
    wire        ring0_ca_stale;
    wire        ring0_cb_valid;
    wire [11:0] ring0_cb_i;
    wire [11:0] ring0_cb_q;
    wire        ring0_cb_stale;

    wire        ring1_wb_valid;
    wire [2:0]  ring1_wb_carrier;
    wire [8:0]  ring1_wb_addr;
    wire [31:0] ring1_wb_word;
    wire        ring1_wb_ext;
    wire [31:0] ring1_wb_ext_word;
    wire        ring1_wb_mark;
    wire [2:0]  ring1_wb_mark_carrier;
    wire [8:0]  ring1_wb_mark_addr;
    wire        ring1_ce_valid;
    wire [2:0]  ring1_ce_carrier;
    wire [11:0] ring1_ce_i;
    wire [11:0] ring1_ce_q;
    wire        ring1_ce_slot;
    wire        ring1_ca_valid;
    wire [11:0] ring1_ca_i;
    wire [11:0] ring1_ca_q;
    wire        ring1_ca_stale;
    wire        ring1_cb_valid;
    wire [11:0] ring1_cb_i;
    wire [11:0] ring1_cb_q;
    wire        ring1_cb_stale;

    wire        ring2_wb_valid;
    wire [2:0]  ring2_wb_carrier;
    wire [8:0]  ring2_wb_addr;
    wire [31:0] ring2_wb_word;
    wire        ring2_wb_ext;
    wire [31:0] ring2_wb_ext_word;
    wire        ring2_wb_mark;
    wire [2:0]  ring2_wb_mark_carrier;
    wire [8:0]  ring2_wb_mark_addr;
    wire        ring2_ce_valid;
    wire [2:0]  ring2_ce_carrier;
    wire [11:0] ring2_ce_i;
    wire [11:0] ring2_ce_q;
    wire        ring2_ce_slot;
    wire        ring2_ca_valid;
    wire [11:0] ring2_ca_i;
    wire [11:0] ring2_ca_q;
    wire        ring2_ca_stale;
    wire        ring2_cb_valid;
    wire [11:0] ring2_cb_i;
    wire [11:0] ring2_cb_q;
    wire        ring2_cb_stale;

    wire        ring3_wb_valid;
    wire [2:0]  ring3_wb_carrier;
    wire [8:0]  ring3_wb_addr;
    wire [31:0] ring3_wb_word;
    wire        ring3_wb_ext;
    wire [31:0] ring3_wb_ext_word;
    wire        ring3_wb_mark;
    wire [2:0]  ring3_wb_mark_carrier;
    wire [8:0]  ring3_wb_mark_addr;
    wire        ring3_ce_valid;
    wire [2:0]  ring3_ce_carrier;
    wire [11:0] ring3_ce_i;
    wire [11:0] ring3_ce_q;
    wire        ring3_ce_slot;
    wire        ring3_ca_valid;
    wire [11:0] ring3_ca_i;
    wire [11:0] ring3_ca_q;
    wire        ring3_ca_stale;
    wire        ring3_cb_valid;
    wire [11:0] ring3_cb_i;
    wire [11:0] ring3_cb_q;
    wire        ring3_cb_stale;

    wire        ring4_wb_valid;
    wire [2:0]  ring4_wb_carrier;
    wire [8:0]  ring4_wb_addr;
    wire [31:0] ring4_wb_word;
    wire        ring4_wb_ext;
    wire [31:0] ring4_wb_ext_word;
    wire        ring4_wb_mark;
    wire [2:0]  ring4_wb_mark_carrier;
    wire [8:0]  ring4_wb_mark_addr;
    wire        ring4_ce_valid;
    wire [2:0]  ring4_ce_carrier;
    wire [11:0] ring4_ce_i;
    wire [11:0] ring4_ce_q;
    wire        ring4_ce_slot;
    wire        ring4_ca_valid;
    wire [11:0] ring4_ca_i;
    wire [11:0] ring4_ca_q;
    wire        ring4_ca_stale;
    wire        ring4_cb_valid;
    wire [11:0] ring4_cb_i;
    wire [11:0] ring4_cb_q;
    wire        ring4_cb_stale;

    wire        ring5_wb_valid;
    wire [2:0]  ring5_wb_carrier;
    wire [8:0]  ring5_wb_addr;
    wire [31:0] ring5_wb_word;
    wire        ring5_wb_ext;
    wire [31:0] ring5_wb_ext_word;
    wire        ring5_wb_mark;
    wire [2:0]  ring5_wb_mark_carrier;
    wire [8:0]  ring5_wb_mark_addr;
    wire        ring5_ce_valid;
    wire [2:0]  ring5_ce_carrier;
    wire [11:0] ring5_ce_i;
    wire [11:0] ring5_ce_q;
    wire        ring5_ce_slot;
    wire        ring5_ca_valid;
    wire [11:0] ring5_ca_i;
    wire [11:0] ring5_ca_q;
    wire        ring5_ca_stale;
    wire        ring5_cb_valid;
    wire [11:0] ring5_cb_i;
    wire [11:0] ring5_cb_q;
    wire        ring5_cb_stale;

    wire        ring6_wb_valid;
    wire [2:0]  ring6_wb_carrier;
    wire [8:0]  ring6_wb_addr;
    wire [31:0] ring6_wb_word;
    wire        ring6_wb_ext;
    wire [31:0] ring6_wb_ext_word;
    wire        ring6_wb_mark;
    wire [2:0]  ring6_wb_mark_carrier;
    wire [8:0]  ring6_wb_mark_addr;
    wire        ring6_ce_valid;
    wire [2:0]  ring6_ce_carrier;
    wire [11:0] ring6_ce_i;
    wire [11:0] ring6_ce_q;
    wire        ring6_ce_slot;
    wire        ring6_ca_valid;
    wire [11:0] ring6_ca_i;
    wire [11:0] ring6_ca_q;
    wire        ring6_ca_stale;
    wire        ring6_cb_valid;
    wire [11:0] ring6_cb_i;
    wire [11:0] ring6_cb_q;
    wire        ring6_cb_stale;

    wire        ring7_wb_valid;
    wire [2:0]  ring7_wb_carrier;
    wire [8:0]  ring7_wb_addr;
    wire [31:0] ring7_wb_word;
    wire        ring7_wb_ext;
    wire [31:0] ring7_wb_ext_word;
    wire        ring7_wb_mark;
    wire [2:0]  ring7_wb_mark_carrier;
    wire [8:0]  ring7_wb_mark_addr;
    wire        ring7_ce_valid;
    wire [2:0]  ring7_ce_carrier;
    wire [11:0] ring7_ce_i;
    wire [11:0] ring7_ce_q;
    wire        ring7_ce_slot;
    wire        ring7_ca_valid;
    wire [11:0] ring7_ca_i;
    wire [11:0] ring7_ca_q;
    wire        ring7_ca_stale;
    wire        ring7_cb_valid;
    wire [11:0] ring7_cb_i;
    wire [11:0] ring7_cb_q;
    wire        ring7_cb_stale;

    // Ring 0
    ring_mem #(
        .CARRIER      (0),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 0),
        .EAST_LATENCY (EAST_LATENCY_BASE + 3)
    ) u_ring0 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[0]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[0]),
        .carrier_open        (carrier_open[0]),
        .carrier_clear       (carrier_clear[0]),
        .wb_in_valid         (wb_valid),
        .wb_in_carrier       (wb_carrier),
        .wb_in_addr          (wb_addr),
        .wb_in_word          (wb_word),
        .wb_in_ext           (wb_ext),
        .wb_in_ext_word      (wb_ext_word),
        .wb_in_mark          (wb_mark),
        .wb_in_mark_carrier  (wb_mark_carrier),
        .wb_in_mark_addr     (wb_mark_addr),
        .wb_out_valid        (ring0_wb_valid),
        .wb_out_carrier      (ring0_wb_carrier),
        .wb_out_addr         (ring0_wb_addr),
        .wb_out_word         (ring0_wb_word),
        .wb_out_ext          (ring0_wb_ext),
        .wb_out_ext_word     (ring0_wb_ext_word),
        .wb_out_mark         (ring0_wb_mark),
        .wb_out_mark_carrier (ring0_wb_mark_carrier),
        .wb_out_mark_addr    (ring0_wb_mark_addr),
        .freed               (freed[0]),
        .ext_freed           (ext_freed[0]),
        .ring_empty          (ring_empty[0]),
        .ring_running        (ring_running[0]),
        .marked_valid        (marked_valid[0]),
        .marked_time         (marked_time[15:0]),
        .marked_addr         (marked_addr[8:0]),
        .marked_unknown      (marked_unknown[0]),
        .marked_take         (marked_take[0]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (1'b0),
        .ce_in_carrier       (3'd0),
        .ce_in_i             (12'd0),
        .ce_in_q             (12'd0),
        .ce_in_slot          (1'b0),
        .ce_out_valid        (ring0_ce_valid),
        .ce_out_carrier      (ring0_ce_carrier),
        .ce_out_i            (ring0_ce_i),
        .ce_out_q            (ring0_ce_q),
        .ce_out_slot         (ring0_ce_slot),
        .ca_in_valid         (1'b0),
        .ca_in_i             (12'd0),
        .ca_in_q             (12'd0),
        .ca_in_stale         (1'b0),
        .ca_out_valid        (ring0_ca_valid),
        .ca_out_i            (ring0_ca_i),
        .ca_out_q            (ring0_ca_q),
        .ca_out_stale        (ring0_ca_stale),
        .cb_in_valid         (1'b0),
        .cb_in_i             (12'd0),
        .cb_in_q             (12'd0),
        .cb_in_stale         (1'b0),
        .cb_out_valid        (ring0_cb_valid),
        .cb_out_i            (ring0_cb_i),
        .cb_out_q            (ring0_cb_q),
        .cb_out_stale        (ring0_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[31:0]),
        .bist_dout_b         (ring_bist_dout_b[31:0])
    );

    // Ring 1
    ring_mem #(
        .CARRIER      (1),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 1),
        .EAST_LATENCY (EAST_LATENCY_BASE + 2)
    ) u_ring1 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[1]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[1]),
        .carrier_open        (carrier_open[1]),
        .carrier_clear       (carrier_clear[1]),
        .wb_in_valid         (ring0_wb_valid),
        .wb_in_carrier       (ring0_wb_carrier),
        .wb_in_addr          (ring0_wb_addr),
        .wb_in_word          (ring0_wb_word),
        .wb_in_ext           (ring0_wb_ext),
        .wb_in_ext_word      (ring0_wb_ext_word),
        .wb_in_mark          (ring0_wb_mark),
        .wb_in_mark_carrier  (ring0_wb_mark_carrier),
        .wb_in_mark_addr     (ring0_wb_mark_addr),
        .wb_out_valid        (ring1_wb_valid),
        .wb_out_carrier      (ring1_wb_carrier),
        .wb_out_addr         (ring1_wb_addr),
        .wb_out_word         (ring1_wb_word),
        .wb_out_ext          (ring1_wb_ext),
        .wb_out_ext_word     (ring1_wb_ext_word),
        .wb_out_mark         (ring1_wb_mark),
        .wb_out_mark_carrier (ring1_wb_mark_carrier),
        .wb_out_mark_addr    (ring1_wb_mark_addr),
        .freed               (freed[1]),
        .ext_freed           (ext_freed[1]),
        .ring_empty          (ring_empty[1]),
        .ring_running        (ring_running[1]),
        .marked_valid        (marked_valid[1]),
        .marked_time         (marked_time[31:16]),
        .marked_addr         (marked_addr[17:9]),
        .marked_unknown      (marked_unknown[1]),
        .marked_take         (marked_take[1]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring0_ce_valid),
        .ce_in_carrier       (ring0_ce_carrier),
        .ce_in_i             (ring0_ce_i),
        .ce_in_q             (ring0_ce_q),
        .ce_in_slot          (ring0_ce_slot),
        .ce_out_valid        (ring1_ce_valid),
        .ce_out_carrier      (ring1_ce_carrier),
        .ce_out_i            (ring1_ce_i),
        .ce_out_q            (ring1_ce_q),
        .ce_out_slot         (ring1_ce_slot),
        .ca_in_valid         (ring0_ca_valid),
        .ca_in_i             (ring0_ca_i),
        .ca_in_q             (ring0_ca_q),
        .ca_in_stale         (ring0_ca_stale),
        .ca_out_valid        (ring1_ca_valid),
        .ca_out_i            (ring1_ca_i),
        .ca_out_q            (ring1_ca_q),
        .ca_out_stale        (ring1_ca_stale),
        .cb_in_valid         (ring0_cb_valid),
        .cb_in_i             (ring0_cb_i),
        .cb_in_q             (ring0_cb_q),
        .cb_in_stale         (ring0_cb_stale),
        .cb_out_valid        (ring1_cb_valid),
        .cb_out_i            (ring1_cb_i),
        .cb_out_q            (ring1_cb_q),
        .cb_out_stale        (ring1_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[63:32]),
        .bist_dout_b         (ring_bist_dout_b[63:32])
    );

    // Ring 2
    ring_mem #(
        .CARRIER      (2),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 2),
        .EAST_LATENCY (EAST_LATENCY_BASE + 1)
    ) u_ring2 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[2]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[2]),
        .carrier_open        (carrier_open[2]),
        .carrier_clear       (carrier_clear[2]),
        .wb_in_valid         (ring1_wb_valid),
        .wb_in_carrier       (ring1_wb_carrier),
        .wb_in_addr          (ring1_wb_addr),
        .wb_in_word          (ring1_wb_word),
        .wb_in_ext           (ring1_wb_ext),
        .wb_in_ext_word      (ring1_wb_ext_word),
        .wb_in_mark          (ring1_wb_mark),
        .wb_in_mark_carrier  (ring1_wb_mark_carrier),
        .wb_in_mark_addr     (ring1_wb_mark_addr),
        .wb_out_valid        (ring2_wb_valid),
        .wb_out_carrier      (ring2_wb_carrier),
        .wb_out_addr         (ring2_wb_addr),
        .wb_out_word         (ring2_wb_word),
        .wb_out_ext          (ring2_wb_ext),
        .wb_out_ext_word     (ring2_wb_ext_word),
        .wb_out_mark         (ring2_wb_mark),
        .wb_out_mark_carrier (ring2_wb_mark_carrier),
        .wb_out_mark_addr    (ring2_wb_mark_addr),
        .freed               (freed[2]),
        .ext_freed           (ext_freed[2]),
        .ring_empty          (ring_empty[2]),
        .ring_running        (ring_running[2]),
        .marked_valid        (marked_valid[2]),
        .marked_time         (marked_time[47:32]),
        .marked_addr         (marked_addr[26:18]),
        .marked_unknown      (marked_unknown[2]),
        .marked_take         (marked_take[2]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring1_ce_valid),
        .ce_in_carrier       (ring1_ce_carrier),
        .ce_in_i             (ring1_ce_i),
        .ce_in_q             (ring1_ce_q),
        .ce_in_slot          (ring1_ce_slot),
        .ce_out_valid        (ring2_ce_valid),
        .ce_out_carrier      (ring2_ce_carrier),
        .ce_out_i            (ring2_ce_i),
        .ce_out_q            (ring2_ce_q),
        .ce_out_slot         (ring2_ce_slot),
        .ca_in_valid         (ring1_ca_valid),
        .ca_in_i             (ring1_ca_i),
        .ca_in_q             (ring1_ca_q),
        .ca_in_stale         (ring1_ca_stale),
        .ca_out_valid        (ring2_ca_valid),
        .ca_out_i            (ring2_ca_i),
        .ca_out_q            (ring2_ca_q),
        .ca_out_stale        (ring2_ca_stale),
        .cb_in_valid         (ring1_cb_valid),
        .cb_in_i             (ring1_cb_i),
        .cb_in_q             (ring1_cb_q),
        .cb_in_stale         (ring1_cb_stale),
        .cb_out_valid        (ring2_cb_valid),
        .cb_out_i            (ring2_cb_i),
        .cb_out_q            (ring2_cb_q),
        .cb_out_stale        (ring2_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[95:64]),
        .bist_dout_b         (ring_bist_dout_b[95:64])
    );

    // Ring 3
    ring_mem #(
        .CARRIER      (3),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 3),
        .EAST_LATENCY (EAST_LATENCY_BASE + 0)
    ) u_ring3 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[3]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[3]),
        .carrier_open        (carrier_open[3]),
        .carrier_clear       (carrier_clear[3]),
        .wb_in_valid         (ring2_wb_valid),
        .wb_in_carrier       (ring2_wb_carrier),
        .wb_in_addr          (ring2_wb_addr),
        .wb_in_word          (ring2_wb_word),
        .wb_in_ext           (ring2_wb_ext),
        .wb_in_ext_word      (ring2_wb_ext_word),
        .wb_in_mark          (ring2_wb_mark),
        .wb_in_mark_carrier  (ring2_wb_mark_carrier),
        .wb_in_mark_addr     (ring2_wb_mark_addr),
        .wb_out_valid        (ring3_wb_valid),
        .wb_out_carrier      (ring3_wb_carrier),
        .wb_out_addr         (ring3_wb_addr),
        .wb_out_word         (ring3_wb_word),
        .wb_out_ext          (ring3_wb_ext),
        .wb_out_ext_word     (ring3_wb_ext_word),
        .wb_out_mark         (ring3_wb_mark),
        .wb_out_mark_carrier (ring3_wb_mark_carrier),
        .wb_out_mark_addr    (ring3_wb_mark_addr),
        .freed               (freed[3]),
        .ext_freed           (ext_freed[3]),
        .ring_empty          (ring_empty[3]),
        .ring_running        (ring_running[3]),
        .marked_valid        (marked_valid[3]),
        .marked_time         (marked_time[63:48]),
        .marked_addr         (marked_addr[35:27]),
        .marked_unknown      (marked_unknown[3]),
        .marked_take         (marked_take[3]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring2_ce_valid),
        .ce_in_carrier       (ring2_ce_carrier),
        .ce_in_i             (ring2_ce_i),
        .ce_in_q             (ring2_ce_q),
        .ce_in_slot          (ring2_ce_slot),
        .ce_out_valid        (ring3_ce_valid),
        .ce_out_carrier      (ring3_ce_carrier),
        .ce_out_i            (ring3_ce_i),
        .ce_out_q            (ring3_ce_q),
        .ce_out_slot         (ring3_ce_slot),
        .ca_in_valid         (ring2_ca_valid),
        .ca_in_i             (ring2_ca_i),
        .ca_in_q             (ring2_ca_q),
        .ca_in_stale         (ring2_ca_stale),
        .ca_out_valid        (ring3_ca_valid),
        .ca_out_i            (ring3_ca_i),
        .ca_out_q            (ring3_ca_q),
        .ca_out_stale        (ring3_ca_stale),
        .cb_in_valid         (ring2_cb_valid),
        .cb_in_i             (ring2_cb_i),
        .cb_in_q             (ring2_cb_q),
        .cb_in_stale         (ring2_cb_stale),
        .cb_out_valid        (ring3_cb_valid),
        .cb_out_i            (ring3_cb_i),
        .cb_out_q            (ring3_cb_q),
        .cb_out_stale        (ring3_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[127:96]),
        .bist_dout_b         (ring_bist_dout_b[127:96])
    );

    // Ring 4
    ring_mem #(
        .CARRIER      (4),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 0),
        .EAST_LATENCY (EAST_LATENCY_BASE + 3)
    ) u_ring4 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[4]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[4]),
        .carrier_open        (carrier_open[4]),
        .carrier_clear       (carrier_clear[4]),
        .wb_in_valid         (wb_valid),
        .wb_in_carrier       (wb_carrier),
        .wb_in_addr          (wb_addr),
        .wb_in_word          (wb_word),
        .wb_in_ext           (wb_ext),
        .wb_in_ext_word      (wb_ext_word),
        .wb_in_mark          (wb_mark),
        .wb_in_mark_carrier  (wb_mark_carrier),
        .wb_in_mark_addr     (wb_mark_addr),
        .wb_out_valid        (ring4_wb_valid),
        .wb_out_carrier      (ring4_wb_carrier),
        .wb_out_addr         (ring4_wb_addr),
        .wb_out_word         (ring4_wb_word),
        .wb_out_ext          (ring4_wb_ext),
        .wb_out_ext_word     (ring4_wb_ext_word),
        .wb_out_mark         (ring4_wb_mark),
        .wb_out_mark_carrier (ring4_wb_mark_carrier),
        .wb_out_mark_addr    (ring4_wb_mark_addr),
        .freed               (freed[4]),
        .ext_freed           (ext_freed[4]),
        .ring_empty          (ring_empty[4]),
        .ring_running        (ring_running[4]),
        .marked_valid        (marked_valid[4]),
        .marked_time         (marked_time[79:64]),
        .marked_addr         (marked_addr[44:36]),
        .marked_unknown      (marked_unknown[4]),
        .marked_take         (marked_take[4]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (1'b0),
        .ce_in_carrier       (3'd0),
        .ce_in_i             (12'd0),
        .ce_in_q             (12'd0),
        .ce_in_slot          (1'b0),
        .ce_out_valid        (ring4_ce_valid),
        .ce_out_carrier      (ring4_ce_carrier),
        .ce_out_i            (ring4_ce_i),
        .ce_out_q            (ring4_ce_q),
        .ce_out_slot         (ring4_ce_slot),
        .ca_in_valid         (1'b0),
        .ca_in_i             (12'd0),
        .ca_in_q             (12'd0),
        .ca_in_stale         (1'b0),
        .ca_out_valid        (ring4_ca_valid),
        .ca_out_i            (ring4_ca_i),
        .ca_out_q            (ring4_ca_q),
        .ca_out_stale        (ring4_ca_stale),
        .cb_in_valid         (1'b0),
        .cb_in_i             (12'd0),
        .cb_in_q             (12'd0),
        .cb_in_stale         (1'b0),
        .cb_out_valid        (ring4_cb_valid),
        .cb_out_i            (ring4_cb_i),
        .cb_out_q            (ring4_cb_q),
        .cb_out_stale        (ring4_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[159:128]),
        .bist_dout_b         (ring_bist_dout_b[159:128])
    );

    // Ring 5
    ring_mem #(
        .CARRIER      (5),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 1),
        .EAST_LATENCY (EAST_LATENCY_BASE + 2)
    ) u_ring5 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[5]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[5]),
        .carrier_open        (carrier_open[5]),
        .carrier_clear       (carrier_clear[5]),
        .wb_in_valid         (ring4_wb_valid),
        .wb_in_carrier       (ring4_wb_carrier),
        .wb_in_addr          (ring4_wb_addr),
        .wb_in_word          (ring4_wb_word),
        .wb_in_ext           (ring4_wb_ext),
        .wb_in_ext_word      (ring4_wb_ext_word),
        .wb_in_mark          (ring4_wb_mark),
        .wb_in_mark_carrier  (ring4_wb_mark_carrier),
        .wb_in_mark_addr     (ring4_wb_mark_addr),
        .wb_out_valid        (ring5_wb_valid),
        .wb_out_carrier      (ring5_wb_carrier),
        .wb_out_addr         (ring5_wb_addr),
        .wb_out_word         (ring5_wb_word),
        .wb_out_ext          (ring5_wb_ext),
        .wb_out_ext_word     (ring5_wb_ext_word),
        .wb_out_mark         (ring5_wb_mark),
        .wb_out_mark_carrier (ring5_wb_mark_carrier),
        .wb_out_mark_addr    (ring5_wb_mark_addr),
        .freed               (freed[5]),
        .ext_freed           (ext_freed[5]),
        .ring_empty          (ring_empty[5]),
        .ring_running        (ring_running[5]),
        .marked_valid        (marked_valid[5]),
        .marked_time         (marked_time[95:80]),
        .marked_addr         (marked_addr[53:45]),
        .marked_unknown      (marked_unknown[5]),
        .marked_take         (marked_take[5]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring4_ce_valid),
        .ce_in_carrier       (ring4_ce_carrier),
        .ce_in_i             (ring4_ce_i),
        .ce_in_q             (ring4_ce_q),
        .ce_in_slot          (ring4_ce_slot),
        .ce_out_valid        (ring5_ce_valid),
        .ce_out_carrier      (ring5_ce_carrier),
        .ce_out_i            (ring5_ce_i),
        .ce_out_q            (ring5_ce_q),
        .ce_out_slot         (ring5_ce_slot),
        .ca_in_valid         (ring4_ca_valid),
        .ca_in_i             (ring4_ca_i),
        .ca_in_q             (ring4_ca_q),
        .ca_in_stale         (ring4_ca_stale),
        .ca_out_valid        (ring5_ca_valid),
        .ca_out_i            (ring5_ca_i),
        .ca_out_q            (ring5_ca_q),
        .ca_out_stale        (ring5_ca_stale),
        .cb_in_valid         (ring4_cb_valid),
        .cb_in_i             (ring4_cb_i),
        .cb_in_q             (ring4_cb_q),
        .cb_in_stale         (ring4_cb_stale),
        .cb_out_valid        (ring5_cb_valid),
        .cb_out_i            (ring5_cb_i),
        .cb_out_q            (ring5_cb_q),
        .cb_out_stale        (ring5_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[191:160]),
        .bist_dout_b         (ring_bist_dout_b[191:160])
    );

    // Ring 6
    ring_mem #(
        .CARRIER      (6),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 2),
        .EAST_LATENCY (EAST_LATENCY_BASE + 1)
    ) u_ring6 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[6]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[6]),
        .carrier_open        (carrier_open[6]),
        .carrier_clear       (carrier_clear[6]),
        .wb_in_valid         (ring5_wb_valid),
        .wb_in_carrier       (ring5_wb_carrier),
        .wb_in_addr          (ring5_wb_addr),
        .wb_in_word          (ring5_wb_word),
        .wb_in_ext           (ring5_wb_ext),
        .wb_in_ext_word      (ring5_wb_ext_word),
        .wb_in_mark          (ring5_wb_mark),
        .wb_in_mark_carrier  (ring5_wb_mark_carrier),
        .wb_in_mark_addr     (ring5_wb_mark_addr),
        .wb_out_valid        (ring6_wb_valid),
        .wb_out_carrier      (ring6_wb_carrier),
        .wb_out_addr         (ring6_wb_addr),
        .wb_out_word         (ring6_wb_word),
        .wb_out_ext          (ring6_wb_ext),
        .wb_out_ext_word     (ring6_wb_ext_word),
        .wb_out_mark         (ring6_wb_mark),
        .wb_out_mark_carrier (ring6_wb_mark_carrier),
        .wb_out_mark_addr    (ring6_wb_mark_addr),
        .freed               (freed[6]),
        .ext_freed           (ext_freed[6]),
        .ring_empty          (ring_empty[6]),
        .ring_running        (ring_running[6]),
        .marked_valid        (marked_valid[6]),
        .marked_time         (marked_time[111:96]),
        .marked_addr         (marked_addr[62:54]),
        .marked_unknown      (marked_unknown[6]),
        .marked_take         (marked_take[6]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring5_ce_valid),
        .ce_in_carrier       (ring5_ce_carrier),
        .ce_in_i             (ring5_ce_i),
        .ce_in_q             (ring5_ce_q),
        .ce_in_slot          (ring5_ce_slot),
        .ce_out_valid        (ring6_ce_valid),
        .ce_out_carrier      (ring6_ce_carrier),
        .ce_out_i            (ring6_ce_i),
        .ce_out_q            (ring6_ce_q),
        .ce_out_slot         (ring6_ce_slot),
        .ca_in_valid         (ring5_ca_valid),
        .ca_in_i             (ring5_ca_i),
        .ca_in_q             (ring5_ca_q),
        .ca_in_stale         (ring5_ca_stale),
        .ca_out_valid        (ring6_ca_valid),
        .ca_out_i            (ring6_ca_i),
        .ca_out_q            (ring6_ca_q),
        .ca_out_stale        (ring6_ca_stale),
        .cb_in_valid         (ring5_cb_valid),
        .cb_in_i             (ring5_cb_i),
        .cb_in_q             (ring5_cb_q),
        .cb_in_stale         (ring5_cb_stale),
        .cb_out_valid        (ring6_cb_valid),
        .cb_out_i            (ring6_cb_i),
        .cb_out_q            (ring6_cb_q),
        .cb_out_stale        (ring6_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[223:192]),
        .bist_dout_b         (ring_bist_dout_b[223:192])
    );

    // Ring 7
    ring_mem #(
        .CARRIER      (7),
        .PASS_DELAY   (PASS_DELAY),
        .WB_LATENCY   (WB_LATENCY_BASE + 3),
        .EAST_LATENCY (EAST_LATENCY_BASE + 0)
    ) u_ring7 (
        .clk_chain           (clk_chain),
        .clk_ring            (clk_ring[7]),
        .rst_n               (rst_n_clk),
        .now                 (now),
        .ring_on             (ring_on[7]),
        .carrier_open        (carrier_open[7]),
        .carrier_clear       (carrier_clear[7]),
        .wb_in_valid         (ring6_wb_valid),
        .wb_in_carrier       (ring6_wb_carrier),
        .wb_in_addr          (ring6_wb_addr),
        .wb_in_word          (ring6_wb_word),
        .wb_in_ext           (ring6_wb_ext),
        .wb_in_ext_word      (ring6_wb_ext_word),
        .wb_in_mark          (ring6_wb_mark),
        .wb_in_mark_carrier  (ring6_wb_mark_carrier),
        .wb_in_mark_addr     (ring6_wb_mark_addr),
        .wb_out_valid        (ring7_wb_valid),
        .wb_out_carrier      (ring7_wb_carrier),
        .wb_out_addr         (ring7_wb_addr),
        .wb_out_word         (ring7_wb_word),
        .wb_out_ext          (ring7_wb_ext),
        .wb_out_ext_word     (ring7_wb_ext_word),
        .wb_out_mark         (ring7_wb_mark),
        .wb_out_mark_carrier (ring7_wb_mark_carrier),
        .wb_out_mark_addr    (ring7_wb_mark_addr),
        .freed               (freed[7]),
        .ext_freed           (ext_freed[7]),
        .ring_empty          (ring_empty[7]),
        .ring_running        (ring_running[7]),
        .marked_valid        (marked_valid[7]),
        .marked_time         (marked_time[127:112]),
        .marked_addr         (marked_addr[71:63]),
        .marked_unknown      (marked_unknown[7]),
        .marked_take         (marked_take[7]),
        .ea_valid            (ea_valid),
        .ea_carrier          (ea_carrier),
        .ea_addr             (ea_addr),
        .ea_abort            (ea_abort),
        .eb_valid            (eb_valid),
        .eb_carrier          (eb_carrier),
        .eb_addr             (eb_addr),
        .eb_abort            (eb_abort),
        .ce_in_valid         (ring6_ce_valid),
        .ce_in_carrier       (ring6_ce_carrier),
        .ce_in_i             (ring6_ce_i),
        .ce_in_q             (ring6_ce_q),
        .ce_in_slot          (ring6_ce_slot),
        .ce_out_valid        (ring7_ce_valid),
        .ce_out_carrier      (ring7_ce_carrier),
        .ce_out_i            (ring7_ce_i),
        .ce_out_q            (ring7_ce_q),
        .ce_out_slot         (ring7_ce_slot),
        .ca_in_valid         (ring6_ca_valid),
        .ca_in_i             (ring6_ca_i),
        .ca_in_q             (ring6_ca_q),
        .ca_in_stale         (ring6_ca_stale),
        .ca_out_valid        (ring7_ca_valid),
        .ca_out_i            (ring7_ca_i),
        .ca_out_q            (ring7_ca_q),
        .ca_out_stale        (ring7_ca_stale),
        .cb_in_valid         (ring6_cb_valid),
        .cb_in_i             (ring6_cb_i),
        .cb_in_q             (ring6_cb_q),
        .cb_in_stale         (ring6_cb_stale),
        .cb_out_valid        (ring7_cb_valid),
        .cb_out_i            (ring7_cb_i),
        .cb_out_q            (ring7_cb_q),
        .cb_out_stale        (ring7_cb_stale),
        .bist_en             (bist_en),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_men_a          (bist_men_ring_a),
        .bist_men_b          (bist_men_ring_b),
        .bist_dout_a         (ring_bist_dout_a[255:224]),
        .bist_dout_b         (ring_bist_dout_b[255:224])
    );

    // East sample port
    delay_rd u_delay_rd (
        .clk_east     (clk_east),
        .rst_n        (rst_n_clk),
        .east_zero    (east_zero),
        .cn_valid     (ring3_ce_valid),
        .cn_carrier   (ring3_ce_carrier),
        .cn_i         (ring3_ce_i),
        .cn_q         (ring3_ce_q),
        .cn_slot      (ring3_ce_slot),
        .cs_valid     (ring7_ce_valid),
        .cs_carrier   (ring7_ce_carrier),
        .cs_i         (ring7_ce_i),
        .cs_q         (ring7_ce_q),
        .cs_slot      (ring7_ce_slot),
        .east_valid   (east_valid),
        .east_carrier (east_carrier),
        .east_i       (east_i),
        .east_q       (east_q),
        .east_slot    (east_slot)
    );

    // Shared estimator
    wire [63:0] uw_pattern;
    wire [3:0]  uw_shift;
    wire        res_valid;
    wire [2:0]  res_carrier;
    wire [15:0] res_time;
    wire        res_late;
    wire [11:0] res_power;
    wire [9:0]  res_offset;
    wire [1:0]  res_tphase;
    wire [7:0]  res_cphase;
    wire [4:0]  res_uwpos;
    wire [10:0] res_score;
    wire [7:0]  est_queue_busy;
    wire        queue_drop_pulse;

    est_top #(
        .UW_LANES (UW_LANES)
    ) u_est (
        .clk              (clk_est),
        .rst_n            (rst_n_clk),
        .now              (now),
        .sweep            (sweep),
        .req_valid        (req_valid),
        .req_carrier      (req_carrier),
        .req_start_addr   (req_start_addr),
        .req_phase        (req_phase),
        .req_power        (req_power),
        .marked_valid     (marked_valid),
        .marked_time      (marked_time),
        .marked_addr      (marked_addr),
        .marked_unknown   (marked_unknown),
        .marked_take      (marked_take),
        .ring_running     (ring_running),
        .uw_word          (uw_pattern),
        .uw_shift         (uw_shift),
        .ea_valid         (ea_valid),
        .ea_carrier       (ea_carrier),
        .ea_addr          (ea_addr),
        .ea_abort         (ea_abort),
        .ca_north_valid   (ring3_ca_valid),
        .ca_north_i       (ring3_ca_i),
        .ca_north_q       (ring3_ca_q),
        .ca_north_stale   (ring3_ca_stale),
        .ca_south_valid   (ring7_ca_valid),
        .ca_south_i       (ring7_ca_i),
        .ca_south_q       (ring7_ca_q),
        .ca_south_stale   (ring7_ca_stale),
        .eb_valid         (eb_valid),
        .eb_carrier       (eb_carrier),
        .eb_addr          (eb_addr),
        .eb_abort         (eb_abort),
        .cb_north_valid   (ring3_cb_valid),
        .cb_north_i       (ring3_cb_i),
        .cb_north_q       (ring3_cb_q),
        .cb_north_stale   (ring3_cb_stale),
        .cb_south_valid   (ring7_cb_valid),
        .cb_south_i       (ring7_cb_i),
        .cb_south_q       (ring7_cb_q),
        .cb_south_stale   (ring7_cb_stale),
        .res_valid        (res_valid),
        .res_carrier      (res_carrier),
        .res_time         (res_time),
        .res_late         (res_late),
        .res_power        (res_power),
        .res_offset       (res_offset),
        .res_tphase       (res_tphase),
        .res_cphase       (res_cphase),
        .res_uwpos        (res_uwpos),
        .res_score        (res_score),
        .est_busy         (est_queue_busy),
        .request_pending  (request_pending),
        .queue_drop_pulse (queue_drop_pulse)
    );

    // Records, frames and banks
    wire [5:0]  frame_slots;
    wire [1:0]  bank_release;
    wire        force_swap;
    wire [31:0] bank0_status;
    wire [31:0] bank1_status;
    wire        late_pulse;
    wire        frame_drop_pulse;
    wire        host_read;
    wire [7:0]  host_index;
    wire        host_read_valid;
    wire [63:0] host_read_data;
    wire [1:0]  mem_access;
    wire        mem_write;
    wire [7:0]  mem_addr;
    wire [63:0] mem_wdata;
    wire [63:0] mem_rdata0;
    wire [63:0] mem_rdata1;

    // Frames are counted while every carrier is off too, so rec_out runs on
    // the free clock and leaves gating to its enable registers.
    rec_out u_rec_out (
        .clk               (clk),
        .rst_n             (rst_n_clk),
        .now               (now),
        .res_valid         (res_valid),
        .res_carrier       (res_carrier),
        .res_time          (res_time),
        .res_late          (res_late),
        .res_power         (res_power),
        .res_offset        (res_offset),
        .res_tphase        (res_tphase),
        .res_cphase        (res_cphase),
        .res_uwpos         (res_uwpos),
        .res_score         (res_score),
        .east_rec_valid    (east_rec_valid),
        .east_rec_data     (east_rec_data),
        .slot_tick         (slot_tick),
        .frame_slots       (frame_slots),
        .bank_release      (bank_release),
        .force_swap        (force_swap),
        .bank_clear        (bist_start),
        .bank0_status      (bank0_status),
        .bank1_status      (bank1_status),
        .late_pulse        (late_pulse),
        .frame_drop_pulse  (frame_drop_pulse),
        .host_read         (host_read),
        .host_index        (host_index),
        .host_read_valid   (host_read_valid),
        .host_read_data    (host_read_data),
        .mem_access        (mem_access),
        .mem_write         (mem_write),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_rdata0        (mem_rdata0),
        .mem_rdata1        (mem_rdata1),
        .rec_clock_request (rec_clock_request),
        .rec_busy          (rec_busy)
    );

    assign est_busy = est_queue_busy;

    rec_mem u_rec_mem0 (
        .clk       (clk_rec),
        .rst_n     (rst_n_clk),
        .access    (mem_access[0]),
        .write     (mem_write),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .rdata     (mem_rdata0),
        .bist_en   (bist_en),
        .bist_men  (bist_men_rec),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_data (bist_data)
    );

    rec_mem u_rec_mem1 (
        .clk       (clk_rec),
        .rst_n     (rst_n_clk),
        .access    (mem_access[1]),
        .write     (mem_write),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .rdata     (mem_rdata1),
        .bist_en   (bist_en),
        .bist_men  (bist_men_rec),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_data (bist_data)
    );

    // Memory BIST
    mbist u_mbist (
        .clk             (clk_bist),
        .rst_n           (rst_n_clk),
        .start           (bist_start),
        .bist_en         (bist_en),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_men_ring_a (bist_men_ring_a),
        .bist_men_ring_b (bist_men_ring_b),
        .bist_men_rec    (bist_men_rec),
        .ring_dout_a     (ring_bist_dout_a),
        .ring_dout_b     (ring_bist_dout_b),
        .rec_dout        ({mem_rdata1, mem_rdata0}),
        .running         (mbist_running),
        .done            (mbist_done),
        .fail            (mbist_fail)
    );

    // Registers and the AHB slave
    wire        req;
    wire [11:2] bus_addr;
    wire        bus_write;
    wire [31:0] bus_wdata;
    wire        ack;
    wire        ready;
    wire [31:0] rdata;
    wire        error;

    regs #(
        .UW_LANES (UW_LANES)
    ) u_regs (
        .clk              (clk),
        .rst_n            (rst_n_clk),
        .req              (req),
        .bus_addr         (bus_addr),
        .bus_write        (bus_write),
        .bus_wdata        (bus_wdata),
        .ack              (ack),
        .ready            (ready),
        .rdata            (rdata),
        .error            (error),
        .carrier_enable   (carrier_enable),
        .det_on           (det_on),
        .det_off          (det_off),
        .uw_pattern       (uw_pattern),
        .uw_shift         (uw_shift),
        .frame_slots      (frame_slots),
        .bank_release     (bank_release),
        .force_swap       (force_swap),
        .carrier_on       (carrier_on),
        .carrier_draining (carrier_draining),
        .est_busy         (est_busy),
        .bist_active      (bist_active),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .mbist_refused    (mbist_refused),
        .bank0_status     (bank0_status),
        .bank1_status     (bank1_status),
        .frame_drop_pulse (frame_drop_pulse),
        .late_pulse       (late_pulse),
        .queue_drop_pulse (queue_drop_pulse),
        .overrun_pulse    (overrun_pulse),
        .host_read        (host_read),
        .host_index       (host_index),
        .host_read_valid  (host_read_valid),
        .host_read_data   (host_read_data),
        .host_rec_busy    (host_rec_busy)
    );

    ahb_if u_ahb_if (
        .hclk          (hclk),
        .hreset_n      (hrst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .req           (req),
        .bus_addr      (bus_addr),
        .bus_write     (bus_write),
        .bus_wdata     (bus_wdata),
        .ack           (ack),
        .ready         (ready),
        .rdata         (rdata),
        .error         (error)
    );

endmodule

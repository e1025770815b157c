// ============================================================================
// bobr_ce.sv : fading channel emulator core, top level
// ============================================================================

module bobr_ce (
    // clocks, resets and test
    input  logic        core_clk,
    input  logic        host_clk,
    input  logic        test_clk,
    input  logic        core_rst_n,
    input  logic        host_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // sample input
    input  logic [15:0] smp_in_i,
    input  logic [15:0] smp_in_q,
    input  logic        smp_in_valid,

    // sample output
    output logic [15:0] smp_out_i,
    output logic [15:0] smp_out_q,
    output logic        smp_out_valid,

    // command stream
    input  logic [31:0] cmd_tdata,
    input  logic        cmd_tvalid,
    input  logic        cmd_tlast,
    output logic        cmd_tready,

    // status stream
    output logic [31:0] sts_tdata,
    output logic        sts_tvalid,
    output logic        sts_tlast,
    input  logic        sts_tready
);

`ifdef BOBR_CE_FINAL
    localparam bit FINAL = 1'b1;
`else
    localparam bit FINAL = 1'b0;
`endif

    // ------------------------------------------------------------------------
    // Clock roots and resets
    // ------------------------------------------------------------------------

    logic core_root_clk;
    logic host_root_clk;
    logic core_reset_n;
    logic host_reset_n;

    clk_mux u_core_clk_mux (
        .func_clk  (core_clk),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (core_root_clk)
    );

    clk_mux u_host_clk_mux (
        .func_clk  (host_clk),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (host_root_clk)
    );

    rst_sync u_core_rst_sync (
        .clk       (core_root_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    rst_sync u_host_rst_sync (
        .clk       (host_root_clk),
        .rst_in_n  (host_rst_n),
        .test_mode (test_mode),
        .rst_out_n (host_reset_n)
    );


    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    logic         ring_ready;
    logic         ring_full;
    logic [9:0]   ring_free;
    logic         kf_write;
    logic [191:0] kf_data;
    logic         reg_busy;
    logic         reg_done;
    logic         reg_error;
    logic [31:0]  reg_rdata;
    logic         reg_start;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         report_room;
    logic         report_full;
    logic         report_valid;
    logic [1:0]   report_type;
    logic [7:0]   report_tag;
    logic [7:0]   report_info;
    logic [31:0]  report_data;
    logic         cnt_kf_drop_inc;
    logic         cnt_pkt_err_inc;
    logic         cnt_cut_inc;

    cmd_decoder u_cmd (
        .host_clk        (host_root_clk),
        .host_rst_n      (host_reset_n),
        .test_enable     (scan_en),
        .cmd_tdata       (cmd_tdata),
        .cmd_tvalid      (cmd_tvalid),
        .cmd_tlast       (cmd_tlast),
        .cmd_tready      (cmd_tready),
        .ring_ready      (ring_ready),
        .ring_full       (ring_full),
        .kf_write        (kf_write),
        .kf_data         (kf_data),
        .reg_busy        (reg_busy),
        .reg_done        (reg_done),
        .reg_error       (reg_error),
        .reg_rdata       (reg_rdata),
        .reg_start       (reg_start),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .report_room     (report_room),
        .report_full     (report_full),
        .report_valid    (report_valid),
        .report_type     (report_type),
        .report_tag      (report_tag),
        .report_info     (report_info),
        .report_data     (report_data),
        .cnt_kf_drop_inc (cnt_kf_drop_inc),
        .cnt_pkt_err_inc (cnt_pkt_err_inc),
        .cnt_cut_inc     (cnt_cut_inc)
    );

    sts_encoder u_sts (
        .host_clk     (host_root_clk),
        .host_rst_n   (host_reset_n),
        .test_enable  (scan_en),
        .report_valid (report_valid),
        .report_type  (report_type),
        .report_tag   (report_tag),
        .report_info  (report_info),
        .report_data  (report_data),
        .report_room  (report_room),
        .report_full  (report_full),
        .sts_tdata    (sts_tdata),
        .sts_tvalid   (sts_tvalid),
        .sts_tlast    (sts_tlast),
        .sts_tready   (sts_tready)
    );

    // ------------------------------------------------------------------------
    // Registers and keyframe ring
    // ------------------------------------------------------------------------

    logic         cfg_enable;
    logic [39:0]  cfg_start;
    logic [23:0]  cfg_k_mant;
    logic [4:0]   cfg_k_exp;
    logic [15:0]  cfg_noise_level;
    logic         time_load;
    logic [39:0]  time_load_value;
    logic         cnt_gap_inc;
    logic         cnt_realign_inc;
    logic         cnt_late_inc;
    logic         cnt_sat_delay_inc;
    logic         cnt_sat_gain_inc;
    logic         cnt_sat_doppler_inc;
    logic         cnt_sat_out_inc;
    logic         slot_active;
    logic         running;
    logic [7:0]   pending_valid;
    logic [39:0]  last_time;
    logic         kf_head_valid;
    logic [191:0] kf_head;
    logic         kf_pop;
    logic         ring_clear;

    reg_bank #(
        .FINAL (FINAL)
    ) u_reg (
        .host_clk            (host_root_clk),
        .host_rst_n          (host_reset_n),
        .core_clk            (core_root_clk),
        .core_rst_n          (core_reset_n),
        .test_enable         (scan_en),
        .reg_start           (reg_start),
        .reg_write           (reg_write),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_busy            (reg_busy),
        .reg_done            (reg_done),
        .reg_error           (reg_error),
        .reg_rdata           (reg_rdata),
        .ring_free           (ring_free),
        .cnt_kf_drop_inc     (cnt_kf_drop_inc),
        .cnt_pkt_err_inc     (cnt_pkt_err_inc),
        .cnt_cut_inc         (cnt_cut_inc),
        .cnt_gap_inc         (cnt_gap_inc),
        .cnt_realign_inc     (cnt_realign_inc),
        .cnt_late_inc        (cnt_late_inc),
        .cnt_sat_delay_inc   (cnt_sat_delay_inc),
        .cnt_sat_gain_inc    (cnt_sat_gain_inc),
        .cnt_sat_doppler_inc (cnt_sat_doppler_inc),
        .cnt_sat_out_inc     (cnt_sat_out_inc),
        .slot_active         (slot_active),
        .running             (running),
        .pending_valid       (pending_valid),
        .last_time           (last_time),
        .cfg_enable          (cfg_enable),
        .cfg_start           (cfg_start),
        .cfg_k_mant          (cfg_k_mant),
        .cfg_k_exp           (cfg_k_exp),
        .cfg_noise_level     (cfg_noise_level),
        .time_load           (time_load),
        .time_load_value     (time_load_value)
    );

    kf_ring u_ring (
        .host_clk      (host_root_clk),
        .host_rst_n    (host_reset_n),
        .kf_write      (kf_write),
        .kf_data       (kf_data),
        .ring_ready    (ring_ready),
        .ring_full     (ring_full),
        .ring_free     (ring_free),
        .core_clk      (core_root_clk),
        .core_rst_n    (core_reset_n),
        .test_enable   (scan_en),
        .kf_head_valid (kf_head_valid),
        .kf_head       (kf_head),
        .kf_pop        (kf_pop),
        .ring_clear    (ring_clear)
    );

    // ------------------------------------------------------------------------
    // Slot sequencer and trajectories
    // ------------------------------------------------------------------------

    logic         slot_open;
    logic [31:0]  slot_sample;
    logic         turn_valid;
    logic [2:0]   turn;
    logic [39:0]  slot_time;
    logic         tap_valid;
    logic [2:0]   tap_index;
    logic [11:0]  tap_delay;
    logic [15:0]  tap_mu;
    logic [17:0]  tap_phase;
    logic [15:0]  tap_gain;
    logic         tap_active;

    seq u_seq (
        .clk             (core_root_clk),
        .rst_n           (core_reset_n),
        .smp_in_i        (smp_in_i),
        .smp_in_q        (smp_in_q),
        .smp_in_valid    (smp_in_valid),
        .cfg_enable      (cfg_enable),
        .cfg_start       (cfg_start),
        .time_load       (time_load),
        .time_load_value (time_load_value),
        .slot_open       (slot_open),
        .slot_sample     (slot_sample),
        .turn_valid      (turn_valid),
        .turn            (turn),
        .slot_time       (slot_time),
        .slot_active     (slot_active),
        .last_time       (last_time),
        .running         (running),
        .cnt_gap_inc     (cnt_gap_inc),
        .cnt_realign_inc (cnt_realign_inc)
    );

    traj_unit u_traj (
        .clk                 (core_root_clk),
        .rst_n               (core_reset_n),
        .test_enable         (scan_en),
        .turn_valid          (turn_valid),
        .turn                (turn),
        .slot_time           (slot_time),
        .slot_active         (slot_active),
        .cfg_k_mant          (cfg_k_mant),
        .cfg_k_exp           (cfg_k_exp),
        .kf_head_valid       (kf_head_valid),
        .kf_head             (kf_head),
        .kf_pop              (kf_pop),
        .ring_clear          (ring_clear),
        .tap_valid           (tap_valid),
        .tap_index           (tap_index),
        .tap_delay           (tap_delay),
        .tap_mu              (tap_mu),
        .tap_phase           (tap_phase),
        .tap_gain            (tap_gain),
        .tap_active          (tap_active),
        .pending_valid       (pending_valid),
        .cnt_late_inc        (cnt_late_inc),
        .cnt_sat_delay_inc   (cnt_sat_delay_inc),
        .cnt_sat_gain_inc    (cnt_sat_gain_inc),
        .cnt_sat_doppler_inc (cnt_sat_doppler_inc)
    );

    // ------------------------------------------------------------------------
    // Tap datapath
    // ------------------------------------------------------------------------

    logic         window_valid;
    logic [2:0]   window_index;
    logic         window_active;
    logic [15:0]  window_mu;
    logic [17:0]  window_phase;
    logic [15:0]  window_gain;
    logic [63:0]  window_i;
    logic [63:0]  window_q;

    hist_buf u_hist (
        .clk          (core_root_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .slot_open    (slot_open),
        .slot_sample  (slot_sample),
        .tap_valid    (tap_valid),
        .tap_index    (tap_index),
        .tap_delay    (tap_delay),
        .tap_mu       (tap_mu),
        .tap_phase    (tap_phase),
        .tap_gain     (tap_gain),
        .tap_active   (tap_active),
        .out_valid    (window_valid),
        .out_index    (window_index),
        .out_active   (window_active),
        .out_mu       (window_mu),
        .out_phase    (window_phase),
        .out_gain     (window_gain),
        .out_window_i (window_i),
        .out_window_q (window_q)
    );

    logic         interp_valid;
    logic [2:0]   interp_index;
    logic         interp_active;
    logic [17:0]  interp_phase;
    logic [15:0]  interp_gain;
    logic [17:0]  interp_i;
    logic [17:0]  interp_q;

    farrow u_farrow (
        .clk         (core_root_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .in_valid    (window_valid),
        .in_index    (window_index),
        .in_active   (window_active),
        .in_mu       (window_mu),
        .in_phase    (window_phase),
        .in_gain     (window_gain),
        .in_window_i (window_i),
        .in_window_q (window_q),
        .out_valid   (interp_valid),
        .out_index   (interp_index),
        .out_active  (interp_active),
        .out_phase   (interp_phase),
        .out_gain    (interp_gain),
        .out_i       (interp_i),
        .out_q       (interp_q)
    );

    logic         rotated_valid;
    logic [2:0]   rotated_index;
    logic         rotated_active;
    logic [15:0]  rotated_gain;
    logic [19:0]  rotated_x;
    logic [19:0]  rotated_y;

    cordic_rot u_cordic (
        .clk         (core_root_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .in_valid    (interp_valid),
        .in_index    (interp_index),
        .in_active   (interp_active),
        .in_phase    (interp_phase),
        .in_gain     (interp_gain),
        .in_i        (interp_i),
        .in_q        (interp_q),
        .out_valid   (rotated_valid),
        .out_index   (rotated_index),
        .out_active  (rotated_active),
        .out_gain    (rotated_gain),
        .out_x       (rotated_x),
        .out_y       (rotated_y)
    );

    logic         term_valid;
    logic [2:0]   term_index;
    logic         term_active;
    logic [18:0]  term_i;
    logic [18:0]  term_q;

    gain_mul u_gain (
        .clk         (core_root_clk),
        .rst_n       (core_reset_n),
        .test_enable (scan_en),
        .in_valid    (rotated_valid),
        .in_index    (rotated_index),
        .in_active   (rotated_active),
        .in_gain     (rotated_gain),
        .in_x        (rotated_x),
        .in_y        (rotated_y),
        .out_valid   (term_valid),
        .out_index   (term_index),
        .out_active  (term_active),
        .out_i       (term_i),
        .out_q       (term_q)
    );

    logic [15:0]  noise_i;
    logic [15:0]  noise_q;

    generate
        if (FINAL) begin : g_noise
            // Advanced on the interpolator's turns, so each slot's noise is
            // ready when the combiner starts that slot's sum
            noise_gen u_noise (
                .clk        (core_root_clk),
                .rst_n      (core_reset_n),
                .turn_valid (interp_valid),
                .turn       (interp_index),
                .level      (cfg_noise_level),
                .noise_i    (noise_i),
                .noise_q    (noise_q)
            );
        end else begin : g_no_noise
            assign noise_i = 16'd0;
            assign noise_q = 16'd0;
        end
    endgenerate

    combiner u_comb (
        .clk             (core_root_clk),
        .rst_n           (core_reset_n),
        .test_enable     (scan_en),
        .in_valid        (term_valid),
        .in_index        (term_index),
        .in_active       (term_active),
        .in_i            (term_i),
        .in_q            (term_q),
        .noise_i         (noise_i),
        .noise_q         (noise_q),
        .smp_out_i       (smp_out_i),
        .smp_out_q       (smp_out_q),
        .smp_out_valid   (smp_out_valid),
        .cnt_sat_out_inc (cnt_sat_out_inc)
    );

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;

endmodule

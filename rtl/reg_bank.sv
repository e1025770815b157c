// ============================================================================
// reg_bank.sv : control registers, counters and register crossings
// ============================================================================

module reg_bank #(
    parameter bit FINAL = 1'b0
) (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_enable,

    // host access
    input  logic        reg_start,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_busy,
    output logic        reg_done,
    output logic        reg_error,
    output logic [31:0] reg_rdata,

    // host status
    input  logic [9:0]  ring_free,
    input  logic        cnt_kf_drop_inc,
    input  logic        cnt_pkt_err_inc,
    input  logic        cnt_cut_inc,

    // core configuration
    output logic        cfg_enable,
    output logic [39:0] cfg_start,
    output logic [23:0] cfg_k_mant,
    output logic [4:0]  cfg_k_exp,
    output logic [15:0] cfg_noise_level,
    output logic        time_load,
    output logic [39:0] time_load_value,

    // core status
    input  logic        cnt_gap_inc,
    input  logic        cnt_realign_inc,
    input  logic        cnt_late_inc,
    input  logic        cnt_sat_delay_inc,
    input  logic        cnt_sat_gain_inc,
    input  logic        cnt_sat_doppler_inc,
    input  logic        cnt_sat_out_inc,
    input  logic        slot_active,
    input  logic        running,
    input  logic [7:0]  pending_valid,
    input  logic [39:0] last_time
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0] ADDR_CTRL            = 8'h00;
    localparam logic [7:0] ADDR_KSCALE          = 8'h01;
    localparam logic [7:0] ADDR_START_LO        = 8'h02;
    localparam logic [7:0] ADDR_START_HI        = 8'h03;
    localparam logic [7:0] ADDR_TIME_LO         = 8'h04;
    localparam logic [7:0] ADDR_TIME_HI         = 8'h05;
    localparam logic [7:0] ADDR_NOISE_LEVEL     = 8'h06;
    localparam logic [7:0] ADDR_STATUS          = 8'h08;
    localparam logic [7:0] ADDR_CNT_GAP         = 8'h10;
    localparam logic [7:0] ADDR_CNT_REALIGN     = 8'h11;
    localparam logic [7:0] ADDR_CNT_LATE        = 8'h12;
    localparam logic [7:0] ADDR_CNT_SAT_DELAY   = 8'h13;
    localparam logic [7:0] ADDR_CNT_SAT_GAIN    = 8'h14;
    localparam logic [7:0] ADDR_CNT_SAT_DOPPLER = 8'h15;
    localparam logic [7:0] ADDR_CNT_SAT_OUT     = 8'h16;
    localparam logic [7:0] ADDR_RING_FREE       = 8'h20;
    localparam logic [7:0] ADDR_CNT_KF_DROP     = 8'h21;
    localparam logic [7:0] ADDR_CNT_PKT_ERR     = 8'h22;
    localparam logic [7:0] ADDR_CNT_CUT         = 8'h23;
    localparam logic [7:0] ADDR_ID              = 8'h24;

    localparam logic [31:0] BLOCK_ID = FINAL ? 32'h0B0B_0002 : 32'h0B0B_0001;

    // ------------------------------------------------------------------------
    // Host counters
    // ------------------------------------------------------------------------

    logic [15:0] cnt_kf_drop;
    logic [15:0] cnt_pkt_err;
    logic [15:0] cnt_cut;

    event_counter u_cnt_kf_drop (
        .clk         (host_clk),
        .rst_n       (host_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_kf_drop_inc),
        .count       (cnt_kf_drop)
    );

    event_counter u_cnt_pkt_err (
        .clk         (host_clk),
        .rst_n       (host_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_pkt_err_inc),
        .count       (cnt_pkt_err)
    );

    event_counter u_cnt_cut (
        .clk         (host_clk),
        .rst_n       (host_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_cut_inc),
        .count       (cnt_cut)
    );

    // ------------------------------------------------------------------------
    // Host side of the crossing
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        LOCAL,
        CROSS,
        DRAIN,
        SETTLE
    } access_t;

    access_t     access_q;
    logic        core_access;
    logic        host_access;
    logic        request_q;
    logic        request_seen;
    logic        acknowledge_q;
    logic        acknowledge_seen;
    logic        held_load;
    logic        held_clk;
    logic [7:0]  held_addr_q;
    logic        held_write_q;
    logic [31:0] held_data_q;
    logic        rdata_load;
    logic        rdata_clk;
    logic [31:0] rdata_q;
    logic [31:0] rdata_next;
    logic        error_q;
    logic [31:0] snapshot_q;

    always_comb begin
        core_access = 1'b0;
        case (reg_addr)
            ADDR_CTRL,
            ADDR_KSCALE,
            ADDR_START_LO,
            ADDR_START_HI,
            ADDR_TIME_LO,
            ADDR_TIME_HI,
            ADDR_NOISE_LEVEL,
            ADDR_STATUS,
            ADDR_CNT_GAP,
            ADDR_CNT_REALIGN,
            ADDR_CNT_LATE,
            ADDR_CNT_SAT_DELAY,
            ADDR_CNT_SAT_GAIN,
            ADDR_CNT_SAT_DOPPLER,
            ADDR_CNT_SAT_OUT: core_access = 1'b1;
            default:          core_access = 1'b0;
        endcase
    end

    always_comb begin
        host_access = 1'b1;
        case (reg_addr)
            ADDR_RING_FREE:   rdata_next = {22'd0, ring_free};
            ADDR_CNT_KF_DROP: rdata_next = {16'd0, cnt_kf_drop};
            ADDR_CNT_PKT_ERR: rdata_next = {16'd0, cnt_pkt_err};
            ADDR_CNT_CUT:     rdata_next = {16'd0, cnt_cut};
            ADDR_ID:          rdata_next = BLOCK_ID;
            default: begin
                host_access = 1'b0;
                rdata_next  = 32'd0;
            end
        endcase
    end

    // The acknowledge synchronizer resets to 1, so that after a host reset
    // no request is raised before the real acknowledge has been seen low.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (host_clk),
        .rst_n (host_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_seen)
    );

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            access_q  <= SETTLE;
            request_q <= 1'b0;
            error_q   <= 1'b0;
        end else begin
            case (access_q)
                IDLE: begin
                    if (reg_start && core_access) begin
                        access_q  <= CROSS;
                        request_q <= 1'b1;
                        error_q   <= 1'b0;
                    end else if (reg_start) begin
                        access_q <= LOCAL;
                        error_q  <= ~host_access;
                    end
                end
                LOCAL: begin
                    access_q <= IDLE;
                end
                CROSS: begin
                    if (acknowledge_seen) begin
                        access_q  <= DRAIN;
                        request_q <= 1'b0;
                    end
                end
                DRAIN,
                SETTLE: begin
                    if (!acknowledge_seen) begin
                        access_q <= IDLE;
                    end
                end
                default: begin
                    access_q <= SETTLE;
                end
            endcase
        end
    end

    assign reg_busy  = (access_q == SETTLE);
    assign reg_done  = (access_q == LOCAL) | ((access_q == DRAIN) & ~acknowledge_seen);
    assign reg_error = error_q;
    assign reg_rdata = rdata_q;

    // Held address and data have no reset, so a host reset in mid-handshake
    // leaves the core a stable value to take or ignore.
    assign held_load = reg_start & core_access & (access_q == IDLE);

    clk_gate u_held_gate (
        .clk         (host_clk),
        .enable      (held_load),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_addr_q  <= reg_addr;
        held_write_q <= reg_write;
        held_data_q  <= reg_wdata;
    end

    // Read data, from a host register or from the core snapshot
    assign rdata_load = (reg_start & ~core_access & (access_q == IDLE)) | ((access_q == CROSS) & acknowledge_seen);

    clk_gate u_rdata_gate (
        .clk         (host_clk),
        .enable      (rdata_load),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (access_q == CROSS) begin
            rdata_q <= snapshot_q;
        end else begin
            rdata_q <= rdata_next;
        end
    end

    // ------------------------------------------------------------------------
    // Core side of the crossing
    // ------------------------------------------------------------------------

    logic access_strobe;
    logic write_strobe;
    logic read_strobe;

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_q),
        .q     (request_seen)
    );

    // A core reset clears the acknowledge, so a write still requested is
    // taken again once the reset ends.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= request_seen;
        end
    end

    assign access_strobe = request_seen & ~acknowledge_q;
    assign write_strobe  = access_strobe & held_write_q;
    assign read_strobe   = access_strobe & ~held_write_q;

    // ------------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------------

    logic        enable_q;
    logic [28:0] kscale_q;
    logic [31:0] start_low_q;
    logic [7:0]  start_high_q;
    logic [31:0] time_low_q;
    logic [7:0]  time_high_q;
    logic        time_load_q;
    logic [7:0]  time_capture_q;
    logic [15:0] noise_level;

    logic        kscale_clk;
    logic        start_low_clk;
    logic        start_high_clk;
    logic        time_low_clk;
    logic        time_high_clk;
    logic        time_capture_clk;
    logic        snapshot_clk;

    clk_gate u_kscale_gate (
        .clk         (core_clk),
        .enable      (write_strobe & (held_addr_q == ADDR_KSCALE)),
        .test_enable (test_enable),
        .gated_clk   (kscale_clk)
    );

    clk_gate u_start_low_gate (
        .clk         (core_clk),
        .enable      (write_strobe & (held_addr_q == ADDR_START_LO)),
        .test_enable (test_enable),
        .gated_clk   (start_low_clk)
    );

    clk_gate u_start_high_gate (
        .clk         (core_clk),
        .enable      (write_strobe & (held_addr_q == ADDR_START_HI)),
        .test_enable (test_enable),
        .gated_clk   (start_high_clk)
    );

    clk_gate u_time_low_gate (
        .clk         (core_clk),
        .enable      (write_strobe & (held_addr_q == ADDR_TIME_LO)),
        .test_enable (test_enable),
        .gated_clk   (time_low_clk)
    );

    clk_gate u_time_high_gate (
        .clk         (core_clk),
        .enable      (write_strobe & (held_addr_q == ADDR_TIME_HI)),
        .test_enable (test_enable),
        .gated_clk   (time_high_clk)
    );

    clk_gate u_time_capture_gate (
        .clk         (core_clk),
        .enable      (read_strobe & (held_addr_q == ADDR_TIME_LO)),
        .test_enable (test_enable),
        .gated_clk   (time_capture_clk)
    );

    clk_gate u_snapshot_gate (
        .clk         (core_clk),
        .enable      (read_strobe),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_q    <= 1'b0;
            time_load_q <= 1'b0;
        end else begin
            if (write_strobe && held_addr_q == ADDR_CTRL) begin
                enable_q <= held_data_q[0];
            end
            time_load_q <= write_strobe & (held_addr_q == ADDR_TIME_HI);
        end
    end

    always_ff @(posedge kscale_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            kscale_q <= 29'd0;
        end else begin
            kscale_q <= held_data_q[28:0];
        end
    end

    always_ff @(posedge start_low_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_low_q <= 32'd0;
        end else begin
            start_low_q <= held_data_q;
        end
    end

    always_ff @(posedge start_high_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_high_q <= 8'd0;
        end else begin
            start_high_q <= held_data_q[7:0];
        end
    end

    always_ff @(posedge time_low_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            time_low_q <= 32'd0;
        end else begin
            time_low_q <= held_data_q;
        end
    end

    always_ff @(posedge time_high_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            time_high_q <= 8'd0;
        end else begin
            time_high_q <= held_data_q[7:0];
        end
    end

    always_ff @(posedge time_capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            time_capture_q <= 8'd0;
        end else begin
            time_capture_q <= last_time[39:32];
        end
    end

    if (FINAL) begin : g_noise
        logic        noise_clk;
        logic [15:0] noise_level_q;

        clk_gate u_noise_gate (
            .clk         (core_clk),
            .enable      (write_strobe & (held_addr_q == ADDR_NOISE_LEVEL)),
            .test_enable (test_enable),
            .gated_clk   (noise_clk)
        );

        always_ff @(posedge noise_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                noise_level_q <= 16'd0;
            end else begin
                noise_level_q <= held_data_q[15:0];
            end
        end

        assign noise_level = noise_level_q;
    end else begin : g_no_noise
        assign noise_level = 16'd0;
    end

    assign cfg_enable      = enable_q;
    assign cfg_k_mant      = kscale_q[23:0];
    assign cfg_k_exp       = kscale_q[28:24];
    assign cfg_start       = {start_high_q, start_low_q};
    assign cfg_noise_level = noise_level;
    assign time_load       = time_load_q;
    assign time_load_value = {time_high_q, time_low_q};

    // The sequencer sees time_low_q only in the cycle of a time load, and
    // the functional SDC gives those paths two cycles. A load follows the
    // TIME_HI write, a host access of its own after the TIME_LO write, so
    // time_low_q must not have changed in the cycle before a load.
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
        time_load_q |-> $stable(time_low_q));

    // ------------------------------------------------------------------------
    // Core counters
    // ------------------------------------------------------------------------

    logic [15:0] cnt_gap;
    logic [15:0] cnt_realign;
    logic [15:0] cnt_late;
    logic [15:0] cnt_sat_delay;
    logic [15:0] cnt_sat_gain;
    logic [15:0] cnt_sat_doppler;
    logic [15:0] cnt_sat_out;

    event_counter u_cnt_gap (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_gap_inc),
        .count       (cnt_gap)
    );

    event_counter u_cnt_realign (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_realign_inc),
        .count       (cnt_realign)
    );

    event_counter u_cnt_late (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_late_inc),
        .count       (cnt_late)
    );

    event_counter u_cnt_sat_delay (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_sat_delay_inc),
        .count       (cnt_sat_delay)
    );

    event_counter u_cnt_sat_gain (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_sat_gain_inc),
        .count       (cnt_sat_gain)
    );

    event_counter u_cnt_sat_doppler (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_sat_doppler_inc),
        .count       (cnt_sat_doppler)
    );

    event_counter u_cnt_sat_out (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (test_enable),
        .increment   (cnt_sat_out_inc),
        .count       (cnt_sat_out)
    );

    // ------------------------------------------------------------------------
    // Core snapshot
    // ------------------------------------------------------------------------

    logic [31:0] snapshot_next;

    always_comb begin
        case (held_addr_q)
            ADDR_CTRL:            snapshot_next = {31'd0, enable_q};
            ADDR_KSCALE:          snapshot_next = {3'd0, kscale_q};
            ADDR_START_LO:        snapshot_next = start_low_q;
            ADDR_START_HI:        snapshot_next = {24'd0, start_high_q};
            ADDR_TIME_LO:         snapshot_next = last_time[31:0];
            ADDR_TIME_HI:         snapshot_next = {24'd0, time_capture_q};
            ADDR_NOISE_LEVEL:     snapshot_next = {16'd0, noise_level};
            ADDR_STATUS:          snapshot_next = {16'd0, pending_valid, 6'd0, running, slot_active};
            ADDR_CNT_GAP:         snapshot_next = {16'd0, cnt_gap};
            ADDR_CNT_REALIGN:     snapshot_next = {16'd0, cnt_realign};
            ADDR_CNT_LATE:        snapshot_next = {16'd0, cnt_late};
            ADDR_CNT_SAT_DELAY:   snapshot_next = {16'd0, cnt_sat_delay};
            ADDR_CNT_SAT_GAIN:    snapshot_next = {16'd0, cnt_sat_gain};
            ADDR_CNT_SAT_DOPPLER: snapshot_next = {16'd0, cnt_sat_doppler};
            ADDR_CNT_SAT_OUT:     snapshot_next = {16'd0, cnt_sat_out};
            default:              snapshot_next = 32'd0;
        endcase
    end

    // Snapshot data has no reset; the host takes it only after the acknowledge
    always_ff @(posedge snapshot_clk) begin
        snapshot_q <= snapshot_next;
    end

endmodule

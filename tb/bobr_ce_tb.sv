// ============================================================================
// bobr_ce_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module bobr_ce_tb;

    // ========================================================================
    // Register map, opcodes and limits
    // ========================================================================

    localparam logic [7:0] REG_CTRL            = 8'h00;
    localparam logic [7:0] REG_KSCALE          = 8'h01;
    localparam logic [7:0] REG_START_LO        = 8'h02;
    localparam logic [7:0] REG_START_HI        = 8'h03;
    localparam logic [7:0] REG_TIME_LO         = 8'h04;
    localparam logic [7:0] REG_TIME_HI         = 8'h05;
    localparam logic [7:0] REG_NOISE_LEVEL     = 8'h06;
    localparam logic [7:0] REG_STATUS          = 8'h08;
    localparam logic [7:0] REG_CNT_GAP         = 8'h10;
    localparam logic [7:0] REG_CNT_REALIGN     = 8'h11;
    localparam logic [7:0] REG_CNT_LATE        = 8'h12;
    localparam logic [7:0] REG_CNT_SAT_DELAY   = 8'h13;
    localparam logic [7:0] REG_CNT_SAT_GAIN    = 8'h14;
    localparam logic [7:0] REG_CNT_SAT_DOPPLER = 8'h15;
    localparam logic [7:0] REG_CNT_SAT_OUT     = 8'h16;
    localparam logic [7:0] REG_RING_FREE       = 8'h20;
    localparam logic [7:0] REG_CNT_KF_DROP     = 8'h21;
    localparam logic [7:0] REG_CNT_PKT_ERR     = 8'h22;
    localparam logic [7:0] REG_CNT_CUT         = 8'h23;
    localparam logic [7:0] REG_ID              = 8'h24;

    localparam logic [3:0] OP_NOP              = 4'd0;
    localparam logic [3:0] OP_WRITE            = 4'd1;
    localparam logic [3:0] OP_READ             = 4'd2;
    localparam logic [3:0] OP_KEYFRAME         = 4'd3;

    localparam int         STS_READ            = 1;
    localparam int         STS_ERROR           = 2;
    localparam int         STS_DROP            = 3;

    localparam logic [31:0] ID_BASE            = 32'h0B0B_0001;
    localparam logic [31:0] ID_FINAL           = 32'h0B0B_0002;

    localparam longint     TIME_MASK           = 64'h00FF_FFFF_FFFF;
    localparam longint     DELAY_MAX           = 64'd4090 << 36;
    localparam longint     GAIN_MAX            = (64'd1 << 40) - 1;
    localparam realtime    RESET_NS            = 80.0;
    localparam int         OUT_LATENCY         = 36;
    localparam int         LATENCY_LIMIT       = 48;
    localparam int         RING_DEPTH          = 512;
    localparam int         HIST_SIZE           = 8192;
    localparam int         MAX_SLOTS           = 1 << 20;
    localparam int         MAX_CMD             = 1 << 16;

    // ========================================================================
    // Clocks and device under test
    // ========================================================================

    logic        core_clk     = 1'b0;
    logic        host_clk     = 1'b0;
    logic        test_clk     = 1'b0;
    logic        core_rst_n   = 1'b1;
    logic        host_rst_n   = 1'b1;
    logic        test_mode    = 1'b0;
    logic        scan_en      = 1'b0;
    logic [7:0]  scan_in      = 8'h00;
    logic [7:0]  scan_out;
    logic [15:0] smp_in_i     = 16'h0000;
    logic [15:0] smp_in_q     = 16'h0000;
    logic        smp_in_valid = 1'b0;
    logic [15:0] smp_out_i;
    logic [15:0] smp_out_q;
    logic        smp_out_valid;
    logic [31:0] cmd_tdata    = 32'h0;
    logic        cmd_tvalid   = 1'b0;
    logic        cmd_tlast    = 1'b0;
    logic        cmd_tready;
    logic [31:0] sts_tdata;
    logic        sts_tvalid;
    logic        sts_tlast;
    logic        sts_tready   = 1'b1;

    real         core_period  = 8.138;

    bobr_ce dut (
        .core_clk      (core_clk),
        .host_clk      (host_clk),
        .test_clk      (test_clk),
        .core_rst_n    (core_rst_n),
        .host_rst_n    (host_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_in_i      (smp_in_i),
        .smp_in_q      (smp_in_q),
        .smp_in_valid  (smp_in_valid),
        .smp_out_i     (smp_out_i),
        .smp_out_q     (smp_out_q),
        .smp_out_valid (smp_out_valid),
        .cmd_tdata     (cmd_tdata),
        .cmd_tvalid    (cmd_tvalid),
        .cmd_tlast     (cmd_tlast),
        .cmd_tready    (cmd_tready),
        .sts_tdata     (sts_tdata),
        .sts_tvalid    (sts_tvalid),
        .sts_tlast     (sts_tlast),
        .sts_tready    (sts_tready)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // run control and reporting
    string         test_name          = "";
    string         cases_root         = "tests/cases";
    int            errors             = 0;
    int unsigned   rnd_state          = 32'h1234_5678;
    int            revision           = 1;
    longint        watchdog_ns        = 4_000_000;
    bit            model_check        = 1'b0;
    bit            trace_on           = 1'b0;
    int            model_mismatch     = 0;

    typedef struct {
        int          tap;
        longint      start;
        bit          anchor;
        int unsigned gain;
        int unsigned delay;
        int          doppler;
        int          chirp;
        int          slope;
    } keyframe_t;

    typedef struct {
        longint      cycle;
        longint      slot;
        logic [31:0] data;
        bit          check;
        bit          noise;
        longint      acc_i;
        longint      acc_q;
        longint      noise_i;
        longint      noise_q;
    } expect_t;

    typedef struct {
        int          kind;
        logic [7:0]  tag;
        logic [15:0] info;
        logic [31:0] data;
    } status_t;

    typedef enum int { EXPECT_NONE, EXPECT_VECTOR, EXPECT_MODEL, EXPECT_ZERO } expect_mode_t;
    typedef enum int { REQUEST_SEND, REQUEST_READ } request_kind_t;
    typedef enum int { RESET_NOW, RESET_ALIGNED, RESET_AFTER_WORD } reset_mode_t;

    localparam int CORDIC_ANGLE [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                         163, 81, 41, 20, 10, 5, 3, 1};

    // live tap state of the model
    logic [63:0]   tap_phase   [8];
    longint        tap_doppler [8];
    longint        tap_chirp   [8];
    longint        tap_delay   [8];
    longint        tap_gain    [8];
    longint        tap_slope   [8];

    // model keyframes, registers and counters
    keyframe_t     model_kf_q  [$];
    logic [31:0]   model_hist  [HIST_SIZE];
    longint        model_slot_index;
    longint        model_time;
    bit            model_enable;
    longint        model_start;
    longint        model_kscale_m;
    int            model_kscale_e;
    int            model_cnt_gap;
    int            model_cnt_realign;
    int            model_cnt_late;
    int            model_cnt_sat_delay;
    int            model_cnt_sat_gain;
    int            model_cnt_sat_doppler;
    int            model_cnt_sat_out;

    // noise source of the final revision
    logic [31:0]   model_noise_state;
    longint        model_noise_level;
    longint        model_noise_prior;
    bit            noise_unsure       = 1'b0;
    bit            noise_new_seen     = 1'b0;
    bit            model_slot_active;
    longint        model_acc_i;
    longint        model_acc_q;
    longint        model_noise_i;
    longint        model_noise_q;

    // slot sequencer view and expected outputs
    expect_t       expect_q [$];
    expect_mode_t  expect_mode        = EXPECT_NONE;
    longint        core_edge          = 0;
    longint        release_edge       = 0;
    bit            core_held          = 1'b1;
    bit            seq_running        = 1'b0;
    longint        seq_expected       = 0;
    longint        seq_slots          = 0;
    bit            out_check_on       = 1'b0;
    longint        outputs_compared   = 0;
    longint        outputs_nonzero    = 0;
    longint        slot_in_cycle  [MAX_SLOTS];
    longint        slot_out_cycle [MAX_SLOTS];
    logic [31:0]   slot_out_data  [MAX_SLOTS];
    logic [31:0]   slot_in_data   [MAX_SLOTS];

    // sample drive; the pins follow these half a nanosecond after each
    // falling edge
    logic          smp_valid_next     = 1'b0;
    logic [15:0]   smp_i_next         = 16'h0;
    logic [15:0]   smp_q_next         = 16'h0;
    bit            drive_on           = 1'b0;
    bit            drive_stop         = 1'b0;
    int            drive_count        = 0;
    longint        drive_done         = 0;
    logic [32:0]   drive_slots    [MAX_SLOTS];
    int            step_interval      = 0;

    // command stream
    longint        host_edge          = 0;
    realtime       host_rise_time     = 0.0;
    realtime       host_reset_time    = -1.0;
    realtime       cmd_drive_time     = -1.0;
    int            core_reset_edges   = 0;
    bit            host_abort         = 1'b0;
    longint        tready_fall_edge   = -1;
    longint        tready_low_edges   = 0;
    bit            tready_watch       = 1'b0;
    logic [7:0]    next_tag           = 8'h01;

    // reset agent request
    bit            reset_core         = 1'b0;
    bit            reset_host         = 1'b0;
    reset_mode_t   reset_mode         = RESET_NOW;
    int            reset_count        = 0;
    realtime       reset_delay        = 0.0;
    longint        reset_issued       = 0;
    longint        reset_done         = 0;
    bit            resets_applied     = 1'b0;

    // host agent requests and the word record of the last packet
    request_kind_t agent_kind_q    [$];
    int            agent_length_q  [$];
    int            agent_timeout_q [$];
    int            agent_gap_q     [$];
    logic [32:0]   agent_word_q    [$];
    longint        agent_issued       = 0;
    longint        agent_done         = 0;
    logic [31:0]   agent_read_data    = 32'h0;
    longint        packet_take_edge [32];
    int            packet_words_taken = 0;

    // status stream
    status_t       sts_q [$];
    bit            sts_ready_hold     = 1'b0;
    bit            sts_ready_random   = 1'b0;
    bit            sts_have_header    = 1'b0;
    logic [31:0]   sts_header_word    = 32'h0;
    bit            sts_stalled        = 1'b0;
    logic [32:0]   sts_stalled_word   = 33'h0;
    bit            host_reset_seen    = 1'b0;

    // vector cases
    logic [35:0]   vec_cmd  [MAX_CMD];
    logic [35:0]   vec_in   [MAX_SLOTS];
    logic [31:0]   vec_out  [MAX_SLOTS];
    logic [31:0]   vec_info [16];
    int            vec_cmd_words      = 0;
    int            vec_slots          = 0;
    longint        case_time          = 0;

    // property runs
    int            expected_cut       = 0;
    int            expected_pkt_err   = 0;
    logic [31:0]   start_low_value    = 32'h0;
    int            ring_trials        = 10;
    int            ring_fillers       = 337;
    bit            words_seen    [8];
    bit            register_seen [3];
    logic [7:0]    unknown_addresses [5] = '{8'h07, 8'h09, 8'h17, 8'h25, 8'hFF};

    // ========================================================================
    // Bench procedures
    // ========================================================================

    // Static class methods are compiled once, where module tasks would be
    // copied into every caller.
    class bench;

        // --------------------------------------------------------------------
        // Reporting
        // --------------------------------------------------------------------

        static function void fail(input string message);
            errors++;
            if (errors <= 40)
                $display("BENCH FAIL: %s at %0.3f ns: %s", test_name, $realtime, message);
        endfunction

        static function void note(input string message);
            $display("NOTE: %s at %0.3f ns: %s", test_name, $realtime, message);
        endfunction

        // xorshift32, so that runs repeat whatever the simulator seeds
        static function int unsigned rnd();
            rnd_state ^= rnd_state << 13;
            rnd_state ^= rnd_state >> 17;
            rnd_state ^= rnd_state << 5;
            return rnd_state;
        endfunction

        static function int rnd_range(input int low, input int high);
            return low + int'(rnd() % (high - low + 1));
        endfunction

        // --------------------------------------------------------------------
        // Reference model of the tap arithmetic
        // --------------------------------------------------------------------

        static function int count_up(input int value);
            return (value >= 65535) ? 65535 : value + 1;
        endfunction

        static function void model_core_reset();
            for (int k = 0; k < 8; k++) begin
                tap_phase[k]   = 64'd0;
                tap_doppler[k] = 0;
                tap_chirp[k]   = 0;
                tap_delay[k]   = 0;
                tap_gain[k]    = 0;
                tap_slope[k]   = 0;
            end
            model_kf_q.delete();
            for (int i = 0; i < HIST_SIZE; i++)
                model_hist[i] = 32'h0;
            model_slot_index      = 0;
            model_time            = 0;
            model_enable          = 1'b0;
            model_start           = 0;
            model_kscale_m        = 0;
            model_kscale_e        = 0;
            model_cnt_gap         = 0;
            model_cnt_realign     = 0;
            model_cnt_late        = 0;
            model_cnt_sat_delay   = 0;
            model_cnt_sat_gain    = 0;
            model_cnt_sat_doppler = 0;
            model_cnt_sat_out     = 0;
            model_noise_state     = 32'h0B0B_0001;
            model_noise_level     = 0;
            model_noise_prior     = 0;
        endfunction

        static function bit time_reached(input longint now, input longint start);
            longint diff;
            diff = (now - start) & TIME_MASK;
            return diff[39] == 1'b0;
        endfunction

        static function longint hist_read(input longint index, input bit quadrature);
            logic [31:0] word;
            if (index < 0)
                return 0;
            word = model_hist[index % HIST_SIZE];
            return quadrature ? longint'($signed(word[15:0])) : longint'($signed(word[31:16]));
        endfunction

        static function longint farrow(input longint q0, input longint q1, input longint q2,
                                       input longint q3, input longint mu);
            longint c3, c2, c1, c0, h;
            c3 = -q0 + 3 * q1 - 3 * q2 + q3;
            c2 = 3 * q0 - 6 * q1 + 3 * q2;
            c1 = -2 * q0 - 3 * q1 + 6 * q2 - q3;
            c0 = 6 * q1;
            h  = c2 + ((c3 * mu) >>> 16);
            h  = c1 + ((h * mu) >>> 16);
            h  = c0 + ((h * mu) >>> 16);
            return (h * 26531) >>> 16;
        endfunction

        static function void cordic(input longint fi, input longint fq, input longint angle,
                                    output longint x, output longint y);
            longint z, xn, yn;
            int     quadrant;
            quadrant = int'(((angle + 32768) >>> 16) & 3);
            z        = ((angle + 32768) & 64'hFFFF) - 32768;
            case (quadrant)
                0:       begin x = fi;  y = fq;  end
                1:       begin x = -fq; y = fi;  end
                2:       begin x = -fi; y = -fq; end
                default: begin x = fq;  y = -fi; end
            endcase
            for (int i = 0; i < 16; i++) begin
                if (z >= 0) begin
                    xn = x - (y >>> i);
                    yn = y + (x >>> i);
                    z  = z - CORDIC_ANGLE[i];
                end else begin
                    xn = x + (y >>> i);
                    yn = y - (x >>> i);
                    z  = z + CORDIC_ANGLE[i];
                end
                x = xn;
                y = yn;
            end
        endfunction

        static function longint saturate(input longint value, input longint low, input longint high,
                                         inout bit hit);
            if (value < low) begin
                hit = 1'b1;
                return low;
            end
            if (value > high) begin
                hit = 1'b1;
                return high;
            end
            return value;
        endfunction

        // Combiner: noise, rounding and saturation
        static function logic [31:0] combine(input longint acc_i, input longint acc_q,
                                             input longint noise_i, input longint noise_q,
                                             input longint level, output bit saturated);
            longint out_i, out_q;
            out_i = (acc_i + ((noise_i * level) >>> 14) + 2) >>> 2;
            out_q = (acc_q + ((noise_q * level) >>> 14) + 2) >>> 2;
            saturated = out_i > 32767 || out_i < -32768 || out_q > 32767 || out_q < -32768;
            out_i = (out_i > 32767) ? 32767 : (out_i < -32768) ? -32768 : out_i;
            out_q = (out_q > 32767) ? 32767 : (out_q < -32768) ? -32768 : out_q;
            return {out_i[15:0], out_q[15:0]};
        endfunction

        // One slot of the engine: history write, keyframes, taps, combiner
        static function logic [31:0] model_slot(input logic [31:0] sample);
            longint      n, acc_i, acc_q;
            logic [31:0] out;
            bit          active;
            bit          saturated;

            n = model_slot_index;
            model_hist[n % HIST_SIZE] = sample;
            active = model_enable && time_reached(model_time, model_start);
            acc_i  = 0;
            acc_q  = 0;

            if (active) begin
                for (int k = 0; k < 8; k++) begin
                    longint delay_int, mu, angle, gain, fi, fq, x, y, step;
                    logic signed [64:0] doppler_sum;
                    bit hit_delay, hit_gain, hit_doppler;
                    int found;

                    hit_delay   = 1'b0;
                    hit_gain    = 1'b0;
                    hit_doppler = 1'b0;

                    // keyframe application
                    found = -1;
                    foreach (model_kf_q[i]) begin
                        if (found < 0 && model_kf_q[i].tap == k)
                            found = i;
                    end
                    if (found >= 0 && time_reached(model_time, model_kf_q[found].start)) begin
                        keyframe_t kf;
                        kf = model_kf_q[found];
                        model_kf_q.delete(found);
                        tap_doppler[k] = longint'(kf.doppler) <<< 32;
                        tap_chirp[k]   = longint'(kf.chirp);
                        tap_gain[k]    = longint'(kf.gain) << 24;
                        tap_slope[k]   = longint'(kf.slope);
                        if (kf.anchor) begin
                            tap_delay[k] = saturate(longint'(kf.delay) << 16, 0, DELAY_MAX, hit_delay);
                            tap_phase[k] = 64'd0;
                        end
                        if (((model_time - kf.start) & TIME_MASK) != 0)
                            model_cnt_late = count_up(model_cnt_late);
                    end

                    // tap parameters
                    delay_int = tap_delay[k] >>> 36;
                    mu        = (tap_delay[k] >>> 20) & 64'hFFFF;
                    angle     = longint'(tap_phase[k] >> 46);
                    gain      = tap_gain[k] >>> 24;

                    // datapath
                    fi = farrow(hist_read(n - delay_int, 0), hist_read(n - 1 - delay_int, 0),
                                hist_read(n - 2 - delay_int, 0), hist_read(n - 3 - delay_int, 0), mu);
                    fq = farrow(hist_read(n - delay_int, 1), hist_read(n - 1 - delay_int, 1),
                                hist_read(n - 2 - delay_int, 1), hist_read(n - 3 - delay_int, 1), mu);
                    cordic(fi, fq, angle, x, y);
                    acc_i += (x * gain) >>> 16;
                    acc_q += (y * gain) >>> 16;

                    // trajectory advance
                    step = ((tap_doppler[k] >>> 24) * model_kscale_m) >>> (28 + model_kscale_e);
                    tap_phase[k] = tap_phase[k] + tap_doppler[k];
                    doppler_sum  = 65'(signed'(tap_doppler[k])) + 65'(signed'(tap_chirp[k]));
                    if (doppler_sum > 65'sh0_7FFF_FFFF_FFFF_FFFF) begin
                        tap_doppler[k] = 64'h7FFF_FFFF_FFFF_FFFF;
                        hit_doppler = 1'b1;
                    end else if (doppler_sum < -65'sh0_8000_0000_0000_0000) begin
                        tap_doppler[k] = 64'h8000_0000_0000_0000;
                        hit_doppler = 1'b1;
                    end else begin
                        tap_doppler[k] = longint'(doppler_sum[63:0]);
                    end
                    tap_delay[k] = saturate(tap_delay[k] - step, 0, DELAY_MAX, hit_delay);
                    tap_gain[k]  = saturate(tap_gain[k] + tap_slope[k], 0, GAIN_MAX, hit_gain);
                    if (hit_delay)
                        model_cnt_sat_delay = count_up(model_cnt_sat_delay);
                    if (hit_gain)
                        model_cnt_sat_gain = count_up(model_cnt_sat_gain);
                    if (hit_doppler)
                        model_cnt_sat_doppler = count_up(model_cnt_sat_doppler);
                end
            end

            // noise draws, one on every turn
            model_noise_i = -8190;
            model_noise_q = -8190;
            for (int k = 0; k < 8; k++) begin
                model_noise_state ^= model_noise_state << 13;
                model_noise_state ^= model_noise_state >> 17;
                model_noise_state ^= model_noise_state << 5;
                if (k < 4)
                    model_noise_i += longint'(model_noise_state >> 20);
                else
                    model_noise_q += longint'(model_noise_state >> 20);
            end

            // combiner, with no noise in an inactive slot
            model_slot_active = active;
            model_acc_i       = acc_i;
            model_acc_q       = acc_q;
            out = 32'h0;
            if (active) begin
                out = combine(acc_i, acc_q, model_noise_i, model_noise_q, model_noise_level, saturated);
                if (saturated)
                    model_cnt_sat_out = count_up(model_cnt_sat_out);
            end

            model_slot_index++;
            model_time = (model_time + 1) & TIME_MASK;
            return out;
        endfunction

        // --------------------------------------------------------------------
        // Slot sequencer model and output checker (core clock)
        // --------------------------------------------------------------------

        static function void open_slot(input logic [31:0] sample, input bit gap);
            expect_t     entry;
            logic [31:0] model_out;
            longint      slot;

            slot = seq_slots;
            if (gap)
                model_cnt_gap = count_up(model_cnt_gap);
            model_out = model_slot(gap ? 32'h0 : sample);

            entry.cycle   = core_edge + OUT_LATENCY;
            entry.slot    = slot;
            entry.check   = 1'b1;
            entry.noise   = 1'b0;
            entry.acc_i   = model_acc_i;
            entry.acc_q   = model_acc_q;
            entry.noise_i = model_noise_i;
            entry.noise_q = model_noise_q;
            case (expect_mode)
                EXPECT_VECTOR: begin
                    if (slot < vec_slots) begin
                        entry.data = vec_out[slot];
                        if (model_check && model_out !== vec_out[slot]) begin
                            model_mismatch++;
                            if (model_mismatch <= 10)
                                note($sformatf("bench model slot %0d gives %08h, vector %08h",
                                               slot, model_out, vec_out[slot]));
                        end
                    end else begin
                        entry.data  = 32'h0;
                        entry.check = 1'b0;
                    end
                end
                EXPECT_MODEL: begin
                    entry.data  = model_out;
                    entry.noise = model_slot_active && revision == 2;
                end
                EXPECT_ZERO:  entry.data = 32'h0;
                default: begin
                    entry.data  = 32'h0;
                    entry.check = 1'b0;
                end
            endcase
            expect_q.push_back(entry);
            if (slot < MAX_SLOTS) begin
                slot_in_cycle[slot] = core_edge;
                slot_in_data[slot]  = gap ? 32'h0 : sample;
            end
            seq_slots++;
        endfunction

        // An active slot of the final revision is judged when its output
        // arrives, so that the level written last applies. While a write of
        // NOISE_LEVEL is in flight the prior level is accepted as well, on
        // both terms together, and never after a sample with the new level.
        static function void check_noise_output(input expect_t entry, input logic [31:0] seen);
            logic [31:0] current, prior;
            bit          saturated;
            current = combine(entry.acc_i, entry.acc_q, entry.noise_i, entry.noise_q,
                              model_noise_level, saturated);
            prior   = combine(entry.acc_i, entry.acc_q, entry.noise_i, entry.noise_q,
                              model_noise_prior, saturated);
            if (seen === current) begin
                if (seen !== prior)
                    noise_new_seen = 1'b1;
            end else if (noise_unsure && seen === prior) begin
                if (noise_new_seen)
                    fail($sformatf("slot %0d carries noise level %04h after level %04h", entry.slot,
                                   model_noise_prior, model_noise_level));
            end else if (noise_unsure) begin
                fail($sformatf("slot %0d output %04h %04h, expected %04h %04h (level %04h) or %04h %04h (level %04h)",
                               entry.slot, seen[31:16], seen[15:0], prior[31:16], prior[15:0],
                               model_noise_prior, current[31:16], current[15:0], model_noise_level));
            end else begin
                fail($sformatf("slot %0d output %04h %04h, expected %04h %04h (noise level %04h)",
                               entry.slot, seen[31:16], seen[15:0], current[31:16], current[15:0],
                               model_noise_level));
            end
        endfunction

        // --------------------------------------------------------------------
        // Command stream driver and monitors (host clock)
        // --------------------------------------------------------------------

        static function logic [7:0] take_tag();
            logic [7:0] tag;
            tag = next_tag;
            next_tag = next_tag + 8'd1;
            return tag;
        endfunction

        static function logic [31:0] header(input logic [3:0] opcode, input logic [7:0] tag,
                                            input logic [7:0] address);
            return {opcode, 4'h0, tag, 8'h00, address};
        endfunction

        // --------------------------------------------------------------------
        // Status stream monitor
        // --------------------------------------------------------------------

        // Wait for a status packet of this kind and tag and remove it
        static task wait_status(input int kind, input logic [7:0] tag, output status_t packet,
                                output bit found, input int timeout_cycles = 4000);
            found = 1'b0;
            for (int cycle = 0; cycle < timeout_cycles && !found; cycle++) begin
                foreach (sts_q[i]) begin
                    if (!found && sts_q[i].kind == kind && sts_q[i].tag == tag) begin
                        packet = sts_q[i];
                        sts_q.delete(i);
                        found = 1'b1;
                    end
                end
                if (!found)
                    @(negedge host_clk);
            end
        endtask

        // Remove one matching packet already received; returns 0 when none
        static function bit take_status(input int kind, input int info, input int tag,
                                        input longint data);
            foreach (sts_q[i]) begin
                if (sts_q[i].kind == kind && (info < 0 || sts_q[i].info == info) &&
                    (tag < 0 || sts_q[i].tag == tag) && (data < 0 || sts_q[i].data == data)) begin
                    sts_q.delete(i);
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        static function void check_no_status(input string where);
            foreach (sts_q[i])
                fail($sformatf("%s: unexpected status type %0d tag %02h info %04h data %08h", where,
                               sts_q[i].kind, sts_q[i].tag, sts_q[i].info, sts_q[i].data));
            sts_q.delete();
        endfunction

        static task agent_request(input request_kind_t kind, input logic [32:0] words[$],
                                  input int timeout_cycles, input int gap_cycles = 0);
            longint ticket;
            packet_words_taken = 0;
            foreach (words[i])
                agent_word_q.push_back(words[i]);
            agent_kind_q.push_back(kind);
            agent_length_q.push_back(words.size());
            agent_timeout_q.push_back(timeout_cycles);
            agent_gap_q.push_back(gap_cycles);
            agent_issued++;
            ticket = agent_issued;
            wait (agent_done >= ticket);
        endtask

        // Send a list of words, tlast in bit 32; fails on a stall past the timeout.
        // gap_cycles holds cmd_tvalid low after every word taken.
        static task send_words(input logic [32:0] words[$], input int timeout_cycles = 4000,
                               input int gap_cycles = 0);
            agent_request(REQUEST_SEND, words, timeout_cycles, gap_cycles);
        endtask

        // --------------------------------------------------------------------
        // Register and keyframe access
        // --------------------------------------------------------------------

        static task reg_write(input logic [7:0] address, input logic [31:0] data);
            logic [32:0] words[$];
            words = '{{1'b0, header(OP_WRITE, take_tag(), address)}, {1'b1, data}};
            send_words(words);
        endtask

        static task reg_read(input logic [7:0] address, output logic [31:0] data);
            logic [32:0] words[$];
            words = '{{1'b1, header(OP_READ, take_tag(), address)}};
            agent_request(REQUEST_READ, words, 4000);
            data = agent_read_data;
        endtask

        static task reg_expect(input logic [7:0] address, input logic [31:0] expected,
                               input string what);
            logic [31:0] data;
            reg_read(address, data);
            if (data !== expected)
                fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data,
                               expected));
        endtask

        static task send_nop();
            logic [32:0] words[$];
            words = '{{1'b1, header(OP_NOP, take_tag(), 8'h00)}};
            send_words(words);
        endtask

        static function void keyframe_words(input keyframe_t kf, input logic [7:0] tag,
                                            output logic [32:0] words[$]);
            logic [39:0] start;
            start = kf.start[39:0];
            words = '{{1'b0, header(OP_KEYFRAME, tag, 8'h00)},
                      {1'b0, start[31:0]},
                      {1'b0, kf.gain[15:0], 4'h0, kf.anchor, 3'(kf.tap), start[39:32]},
                      {1'b0, kf.delay},
                      {1'b0, kf.doppler},
                      {1'b0, kf.chirp},
                      {1'b1, 8'h00, kf.slope[23:0]}};
        endfunction

        static task send_keyframe(input keyframe_t kf, input int gap_cycles = 0);
            logic [32:0] words[$];
            keyframe_words(kf, take_tag(), words);
            send_words(words, 4000, gap_cycles);
        endtask

        // K with an exponent of 4 to 19, so that delays move but stay in range
        static function logic [31:0] random_kscale();
            return {3'b000, 5'(rnd_range(4, 19)), 24'(rnd())};
        endfunction

        static function keyframe_t silent_keyframe(input int tap, input longint start);
            keyframe_t kf;
            kf.tap     = tap;
            kf.start   = start & TIME_MASK;
            kf.anchor  = 1'b0;
            kf.gain    = 0;
            kf.delay   = 0;
            kf.doppler = 0;
            kf.chirp   = 0;
            kf.slope   = 0;
            return kf;
        endfunction

        static function keyframe_t random_keyframe(input int tap, input longint start,
                                                   input int delay_limit);
            keyframe_t kf;
            kf.tap     = tap;
            kf.start   = start & TIME_MASK;
            kf.anchor  = (rnd() & 3) != 0;
            kf.gain    = rnd_range(0, 65535) >> rnd_range(1, 3);
            kf.delay   = (int'(rnd() % (delay_limit + 1)) << 20) | (rnd() & 32'hFFFFF);
            kf.doppler = int'(rnd()) >>> rnd_range(4, 14);
            kf.chirp   = int'(rnd()) >>> rnd_range(8, 24);
            kf.slope   = int'(rnd()) >>> rnd_range(14, 24);
            return kf;
        endfunction

        // --------------------------------------------------------------------
        // Resets and sample drive
        // --------------------------------------------------------------------

        // Ask the reset agent for a reset and wait until it is released
        static task request_reset(input bit core, input bit host, input reset_mode_t mode,
                                  input int count = 0, input realtime delay_ns = 0.0);
            reset_core  = core;
            reset_host  = host;
            reset_mode  = mode;
            reset_count = count;
            reset_delay = delay_ns;
            reset_issued++;
        endtask

        static task wait_reset();
            wait (reset_done >= reset_issued);
        endtask

        static task pulse_resets(input bit core, input bit host);
            request_reset(core, host, RESET_NOW);
            wait_reset();
        endtask

        static task core_cycles(input int count);
            repeat (count) @(negedge core_clk);
        endtask

        static task host_cycles(input int count);
            repeat (count) @(negedge host_clk);
        endtask

        static task drive_samples();
            drive_on   = 1'b1;
            drive_done = 0;
            @(negedge core_clk);
            while (seq_running && core_edge + 1 != seq_expected)
                @(negedge core_clk);
            while (!drive_stop) begin
                if (drive_done < drive_count) begin
                    smp_valid_next = !drive_slots[drive_done][32];
                    {smp_i_next, smp_q_next} = drive_slots[drive_done][31:0];
                end else begin
                    smp_valid_next = 1'b1;
                    {smp_i_next, smp_q_next} = 32'h0;
                end
                drive_done++;
                @(negedge core_clk);
                smp_valid_next = 1'b0;
                core_cycles(7);
            end
            smp_valid_next = 1'b0;
            drive_on     = 1'b0;
        endtask

        static task wait_slots(input longint count);
            longint target;
            target = seq_slots + count;
            while (seq_slots < target)
                @(negedge core_clk);
        endtask

        // Both resets together, then the no-op that every host reset needs.
        // At power-up the pulse is given twice, 50 ns apart. A synchronized
        // reset that starts low reaches no flop as an edge in simulation, and
        // the first pulse gives it a known level.
        static task bring_up();
            logic [31:0] id;
            if (!resets_applied) begin
                pulse_resets(1'b1, 1'b1);
                #50.0;
            end
            pulse_resets(1'b1, 1'b1);
            sts_q.delete();
            core_cycles(4);
            out_check_on     = 1'b1;
            expected_cut     = 0;
            expected_pkt_err = 0;
            send_nop();
            reg_read(REG_ID, id);
            if (id != ID_BASE && id != ID_FINAL)
                fail($sformatf("ID reads %08h", id));
            revision = (id == ID_FINAL) ? 2 : 1;
        endtask

        // --------------------------------------------------------------------
        // Vector runs
        // --------------------------------------------------------------------

        static function bit file_exists(input string path);
            int handle;
            handle = $fopen(path, "r");
            if (handle == 0)
                return 1'b0;
            $fclose(handle);
            return 1'b1;
        endfunction

        static function bit load_case(input string name);
            string directory;
            directory = {cases_root, "/", name};
            foreach (vec_info[i])
                vec_info[i] = 32'h0;
            if (!file_exists({directory, "/info.hex"}) || !file_exists({directory, "/cmd.hex"}) ||
                !file_exists({directory, "/in.hex"}) || !file_exists({directory, "/out.hex"})) begin
                fail($sformatf("case %s is missing from %s", name, cases_root));
                return 1'b0;
            end
            $readmemh({directory, "/info.hex"}, vec_info);
            vec_cmd_words = int'(vec_info[0]);
            vec_slots     = int'(vec_info[1]);
            if (vec_cmd_words < 1 || vec_cmd_words > MAX_CMD || vec_slots < 2 || vec_slots > MAX_SLOTS) begin
                fail($sformatf("case %s has %0d command words and %0d slots", name, vec_cmd_words,
                               vec_slots));
                return 1'b0;
            end
            $readmemh({directory, "/cmd.hex"}, vec_cmd, 0, vec_cmd_words - 1);
            $readmemh({directory, "/in.hex"}, vec_in, 0, vec_slots - 1);
            $readmemh({directory, "/out.hex"}, vec_out, 0, vec_slots - 1);
            return 1'b1;
        endfunction

        static function void scan_case_commands();
            int          index;
            logic [31:0] time_low;
            index = 0;
            time_low = 32'h0;
            case_time = 0;
            while (index < vec_cmd_words) begin
                logic [31:0] word;
                word = vec_cmd[index][31:0];
                case (word[31:28])
                    OP_WRITE: begin
                        logic [31:0] data;
                        data = vec_cmd[index + 1][31:0];
                        case (word[7:0])
                            REG_CTRL:     model_enable = data[0];
                            REG_KSCALE: begin
                                model_kscale_m = longint'(data[23:0]);
                                model_kscale_e = int'(data[28:24]);
                            end
                            REG_START_LO: model_start = (model_start & 64'hFF_0000_0000) | longint'(data);
                            REG_START_HI: model_start = (model_start & 64'hFFFF_FFFF) |
                                                        (longint'(data[7:0]) << 32);
                            REG_NOISE_LEVEL: begin
                                if (revision == 2)
                                    model_noise_level = longint'(data[15:0]);
                            end
                            REG_TIME_LO:  time_low = data;
                            REG_TIME_HI: begin
                                case_time  = (longint'(data[7:0]) << 32) | longint'(time_low);
                                model_time = case_time;
                            end
                            default: ;
                        endcase
                        index += 2;
                    end
                    OP_KEYFRAME: begin
                        keyframe_t   kf;
                        logic [31:0] w1;
                        w1         = vec_cmd[index + 2][31:0];
                        kf.start   = (longint'(w1[7:0]) << 32) | longint'(vec_cmd[index + 1][31:0]);
                        kf.tap     = int'(w1[10:8]);
                        kf.anchor  = w1[11];
                        kf.gain    = w1[31:16];
                        kf.delay   = vec_cmd[index + 3][31:0];
                        kf.doppler = int'(vec_cmd[index + 4][31:0]);
                        kf.chirp   = int'(vec_cmd[index + 5][31:0]);
                        kf.slope   = int'({{8{vec_cmd[index + 6][23]}}, vec_cmd[index + 6][23:0]});
                        model_kf_q.push_back(kf);
                        index += 7;
                    end
                    default: begin
                        while (index < vec_cmd_words && !vec_cmd[index][32])
                            index++;
                        index++;
                    end
                endcase
            end
        endfunction

        // Counters read back after the last slot of a case
        static task check_counters(input logic [31:0] expected[7], input string what);
            logic [31:0] data;
            for (int i = 0; i < 7; i++) begin
                reg_read(REG_CNT_GAP + 8'(i), data);
                if (data !== expected[i])
                    fail($sformatf("%s: counter %02h reads %0d, expected %0d", what, REG_CNT_GAP + i,
                                   data, expected[i]));
            end
        endtask

        static task run_case(input string name);
            logic [32:0] words[$];
            logic [31:0] expected[7];
            logic [31:0] data;
            longint      impulse_slot;
            longint      carry_slot;

            if (!load_case(name))
                return;
            watchdog_ns = longint'($realtime + vec_slots * 8 * core_period) + 1_000_000;
            bring_up();
            if (vec_info[9] == 32'd2 && revision != 2) begin
                note($sformatf("case %s needs the final revision; ID reads the base", name));
                reg_write(REG_NOISE_LEVEL, 32'h0000_1234);
                reg_expect(REG_NOISE_LEVEL, 32'h0, "NOISE_LEVEL in the base");
                return;
            end

            // model and time base from the command words
            model_core_reset();
            scan_case_commands();
            expect_mode = EXPECT_VECTOR;

            for (int i = 0; i < vec_cmd_words; i++)
                words.push_back(vec_cmd[i][32:0]);
            send_words(words);
            reg_read(REG_CTRL, data);

            check_no_status("case commands");
            core_cycles(40);

            // slots
            for (int s = 0; s < vec_slots; s++)
                drive_slots[s] = {vec_in[s][32], vec_in[s][31:0]};
            drive_count = vec_slots;
            drive_stop  = 1'b0;
            fork
                drive_samples();
            join_none
            while (seq_slots < vec_slots + 6)
                @(negedge core_clk);

            if (model_check) begin
                note($sformatf("bench model differs from the vectors in %0d slots", model_mismatch));
                note($sformatf("bench model counters %0d %0d %0d %0d %0d %0d %0d", model_cnt_gap,
                               model_cnt_realign, model_cnt_late, model_cnt_sat_delay,
                               model_cnt_sat_gain, model_cnt_sat_doppler, model_cnt_sat_out));
            end

            // counters, then stop
            for (int i = 0; i < 7; i++)
                expected[i] = vec_info[2 + i];
            check_counters(expected, name);
            reg_expect(REG_CNT_PKT_ERR, 32'h0, name);
            reg_expect(REG_CNT_KF_DROP, 32'h0, name);
            reg_expect(REG_CNT_CUT, 32'h0, name);
            drive_stop = 1'b1;
            wait (!drive_on);
            core_cycles(OUT_LATENCY + 8);
            check_no_status(name);

            for (int s = 0; s < vec_slots; s++) begin
                if (slot_out_cycle[s] - slot_in_cycle[s] != OUT_LATENCY) begin
                    fail($sformatf("slot %0d output %0d cycles after its strobe", s,
                                   slot_out_cycle[s] - slot_in_cycle[s]));
                    break;
                end
            end

            // figures
            if (name == "workload") begin
                $display("FIGURE workload_cycles %0d", slot_out_cycle[vec_slots - 1] - slot_out_cycle[0]);
                $display("FIGURE workload_samples %0d", vec_slots - 1);
            end
            if (name == "latency") begin
                impulse_slot = -1;
                for (int s = 0; s < vec_slots && impulse_slot < 0; s++)
                    if (!vec_in[s][32] && vec_in[s][31:0] != 32'h0)
                        impulse_slot = s;
                carry_slot = -1;
                for (longint s = impulse_slot; impulse_slot >= 0 && s < vec_slots && carry_slot < 0; s++)
                    if (slot_out_data[s] != 32'h0)
                        carry_slot = s;
                if (carry_slot < 0) begin
                    fail("the impulse never reaches the output");
                end else begin
                    longint latency;
                    latency = slot_out_cycle[carry_slot] - slot_in_cycle[impulse_slot];
                    $display("FIGURE latency_cycles %0d", latency);
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
                end
            end
        endtask

        // --------------------------------------------------------------------
        // Common property-run helpers
        // --------------------------------------------------------------------

        // Random input for the whole run, so that every tap is audible
        static task fill_random_input(input int count);
            for (int s = 0; s < count && s < MAX_SLOTS; s++)
                drive_slots[s] = {1'b0, 16'(rnd_range(-12000, 12000)), 16'(rnd_range(-12000, 12000))};
            drive_count = count;
        endtask

        static task start_samples();
            drive_stop = 1'b0;
            fork
                drive_samples();
            join_none
            wait (drive_on);
        endtask

        static task stop_samples();
            drive_stop = 1'b1;
            wait (!drive_on);
        endtask

        static task wait_time(input longint target);
            while (((model_time - target) & TIME_MASK) >= (64'd1 << 39))
                @(negedge core_clk);
        endtask

        // Core registers that the model mirrors; written while the sequencer is idle
        static task setup_core(input longint time_base, input logic [31:0] kscale,
                               input longint start);
            logic [31:0] data;
            reg_write(REG_KSCALE, kscale);
            reg_write(REG_TIME_LO, time_base[31:0]);
            reg_write(REG_TIME_HI, {24'h0, time_base[39:32]});
            reg_write(REG_START_LO, start[31:0]);
            reg_write(REG_START_HI, {24'h0, start[39:32]});
            reg_write(REG_CTRL, 32'h1);
            reg_read(REG_CTRL, data);
            model_time     = time_base & TIME_MASK;
            model_start    = start & TIME_MASK;
            model_kscale_m = longint'(kscale[23:0]);
            model_kscale_e = int'(kscale[28:24]);
            model_enable   = 1'b1;
        endtask

        static task send_model_keyframe(input keyframe_t kf, input int gap_cycles = 0);
            model_kf_q.push_back(kf);
            send_keyframe(kf, gap_cycles);
        endtask

        // Model counters against the core counters
        static task check_model_counters(input string what);
            logic [31:0] expected[7];
            expected[0] = model_cnt_gap;
            expected[1] = model_cnt_realign;
            expected[2] = model_cnt_late;
            expected[3] = model_cnt_sat_delay;
            expected[4] = model_cnt_sat_gain;
            expected[5] = model_cnt_sat_doppler;
            expected[6] = model_cnt_sat_out;
            check_counters(expected, what);
        endtask

        // Quiet every tap at one start time, so that the counters hold still
        static task quiet_taps(output longint start);
            start = model_time + 40;
            for (int k = 0; k < 8; k++)
                send_model_keyframe(silent_keyframe(k, start));
        endtask

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        static task send_tracked(input logic [32:0] words[$]);
            send_words(words, 20000);
        endtask

        // Silent keyframes on tap 7 move both ring pointers along. They start in
        // the past, so each is applied late on its first turn and leaves tap 7
        // silent.
        static task advance_ring(input int count);
            logic [32:0] words[$];
            logic [32:0] packet[$];
            for (int i = 0; i < count; i++) begin
                keyframe_words(silent_keyframe(7, 0), take_tag(), packet);
                words = {words, packet};
            end
            send_words(words);
        endtask

        // Audible keyframes that sit in the pending registers and the ring
        static function void doomed_keyframes(input longint start, output keyframe_t list[4]);
            list[0] = random_keyframe(1, start, 30);
            list[1] = random_keyframe(2, start + 1, 30);
            list[2] = random_keyframe(1, start + 2, 30);
            list[3] = random_keyframe(3, start + 3, 30);
            for (int i = 0; i < 4; i++) begin
                list[i].gain   = 32'hF000;
                list[i].anchor = 1'b1;
            end
        endfunction

        // Engine state that every reset trial starts from
        static task traffic_start();
            keyframe_t kf;
            stop_samples();
            model_core_reset();
            setup_core(40'h00_0000_0100, random_kscale(), 0);
            kf = random_keyframe(0, 32'h0000_0104, 12);
            kf.gain = 32'h7000;
            send_model_keyframe(kf);
            kf = random_keyframe(4, 32'h0000_0106, 40);
            send_model_keyframe(kf);
            expect_mode = EXPECT_MODEL;
            start_samples();
            wait_time(32'h0000_0110);
        endtask

        // Assert one reset at a chosen word of the last doomed keyframe, or a
        // chosen time after it, while samples and packets are in flight.
        // RESET_NOW offers the packet delay_ns after the reset asserts, and
        // RESET_AFTER_WORD asserts the reset delay_ns after the given word is
        // taken.
        static task reset_trial(input bit core, input bit host, input int fillers,
                                input reset_mode_t mode, input int word, input realtime delay_ns);
            keyframe_t   doomed[4];
            logic [32:0] last_packet[$];
            logic [7:0]  last_tag;
            logic [31:0] data;
            longint      doomed_start;
            longint      restart_time;
            int          words_early;
            status_t     packet;
            bit          found;
            bit          cut;
            bit          after_release;
            string       what;
            string       kind;

            kind = (core && host) ? "both resets" : core ? "core reset" : "host reset";
            if (mode == RESET_NOW)
                what = $sformatf("%s, keyframe offered %0.2f ns later, %0d fillers", kind,
                                 delay_ns, fillers);
            else
                what = $sformatf("%s %0.2f ns after word %0d of a keyframe, %0d fillers", kind,
                                 delay_ns, word, fillers);
            if (fillers > 0)
                advance_ring(fillers);
            doomed_start = model_time + 70;
            doomed_keyframes(doomed_start, doomed);
            for (int i = 0; i < 3; i++)
                send_keyframe(doomed[i]);
            last_tag = take_tag();
            keyframe_words(doomed[3], last_tag, last_packet);

            // reset in mid-packet or shortly after it
            tready_fall_edge = -1;
            if (host)
                model_kf_q.delete();
            if (mode == RESET_NOW) begin
                request_reset(core, host, RESET_NOW);
                wait (!core_rst_n || !host_rst_n);
                #(delay_ns);
            end else begin
                request_reset(core, host, RESET_AFTER_WORD, word, delay_ns);
            end
            send_tracked(last_packet);
            wait_reset();

            // counted in words taken at or before the edge where cmd_tready fell
            words_early = 0;
            for (int i = 0; i < packet_words_taken; i++)
                if (tready_fall_edge < 0 || packet_take_edge[i] <= tready_fall_edge)
                    words_early++;
            cut = !host && words_early > 0 && words_early < 7;
            after_release = !host && words_early == 0;
            if (!host)
                words_seen[words_early] = 1'b1;
            if (trace_on)
                note($sformatf("%s: %0d words before cmd_tready fell", what, words_early));

            // a host reset needs its no-op at once
            if (host) begin
                send_nop();
                expected_cut = 0;
            end

            if (core) begin
                wait (!drive_on);
                core_cycles(4);
                // the core restarts with a time at which the doomed keyframes are due
                restart_time = doomed_start - 20;
                model_core_reset();
                setup_core(restart_time, random_kscale(), 0);
                if (after_release)
                    model_kf_q.push_back(doomed[3]);
            end

            // status reports
            core_cycles(20);
            if (cut) begin
                wait_status(STS_ERROR, last_tag, packet, found);
                if (!found)
                    fail({what, ": no report for the cut keyframe"});
                else if (packet.info != 16'd5 || packet.data != 32'h0)
                    fail($sformatf("%s: cut keyframe reported with code %0d data %08h", what,
                                   packet.info, packet.data));
                expected_cut++;
            end
            check_no_status(what);

            // ring and pending registers are empty
            reg_read(REG_STATUS, data);
            if (data[15:8] != (after_release ? (8'h01 << doomed[3].tap) : 8'h00))
                fail($sformatf("%s: pending bits %02h after the reset", what, data[15:8]));
            reg_expect(REG_RING_FREE, RING_DEPTH, what);
            reg_expect(REG_CNT_CUT, expected_cut, what);
            reg_expect(REG_CNT_PKT_ERR, 32'h0, what);
            reg_expect(REG_CNT_KF_DROP, 32'h0, what);
            if (!core)
                reg_expect(REG_START_LO, start_low_value, what);

            // the first keyframe after the release is taken
            if (core) begin
                keyframe_t kf;
                kf = random_keyframe(0, restart_time + 6, 12);
                kf.gain = 32'h6000;
                send_model_keyframe(kf);
                start_samples();
            end
            wait_time(doomed_start + 8);
            check_no_status(what);
        endtask

        // A register write cut by a host reset leaves the old or the new value
        static task host_reset_register_trial(input int delay_cycles);
            logic [32:0] words[$];
            logic [31:0] value, data;
            value = rnd() & 32'h0000_00FF;
            words = '{{1'b0, header(OP_WRITE, take_tag(), REG_START_LO)}, {1'b1, value}};
            request_reset(1'b0, 1'b1, RESET_AFTER_WORD, 2, delay_cycles * 10.0 + 1.3);
            send_tracked(words);
            wait_reset();
            send_nop();
            expected_cut = 0;
            reg_read(REG_START_LO, data);
            if (data != value && data != start_low_value)
                fail($sformatf("START_LO reads %08h after a host reset in its write, not %08h or %08h",
                               data, start_low_value, value));
            start_low_value = data;
            check_no_status("host reset in a register write");
        endtask

        // After a host reset the first stretch up to tlast is discarded
        static task host_reset_rule_trial(input bit send_rest);
            keyframe_t   kf;
            logic [32:0] words[$];
            logic [32:0] rest[$];
            logic [31:0] value;
            status_t     packet;
            bit          found;

            kf = doomed_first(model_time + 80);
            keyframe_words(kf, take_tag(), words);
            model_kf_q.delete();
            request_reset(1'b0, 1'b1, RESET_AFTER_WORD, 3, 0.7);
            send_tracked(words);
            wait_reset();
            expected_cut = 0;

            // the rest of the cut packet, or a write that breaks the no-op rule
            value = (start_low_value + 1 + (rnd() & 32'hF)) & 32'h0000_00FF;
            if (send_rest) begin
                for (int i = packet_words_taken; i < 7; i++)
                    rest.push_back(words[i]);
            end else begin
                rest = '{{1'b0, header(OP_WRITE, take_tag(), REG_START_LO)}, {1'b1, value}};
            end
            send_words(rest);
            send_nop();
            core_cycles(20);
            if (!take_status(STS_ERROR, 5, -1, 0))
                fail("no error code 5 for the stretch discarded after a host reset");
            expected_cut = 1;
            reg_expect(REG_CNT_CUT, expected_cut, "discard after host reset");
            reg_expect(REG_START_LO, start_low_value, "write discarded after host reset");
            reg_expect(REG_CNT_PKT_ERR, 32'h0, "discard after host reset");
            check_no_status("discard after host reset");
            wait_time(kf.start + 4);
        endtask

        static function keyframe_t doomed_first(input longint start);
            keyframe_t list[4];
            doomed_keyframes(start, list);
            return list[0];
        endfunction

        // A register write cut by a core reset is discarded and reported
        static task core_reset_register_trial(input reset_mode_t mode, input realtime delay_ns);
            logic [32:0] words[$];
            logic [31:0] value, data;
            logic [7:0]  tag;
            int          words_early;
            status_t     packet;
            bit          found;

            value = 32'h0A00_0000 | (rnd() & 32'hFFFFFF);
            tag   = take_tag();
            words = '{{1'b0, header(OP_WRITE, tag, REG_KSCALE)}, {1'b1, value}};
            tready_fall_edge = -1;
            if (mode == RESET_NOW) begin
                request_reset(1'b1, 1'b0, RESET_NOW);
                wait (!core_rst_n);
                #(delay_ns);
            end else begin
                request_reset(1'b1, 1'b0, RESET_AFTER_WORD, 0, delay_ns);
            end
            send_tracked(words);
            wait_reset();
            wait (!drive_on);
            words_early = 0;
            for (int i = 0; i < packet_words_taken; i++)
                if (tready_fall_edge < 0 || packet_take_edge[i] <= tready_fall_edge)
                    words_early++;
            core_cycles(20);
            reg_read(REG_KSCALE, data);
            if (trace_on)
                note($sformatf("register write, core reset: %0d words before cmd_tready fell",
                               words_early));
            register_seen[words_early] = 1'b1;
            if (words_early == 1) begin
                wait_status(STS_ERROR, tag, packet, found);
                if (!found || packet.info != 16'd5 || packet.data != 32'h0)
                    fail("register write cut by a core reset not reported with code 5");
                expected_cut++;
                if (data != 32'h0)
                    fail($sformatf("KSCALE reads %08h after its write was cut", data));
            end else if (data != 32'h0 && data != value) begin
                fail($sformatf("KSCALE reads %08h after a core reset, not 0 or %08h", data, value));
            end
            check_no_status("core reset in a register write");
            reg_expect(REG_CNT_CUT, expected_cut, "core reset in a register write");
            traffic_start();
        endtask

        // Strobes in the first cycles after the core reset are ignored
        static task core_release_strobes();
            logic [31:0] data;
            stop_samples();
            request_reset(1'b1, 1'b0, RESET_ALIGNED);
            wait_reset();
            smp_i_next     = 16'h4000;
            @(negedge core_clk);
            smp_valid_next = 1'b1;
            @(negedge core_clk);
            smp_valid_next = 1'b0;
            @(negedge core_clk);
            smp_valid_next = 1'b1;
            @(negedge core_clk);
            smp_valid_next = 1'b0;
            smp_i_next     = 16'h0;
            core_cycles(30);
            reg_read(REG_STATUS, data);
            if (data[1])
                fail("sequencer runs after strobes in the first cycles after a core reset");
            reg_expect(REG_CNT_REALIGN, 32'h0, "strobes after core reset");
            reg_expect(REG_CNT_GAP, 32'h0, "strobes after core reset");
            check_no_status("strobes after core reset");
        endtask

        static task resets_start();
            bring_up();
            reg_expect(REG_STATUS, 32'h0, "after both resets");
            reg_expect(REG_RING_FREE, RING_DEPTH, "after both resets");
            for (int i = 0; i < 7; i++)
                reg_expect(REG_CNT_GAP + 8'(i), 32'h0, "after both resets");
            for (int i = 0; i < 3; i++)
                reg_expect(REG_CNT_KF_DROP + 8'(i), 32'h0, "after both resets");
            reg_expect(REG_KSCALE, 32'h0, "after both resets");
            reg_expect(REG_CTRL, 32'h0, "after both resets");
            fill_random_input(1 << 17);
            traffic_start();
        endtask

        static task resets_end();
            stop_samples();
            core_cycles(OUT_LATENCY + 8);
            check_no_status(test_name);
        endtask

        // Host reset alone: pointer transfer, each word of a keyframe, a register
        // write in its crossing, and the discard rule
        static task test_resets_host();
            resets_start();
            reg_write(REG_START_LO, 32'h0000_0010);
            start_low_value = 32'h0000_0010;
            for (int i = 0; i < ring_trials; i++)
                reset_trial(1'b0, 1'b1, ring_fillers, RESET_AFTER_WORD, 7, i * core_period / 2.0 + 0.3);
            for (int word = 1; word <= 7; word++)
                reset_trial(1'b0, 1'b1, 4, RESET_AFTER_WORD, word, 0.4);
            reg_expect(REG_KSCALE, dut_kscale_shadow(), "core register kept over host resets");
            for (int i = 0; i < 4; i++)
                host_reset_register_trial(i);
            host_reset_rule_trial(1'b0);
            host_reset_rule_trial(1'b1);
            resets_end();
        endtask

        // Core reset alone: pointer transfer, each word of a keyframe and of a
        // register write, strobes right after the release
        static task test_resets_core();
            foreach (words_seen[i])
                words_seen[i] = 1'b0;
            foreach (register_seen[i])
                register_seen[i] = 1'b0;
            resets_start();
            start_low_value = 32'h0;
            for (int i = 0; i < ring_trials; i++)
                reset_trial(1'b1, 1'b0, ring_fillers, RESET_AFTER_WORD, 7, i * core_period / 2.0 + 0.3);

            // The core reset reaches cmd_tready through a synchronizer, so the
            // sweep starts ahead of the packet to cut it after every word.
            for (int lead = 0; lead < 6; lead++)
                reset_trial(1'b1, 1'b0, 4, RESET_NOW, 0, lead * 5.0 + 0.4);
            for (int word = 0; word <= 4; word++)
                reset_trial(1'b1, 1'b0, 4, RESET_AFTER_WORD, word, 0.4);
            for (int words = 0; words < 7; words++)
                if (!words_seen[words])
                    fail($sformatf("no core reset trial cut the keyframe after %0d words", words));
            for (int lead = 0; lead < 6; lead++)
                core_reset_register_trial(RESET_NOW, lead * 5.0 + 0.4);
            core_reset_register_trial(RESET_AFTER_WORD, 0.4);
            for (int words = 0; words < 3; words++)
                if (!register_seen[words])
                    fail($sformatf("no core reset trial cut the register write after %0d words", words));
            core_release_strobes();
            resets_end();
        endtask

        // Both resets together in mid-traffic
        static task test_resets_both();
            resets_start();
            for (int word = 1; word <= 7; word += 3)
                reset_trial(1'b1, 1'b1, 40, RESET_AFTER_WORD, word, 0.4);
            for (int i = 0; i < 4; i++)
                reset_trial(1'b1, 1'b1, ring_fillers, RESET_AFTER_WORD, 7, i * 3.1 + 0.2);
            resets_end();
        endtask

        static function logic [31:0] dut_kscale_shadow();
            return {3'b0, 5'(model_kscale_e), 24'(model_kscale_m)};
        endfunction

        // --------------------------------------------------------------------
        // Packets, errors and status back-pressure
        // --------------------------------------------------------------------

        static task expect_error(input logic [31:0] head, input int code, input string what);
            status_t packet;
            bit      found;
            wait_status(STS_ERROR, head[23:16], packet, found);
            if (!found)
                fail({what, ": no error report"});
            else if (packet.info != 16'(code) || packet.data != head)
                fail($sformatf("%s: error code %0d data %08h, expected code %0d data %08h", what,
                               packet.info, packet.data, code, head));
            if (code <= 4)
                expected_pkt_err++;
        endtask

        // A bad packet, then a write and read that must still work
        static task bad_packet(input logic [32:0] words[$], input int code, input string what);
            logic [31:0] value;
            send_words(words);
            expect_error(words[0][31:0], code, what);
            value = rnd();
            reg_write(REG_START_LO, value);
            reg_expect(REG_START_LO, value, {what, ", then a write"});
            check_no_status(what);
        endtask

        static task test_packets();
            logic [32:0] words[$];
            logic [31:0] head, data, value;
            logic [7:0]  tags[$];
            keyframe_t   kf;
            status_t     packet;
            bit          found;

            bring_up();

            // register widths
            reg_write(REG_CTRL, 32'hFFFF_FFFE);
            reg_expect(REG_CTRL, 32'h0, "CTRL bit 0 only");
            reg_write(REG_KSCALE, 32'hFFFF_FFFF);
            reg_expect(REG_KSCALE, 32'h1FFF_FFFF, "KSCALE width");
            reg_write(REG_START_LO, 32'hFFFF_FFFF);
            reg_expect(REG_START_LO, 32'hFFFF_FFFF, "START_LO width");
            reg_write(REG_START_HI, 32'hFFFF_FFFF);
            reg_expect(REG_START_HI, 32'h0000_00FF, "START_HI width");
            reg_write(REG_NOISE_LEVEL, 32'hFFFF_FFFF);
            reg_expect(REG_NOISE_LEVEL, revision == 2 ? 32'h0000_FFFF : 32'h0, "NOISE_LEVEL");
            reg_write(REG_NOISE_LEVEL, 32'h0);
            reg_expect(REG_STATUS, 32'h0, "STATUS when idle");
            reg_expect(REG_ID, revision == 2 ? ID_FINAL : ID_BASE, "ID");

            // a read sees every earlier write
            for (int i = 0; i < 8; i++) begin
                value = rnd() & 32'h1FFF_FFFF;
                reg_write(REG_KSCALE, value);
                reg_expect(REG_KSCALE, value, "read after write");
            end

            // unknown addresses: reported, no effect, reads return 0
            foreach (unknown_addresses[i]) begin
                logic [7:0] address;
                address = unknown_addresses[i];
                head = header(OP_WRITE, take_tag(), address);
                words = '{{1'b0, head}, {1'b1, 32'hFFFF_FFFF}};
                send_words(words);
                expect_error(head, 4, $sformatf("write to %02h", address));
                head = header(OP_READ, take_tag(), address);
                words = '{{1'b1, head}};
                send_words(words);
                expect_error(head, 4, $sformatf("read of %02h", address));
                wait_status(STS_READ, head[23:16], packet, found);
                if (!found || packet.data != 32'h0)
                    fail($sformatf("read of unknown address %02h does not return 0", address));
            end
            reg_expect(REG_KSCALE, value, "after unknown writes");
            reg_expect(REG_CTRL, 32'h0, "after unknown writes");
            check_no_status("unknown addresses");

            // unknown opcodes
            for (int op = 4; op < 16; op++) begin
                head = header(4'(op), take_tag(), 8'h00);
                words = '{{op % 3 == 0, head}};
                for (int i = 0; i < op % 3; i++)
                    words.push_back({i == op % 3 - 1, rnd()});
                bad_packet(words, 1, $sformatf("opcode %0d", op));
            end

            // short packets
            head = header(OP_WRITE, take_tag(), REG_KSCALE);
            bad_packet('{{1'b1, head}}, 2, "write without data");
            kf = random_keyframe(2, 1000, 10);
            for (int length = 1; length < 7; length++) begin
                keyframe_words(kf, take_tag(), words);
                words = words[0:length - 1];
                words[length - 1][32] = 1'b1;
                bad_packet(words, 2, $sformatf("keyframe of %0d words", length));
            end

            // long packets, discarded up to the next tlast
            head = header(OP_NOP, take_tag(), 8'h00);
            bad_packet('{{1'b0, head}, {1'b1, 32'h1}}, 3, "no-op of two words");
            head = header(OP_READ, take_tag(), REG_ID);
            bad_packet('{{1'b0, head}, {1'b0, 32'h2}, {1'b1, 32'h3}}, 3, "read of three words");
            head = header(OP_WRITE, take_tag(), REG_KSCALE);
            bad_packet('{{1'b0, head}, {1'b0, 32'h5}, {1'b0, 32'h6}, {1'b1, 32'h7}}, 3,
                       "write of four words");
            reg_expect(REG_KSCALE, value, "after long writes");
            kf = random_keyframe(3, 1000, 10);
            keyframe_words(kf, take_tag(), words);
            words[6][32] = 1'b0;
            words.push_back({1'b0, 32'h1234_5678});
            words.push_back({1'b1, 32'h9ABC_DEF0});
            bad_packet(words, 3, "keyframe of nine words");

            // no bad keyframe reached the ring, a good one does
            reg_expect(REG_STATUS, 32'h0, "after bad keyframes");
            reg_expect(REG_RING_FREE, RING_DEPTH, "after bad keyframes");
            kf = random_keyframe(5, 1000, 10);
            send_keyframe(kf);
            kf = random_keyframe(5, 1001, 10);
            send_keyframe(kf);
            core_cycles(40);
            reg_expect(REG_STATUS, 32'h0000_2000, "one good keyframe pending");
            reg_expect(REG_RING_FREE, RING_DEPTH - 1, "one good keyframe in the ring");
            reg_expect(REG_CNT_PKT_ERR, expected_pkt_err, "malformed packet count");
            reg_expect(REG_CNT_CUT, 32'h0, "malformed packets");

            // cmd_tvalid low between the two words of a write
            data = rnd();
            words = '{{1'b0, header(OP_WRITE, take_tag(), REG_START_LO)}, {1'b1, data}};
            send_words(words, 4000, 3);
            reg_expect(REG_START_LO, data, "write with a gap in cmd_tvalid");
            check_no_status("gap in cmd_tvalid");

            // status back-pressure: four reports wait, the fifth read stalls
            sts_ready_hold = 1'b1;
            host_cycles(2);
            tags.delete();
            words.delete();
            for (int i = 0; i < 6; i++) begin
                tags.push_back(take_tag());
                words.push_back({1'b1, header(OP_READ, tags[i], (i % 2 == 0) ? REG_ID : REG_KSCALE)});
            end
            fork
                send_words(words, 100000);
                begin
                    host_cycles(400);
                    if (packet_words_taken != 4)
                        fail($sformatf("%0d reads taken while the status stream is held, not 4",
                                       packet_words_taken));
                    if (sts_q.size() != 0)
                        fail("status packet taken while sts_tready is low");
                    if (cmd_tready)
                        fail("cmd_tready high while the status queue is full");
                    if (!sts_tvalid)
                        fail("no status word offered while sts_tready is low");
                    sts_ready_hold = 1'b0;
                end
            join
            for (int i = 0; i < 6; i++) begin
                wait_status(STS_READ, tags[i], packet, found);
                if (!found)
                    fail($sformatf("read %0d lost under status back-pressure", i));
                else if (packet.data != ((i % 2 == 0) ? (revision == 2 ? ID_FINAL : ID_BASE) : value))
                    fail($sformatf("read %0d under back-pressure returns %08h", i, packet.data));
            end
            check_no_status("status back-pressure");

            // the zero data of an unknown read waits behind a full status queue
            sts_ready_hold = 1'b1;
            host_cycles(2);
            tags.delete();
            words.delete();
            for (int i = 0; i < 4; i++) begin
                tags.push_back(take_tag());
                words.push_back({1'b1, header(OP_READ, tags[i], (i < 3) ? REG_ID : unknown_addresses[0])});
            end
            fork
                send_words(words, 100000);
                begin
                    host_cycles(400);
                    if (packet_words_taken != 4)
                        fail($sformatf("%0d reads taken before the unknown read, not 4",
                                       packet_words_taken));
                    if (cmd_tready)
                        fail("cmd_tready high while the data of an unknown read waits");
                    sts_ready_hold = 1'b0;
                end
            join
            for (int i = 0; i < 3; i++) begin
                wait_status(STS_READ, tags[i], packet, found);
                if (!found || packet.data != (revision == 2 ? ID_FINAL : ID_BASE))
                    fail($sformatf("read %0d ahead of the unknown read lost or wrong", i));
            end
            expect_error(words[3][31:0], 4, "unknown read behind a full status queue");
            wait_status(STS_READ, tags[3], packet, found);
            if (!found || packet.data != 32'h0)
                fail("unknown read behind a full status queue does not return 0");
            check_no_status("unknown read under back-pressure");

            // reports in order under random back-pressure
            sts_ready_random = 1'b1;
            tags.delete();
            words.delete();
            for (int i = 0; i < 16; i++) begin
                tags.push_back(take_tag());
                if (i % 4 == 3)
                    words.push_back({1'b1, header(4'hC, tags[i], 8'h00)});
                else
                    words.push_back({1'b1, header(OP_READ, tags[i], REG_KSCALE)});
            end
            send_words(words, 100000);
            host_cycles(200);
            sts_ready_random = 1'b0;
            host_cycles(20);
            if (sts_q.size() != 16) begin
                fail($sformatf("%0d of 16 reports under random back-pressure", sts_q.size()));
            end else begin
                for (int i = 0; i < 16; i++) begin
                    if (sts_q[i].tag != tags[i] || sts_q[i].kind != ((i % 4 == 3) ? STS_ERROR : STS_READ))
                        fail($sformatf("report %0d out of order: type %0d tag %02h", i, sts_q[i].kind,
                                       sts_q[i].tag));
                end
                expected_pkt_err += 4;
            end
            sts_q.delete();
            reg_expect(REG_CNT_PKT_ERR, expected_pkt_err, "malformed packet count");
            check_no_status("packets");
        endtask

        // --------------------------------------------------------------------
        // Keyframe ring
        // --------------------------------------------------------------------

        // RING_FREE read in the host cycle after a keyframe counts it. Every
        // pending register is loaded first, so that the engine pops nothing.
        static task test_ring_free();
            logic [32:0] words[$];
            logic [32:0] packet[$];
            logic [7:0]  tag;
            longint      start;
            int          expected_free;
            status_t     status;
            bit          found;

            bring_up();
            start = 1000;
            for (int k = 0; k < 8; k++)
                send_keyframe(random_keyframe(k, start, 10));
            core_cycles(40);
            reg_expect(REG_STATUS, 32'h0000_FF00, "pending registers loaded");
            reg_expect(REG_RING_FREE, RING_DEPTH, "pending registers loaded");

            // one, two and three keyframes, then the read at once
            expected_free = RING_DEPTH;
            for (int count = 1; count <= 3; count++) begin
                words.delete();
                for (int i = 0; i < count; i++) begin
                    start++;
                    keyframe_words(random_keyframe(rnd_range(0, 7), start, 10), take_tag(), packet);
                    words = {words, packet};
                end
                tag = take_tag();
                words.push_back({1'b1, header(OP_READ, tag, REG_RING_FREE)});
                send_words(words);
                for (int i = 1; i < words.size(); i++)
                    if (packet_take_edge[i] != packet_take_edge[i - 1] + 1)
                        fail($sformatf("word %0d of %0d keyframes and a read taken %0d host cycles late", i,
                                       count, packet_take_edge[i] - packet_take_edge[i - 1] - 1));
                expected_free -= count;
                wait_status(STS_READ, tag, status, found);
                if (!found)
                    fail($sformatf("no RING_FREE data after %0d keyframes", count));
                else if (status.data != expected_free)
                    fail($sformatf("RING_FREE reads %0d right after %0d keyframes, expected %0d",
                                   status.data, count, expected_free));
                host_cycles(40);
                reg_expect(REG_RING_FREE, expected_free, $sformatf("%0d keyframes later", count));
            end
            reg_expect(REG_CNT_KF_DROP, 32'h0, "RING_FREE after keyframes");
            check_no_status("RING_FREE after keyframes");
        endtask

        static task test_ring();
            logic [32:0] words[$];
            logic [32:0] packet[$];
            logic [7:0]  tags[600];
            keyframe_t   list[600];
            longint      first_start;
            longint      quiet_start;
            int          dropped;

            bring_up();
            reg_expect(REG_STATUS, 32'h0, "ring empty");
            reg_expect(REG_RING_FREE, RING_DEPTH, "ring empty");

            // 600 keyframes, eight a group, one group every 16 slots
            first_start = 64;
            for (int i = 0; i < 600; i++) begin
                list[i] = random_keyframe(i % 8, first_start + 16 * (i / 8), 300);
                tags[i] = take_tag();
                keyframe_words(list[i], tags[i], packet);
                words = {words, packet};
            end
            tready_low_edges = 0;
            tready_watch     = 1'b1;
            send_words(words);
            tready_watch     = 1'b0;
            if (tready_low_edges != 0)
                fail($sformatf("cmd_tready low for %0d cycles while the ring filled", tready_low_edges));

            // 512 in the ring and eight pending; the rest are dropped and reported
            host_cycles(50);
            dropped = 0;
            for (int i = RING_DEPTH + 8; i < 600; i++) begin
                if (take_status(STS_DROP, list[i].tap, tags[i], list[i].start & 32'hFFFF_FFFF))
                    dropped++;
                else
                    fail($sformatf("no drop report for keyframe %0d (tag %02h)", i, tags[i]));
            end
            check_no_status("ring full");
            reg_expect(REG_CNT_KF_DROP, 80, "ring full");
            reg_expect(REG_RING_FREE, 0, "ring full");
            reg_expect(REG_STATUS, 32'h0000_FF00, "ring full");
            reg_expect(REG_CNT_PKT_ERR, 0, "ring full");

            // the enable write still arrives and the kept keyframes play in order
            model_core_reset();
            for (int i = 0; i < RING_DEPTH + 8; i++)
                model_kf_q.push_back(list[i]);
            setup_core(0, 32'h0BA3_D70A, 0);
            expect_mode = EXPECT_MODEL;
            fill_random_input(1 << 17);
            start_samples();
            wait_time(first_start + 16 * 65 + 4);
            reg_expect(REG_RING_FREE, RING_DEPTH, "ring drained");
            reg_expect(REG_STATUS, 32'h0000_0003, "ring drained");

            // empty ring: taps keep their segments
            wait_time(first_start + 16 * 65 + 100);
            quiet_taps(quiet_start);
            wait_time(quiet_start + 4);
            check_model_counters("ring");
            reg_expect(REG_CNT_KF_DROP, 80, "ring drained");
            stop_samples();
            core_cycles(OUT_LATENCY + 8);
            check_no_status("ring");
        endtask

        // --------------------------------------------------------------------
        // Slot cadence: gaps, early and late strobes
        // --------------------------------------------------------------------

        static task drive_pattern(input longint slots);
            longint cycle, plan_for, target, late_target;
            int     choice;
            plan_for    = -1;
            target      = -1;
            late_target = -1;
            drive_on    = 1'b1;
            while (seq_slots < slots) begin
                @(negedge core_clk);
                cycle = core_edge + 1;
                smp_valid_next = 1'b0;
                if (plan_for != seq_expected) begin
                    plan_for = seq_expected;
                    choice   = rnd_range(0, 99);
                    if (late_target >= 0) begin
                        target      = late_target;
                        late_target = -1;
                    end else if (choice < 70) begin
                        target = seq_expected;
                    end else if (choice < 80) begin
                        target = -1;
                    end else if (choice < 92) begin
                        target = seq_expected - rnd_range(1, 7);
                    end else begin
                        target      = -1;
                        late_target = seq_expected + rnd_range(1, 6);
                    end
                end
                if (cycle == target) begin
                    smp_valid_next = 1'b1;
                    smp_i_next     = 16'(rnd_range(-16000, 16000));
                    smp_q_next     = 16'(rnd_range(-16000, 16000));
                    target       = -1;
                end
            end
            smp_valid_next = 1'b0;
            drive_on     = 1'b0;
        endtask

        static task test_cadence();
            logic [31:0] data, high;
            longint      window_low, window_high, seen;
            longint      quiet_start;

            bring_up();
            model_core_reset();
            setup_core(0, 32'h0B9D_4952, 10);
            expect_mode = EXPECT_MODEL;

            // eight taps at one start time, again 8 slots later, then one a
            // slot; the first eight with cmd_tvalid low between their words
            for (int k = 0; k < 8; k++)
                send_model_keyframe(random_keyframe(k, 20, 40), 1 + k % 3);
            for (int k = 0; k < 8; k++)
                send_model_keyframe(random_keyframe(k, 28, 40));
            for (int k = 0; k < 8; k++)
                send_model_keyframe(random_keyframe(k, 40 + k, 40));
            for (int k = 0; k < 8; k++)
                send_model_keyframe(random_keyframe(k, 60 + k, 40));

            // two keyframes of one tap due in one slot: the second is late by one
            send_model_keyframe(random_keyframe(3, 90, 40));
            send_model_keyframe(random_keyframe(3, 90, 40));
            core_cycles(80);

            // regular start, then the random cadence
            fill_random_input(100);
            start_samples();
            wait_slots(60);
            stop_samples();
            drive_pattern(model_slot_index + 1500);
            reg_read(REG_STATUS, data);
            if (data[1:0] != 2'b11)
                fail($sformatf("STATUS %08h while the engine runs", data));

            // regular again, taps quiet, counters settle
            fill_random_input(0);
            start_samples();
            quiet_taps(quiet_start);
            wait_time(quiet_start + 4);
            check_model_counters("cadence");
            if (model_cnt_gap == 0 || model_cnt_realign == 0 || model_cnt_late != 1)
                fail("the cadence pattern made no gap, no realignment or no late keyframe");

            // sample time read back within the read window
            window_low = model_time - 2;
            reg_read(REG_TIME_LO, data);
            reg_read(REG_TIME_HI, high);
            window_high = model_time;
            seen  = (longint'(high[7:0]) << 32) | longint'(data);
            if (seen < window_low || seen > window_high)
                fail($sformatf("TIME reads %0d, outside %0d to %0d", seen, window_low, window_high));
            reg_expect(REG_STATUS, 32'h0000_0003, "cadence end");

            // a new sample time while the sequencer runs takes effect at a slot boundary
            expect_mode = EXPECT_NONE;
            reg_write(REG_TIME_LO, 32'h8765_4321);
            reg_write(REG_TIME_HI, 32'h0000_00A5);
            window_low = model_time;
            core_cycles(40);
            reg_read(REG_TIME_LO, data);
            reg_read(REG_TIME_HI, high);
            window_high = model_time - window_low + 64'hA5_8765_4321;
            seen = (longint'(high[7:0]) << 32) | longint'(data);
            if (seen < 64'hA5_8765_4321 || seen > window_high)
                fail($sformatf("TIME reads %010h after a load of A5_8765_4321 while running", seen));
            stop_samples();
            core_cycles(OUT_LATENCY + 8);
            check_no_status("cadence");
        endtask

        // Steady source with a period of eight cycles. A step request makes
        // the next strobe follow the last one after step_interval cycles.
        static task drive_steady();
            longint next;
            drive_on = 1'b1;
            @(negedge core_clk);
            while (seq_running && core_edge + 1 != seq_expected)
                @(negedge core_clk);
            next = core_edge + 1;
            while (!drive_stop) begin
                smp_valid_next = 1'b0;
                if (core_edge + 1 == next) begin
                    smp_valid_next = 1'b1;
                    smp_i_next     = 16'(rnd_range(-16000, 16000));
                    smp_q_next     = 16'(rnd_range(-16000, 16000));
                    next += (step_interval > 0) ? step_interval : 8;
                    step_interval = 0;
                end
                @(negedge core_clk);
            end
            smp_valid_next = 1'b0;
            drive_on       = 1'b0;
        endtask

        // A source that steps its phase once is taken again on its next strobe
        static task test_phase_step();
            keyframe_t   kf;
            logic [31:0] realign_before, realign_after, gap_before, gap_after;
            logic [31:0] data, high;
            longint      first_slot, last_slot, window_low, window_high, seen;

            bring_up();
            model_core_reset();
            setup_core(0, 32'h0, 0);
            expect_mode = EXPECT_MODEL;

            // tap 0 at zero delay and full gain
            kf        = silent_keyframe(0, 2);
            kf.anchor = 1'b1;
            kf.gain   = 32'hFFFF;
            send_model_keyframe(kf);
            core_cycles(40);

            drive_stop = 1'b0;
            fork
                drive_steady();
            join_none
            wait (drive_on);
            wait_slots(8);
            first_slot = seq_slots;
            reg_read(REG_CNT_REALIGN, realign_before);
            reg_read(REG_CNT_GAP, gap_before);

            // steps of 1 to 7 cycles, early and then late
            for (int interval = 1; interval < 16; interval++) begin
                if (interval == 8)
                    continue;
                step_interval = interval;
                wait (step_interval == 0);
                wait_slots(4);
                reg_read(REG_CNT_REALIGN, realign_after);
                reg_read(REG_CNT_GAP, gap_after);
                if (realign_after != realign_before + 1)
                    fail($sformatf("CNT_REALIGN rose by %0d over a phase step of %0d cycles, not 1",
                                   realign_after - realign_before, interval % 8));
                if (gap_after > gap_before + 1)
                    fail($sformatf("CNT_GAP rose by %0d over a phase step of %0d cycles",
                                   gap_after - gap_before, interval % 8));
                realign_before = realign_after;
                gap_before     = gap_after;
            end
            check_model_counters("phase step");

            // no sample time passes while the sequencer is idle
            window_low = model_time - 2;
            reg_read(REG_TIME_LO, data);
            reg_read(REG_TIME_HI, high);
            window_high = model_time;
            seen = (longint'(high[7:0]) << 32) | longint'(data);
            if (seen < window_low || seen > window_high)
                fail($sformatf("TIME reads %0d after the phase steps, outside %0d to %0d", seen,
                               window_low, window_high));
            last_slot = seq_slots - 1;
            stop_samples();
            core_cycles(OUT_LATENCY + 8);

            // every output carries the sample of the slot before it
            for (longint slot = first_slot + 1; slot <= last_slot; slot++) begin
                logic [31:0] out, in;
                out = slot_out_data[slot];
                in  = slot_in_data[slot - 1];
                if ($signed(out[31:16]) - $signed(in[31:16]) > 2 ||
                    $signed(in[31:16]) - $signed(out[31:16]) > 2 ||
                    $signed(out[15:0]) - $signed(in[15:0]) > 2 ||
                    $signed(in[15:0]) - $signed(out[15:0]) > 2) begin
                    fail($sformatf("slot %0d output %08h does not follow its input %08h", slot, out, in));
                    break;
                end
            end
            check_no_status("phase step");
        endtask

        // --------------------------------------------------------------------
        // Noise level changes (final revision)
        // --------------------------------------------------------------------

        // NOISE_LEVEL toggled between 0x1000 and 0xFFFF, each write offered
        // at a swept cycle of the slot and a swept host clock offset
        static task test_noise_level();
            logic [31:0] data;
            longint      level;

            bring_up();
            if (revision != 2) begin
                note("NOISE_LEVEL changes need the final revision; ID reads the base");
                return;
            end
            model_core_reset();
            reg_write(REG_NOISE_LEVEL, 32'h1000);
            model_noise_level = 32'h1000;
            model_noise_prior = 32'h1000;
            setup_core(0, 32'h0, 0);
            expect_mode = EXPECT_MODEL;
            fill_random_input(0);
            start_samples();
            wait_slots(4);

            for (int i = 0; i < 32; i++) begin
                level = (model_noise_level == 32'h1000) ? 32'hFFFF : 32'h1000;
                @(negedge core_clk);
                while ((core_edge + 1 - slot_in_cycle[seq_slots - 1]) % 8 != i % 8)
                    @(negedge core_clk);
                #((i / 8) * 2.5);
                model_noise_prior = model_noise_level;
                model_noise_level = level;
                noise_new_seen    = 1'b0;
                noise_unsure      = 1'b1;
                reg_write(REG_NOISE_LEVEL, 32'(level));
                reg_read(REG_NOISE_LEVEL, data);
                if (data != 32'(level))
                    fail($sformatf("NOISE_LEVEL reads %08h after a write of %04h", data, level));

                // The read returns once the write has landed, and every slot
                // opened before that has its output within one latency.
                core_cycles(OUT_LATENCY + 8);
                noise_unsure = 1'b0;
                core_cycles(rnd_range(0, 15));
            end
            check_model_counters("noise level");
            stop_samples();
            core_cycles(OUT_LATENCY + 8);
            check_no_status("noise level");
        endtask

    endclass

    // ========================================================================
    // Processes
    // ========================================================================

    initial begin
        real period;
        period = 8.138;
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        #1.7;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // Host clock phase is unrelated to the core clock phase
    initial begin
        #3.3;
        forever #5.0 host_clk = ~host_clk;
    end

    // Inputs are driven on the falling edge and sampled here on the rising edge
    always @(posedge core_clk) begin
        bit strobe;
        core_edge = core_edge + 1;
        if (!core_rst_n) begin
            core_held   = 1'b1;
            seq_running = 1'b0;
            seq_slots   = 0;
            expect_q.delete();
        end else begin
            if (core_held) begin
                core_held    = 1'b0;
                release_edge = core_edge;
                bench::model_core_reset();
            end
            strobe = smp_in_valid && (core_edge >= release_edge + 3);
            if (!seq_running) begin
                if (strobe) begin
                    seq_running  = 1'b1;
                    seq_expected = core_edge + 8;
                    bench::open_slot({smp_in_i, smp_in_q}, 1'b0);
                end
            end else if (core_edge == seq_expected) begin
                bench::open_slot({smp_in_i, smp_in_q}, !strobe);
                seq_expected = core_edge + 8;
            end else if (strobe) begin
                model_cnt_realign = bench::count_up(model_cnt_realign);
                seq_expected = core_edge + 8;
            end
        end
    end

    // Outputs are sampled on the falling edge; the cycle is the next rising edge
    always @(negedge core_clk) begin
        longint  cycle;
        expect_t entry;
        cycle = core_edge + 1;
        if (!core_rst_n || core_held) begin
            // nothing is judged while the core is in reset
        end else if (out_check_on) begin
            if (expect_q.size() > 0 && expect_q[0].cycle == cycle) begin
                entry = expect_q.pop_front();
                if (!smp_out_valid) begin
                    bench::fail($sformatf("no output strobe for slot %0d in cycle %0d", entry.slot, cycle));
                end else begin
                    if (entry.slot < MAX_SLOTS) begin
                        slot_out_cycle[entry.slot] = cycle;
                        slot_out_data[entry.slot]  = {smp_out_i, smp_out_q};
                    end
                    if (entry.check) begin
                        outputs_compared++;
                        if (entry.data != 32'h0)
                            outputs_nonzero++;
                    end
                    if (entry.check && entry.noise)
                        bench::check_noise_output(entry, {smp_out_i, smp_out_q});
                    else if (entry.check && {smp_out_i, smp_out_q} !== entry.data)
                        bench::fail($sformatf("slot %0d output %04h %04h, expected %04h %04h",
                                       entry.slot, smp_out_i, smp_out_q,
                                       entry.data[31:16], entry.data[15:0]));
                end
            end else if (smp_out_valid) begin
                bench::fail($sformatf("output strobe in cycle %0d that belongs to no slot", cycle));
            end
        end
    end

    always @(posedge host_clk) begin
        host_edge      = host_edge + 1;
        host_rise_time = $realtime;
        if (!core_rst_n)
            core_reset_edges++;
        else
            core_reset_edges = 0;
    end

    // cmd_tready changes only on a host clock edge unless the host reset asserts
    always @(cmd_tready) begin
        if (resets_applied && $realtime != host_rise_time && $realtime != cmd_drive_time &&
            host_rst_n && $realtime != host_reset_time)
            bench::fail($sformatf("cmd_tready changed to %0b between host clock edges", cmd_tready));
        if (!cmd_tready && tready_fall_edge < 0)
            tready_fall_edge = host_edge;
    end

    always @(negedge host_clk) begin
        #1.0;
        if (!host_rst_n && cmd_tready)
            bench::fail("cmd_tready high while host_rst_n is low");
        if (out_check_on && scan_out !== 8'h00)
            bench::fail($sformatf("scan_out reads %02h in functional mode", scan_out));
        if (core_reset_edges >= 3 && cmd_tready)
            bench::fail($sformatf("cmd_tready high %0d host cycles into a core reset", core_reset_edges));
        if (tready_watch && cmd_tvalid && !cmd_tready)
            tready_low_edges++;
    end

    // sts_tready is set first, so that a word counts as taken on the rising
    // edge that follows
    always @(negedge host_clk) begin
        status_t packet;
        sts_tready = sts_ready_hold ? 1'b0 : sts_ready_random ? 1'((bench::rnd() >> 7) & 1) : 1'b1;
        if (!host_rst_n || host_reset_seen) begin
            sts_have_header = 1'b0;
            sts_stalled     = 1'b0;
            host_reset_seen = !host_rst_n;
        end else begin
            if (resets_applied && sts_stalled &&
                (!sts_tvalid || {sts_tlast, sts_tdata} != sts_stalled_word))
                bench::fail("status word changed or withdrew before it was taken");
            if (sts_tvalid && sts_tready) begin
                if (!sts_have_header) begin
                    if (sts_tlast)
                        bench::fail($sformatf("status header %08h marked last", sts_tdata));
                    if (sts_tdata[27:24] != 4'h0)
                        bench::fail($sformatf("status header %08h has reserved bits set", sts_tdata));
                    sts_header_word = sts_tdata;
                    sts_have_header = 1'b1;
                end else begin
                    if (!sts_tlast)
                        bench::fail($sformatf("status data word %08h not marked last", sts_tdata));
                    packet.kind = int'(sts_header_word[31:28]);
                    packet.tag  = sts_header_word[23:16];
                    packet.info = sts_header_word[15:0];
                    packet.data = sts_tdata;
                    sts_q.push_back(packet);
                    sts_have_header = 1'b0;
                end
            end
            sts_stalled      = sts_tvalid && !sts_tready;
            sts_stalled_word = {sts_tlast, sts_tdata};
        end
    end

    always @(negedge host_rst_n)
        host_reset_seen = 1'b1;

    // Sample pins. The bench procedures are class methods, and Verilator does
    // not settle the design after a class method writes a signal, so the
    // pins are written here from the values the methods leave.
    always @(negedge core_clk) begin
        #0.5;
        smp_in_valid = smp_valid_next;
        smp_in_i     = smp_i_next;
        smp_in_q     = smp_q_next;
    end

    // Reset agent, for the same reason. RESET_AFTER_WORD asserts the reset a
    // given time after a given word of the next packet is taken, or after
    // the packet is first offered for word 0. RESET_ALIGNED releases it 1 ns
    // after a core clock edge.
    initial begin : reset_agent
        forever begin
            wait (reset_issued > reset_done);
            if (reset_mode == RESET_AFTER_WORD) begin
                if (reset_count == 0)
                    wait (cmd_tvalid);
                else
                    wait (packet_words_taken >= reset_count);
                #(reset_delay);
            end
            resets_applied = 1'b1;
            if (reset_core)
                drive_stop = 1'b1;
            if (reset_host) begin
                host_abort      = 1'b1;
                host_reset_time = $realtime;
                host_rst_n      = 1'b0;
            end
            if (reset_core)
                core_rst_n = 1'b0;
            #(RESET_NS);
            if (reset_mode == RESET_ALIGNED) begin
                @(posedge core_clk);
                #1.0;
            end
            core_rst_n = 1'b1;
            host_rst_n = 1'b1;
            host_abort = 1'b0;
            reset_done = reset_issued;
        end
    end

    initial begin : host_agent
        request_kind_t kind;
        int            length, timeout_cycles, gap_cycles;
        logic [32:0]   word;
        logic [31:0]   head;
        bit            taken, stopped;
        int            waited;
        status_t       packet;
        bit            found;
        forever begin
            wait (agent_issued > agent_done);
            kind           = agent_kind_q.pop_front();
            length         = agent_length_q.pop_front();
            timeout_cycles = agent_timeout_q.pop_front();
            gap_cycles     = agent_gap_q.pop_front();
            stopped        = 1'b0;
            packet_words_taken = 0;
            head           = agent_word_q[0][31:0];
            @(negedge host_clk);
            for (int i = 0; i < length; i++) begin
                word = agent_word_q.pop_front();
                if (!stopped) begin
                    // cmd_tready is read 1 ns after the word is presented,
                    // because it may depend on the word itself
                    taken      = 1'b0;
                    waited     = 0;
                    cmd_tdata  = word[31:0];
                    cmd_tlast  = word[32];
                    cmd_tvalid = 1'b1;
                    cmd_drive_time = $realtime;
                    forever begin
                        #1.0;
                        if (host_abort)
                            break;
                        if (cmd_tready && host_rst_n) begin
                            @(negedge host_clk);
                            taken = !host_abort;
                            break;
                        end
                        @(negedge host_clk);
                        waited++;
                        if (waited > timeout_cycles)
                            break;
                    end
                    if (taken) begin
                        if (i < 32)
                            packet_take_edge[i] = host_edge;
                        packet_words_taken++;
                        if (gap_cycles > 0 && i < length - 1) begin
                            cmd_tvalid     = 1'b0;
                            cmd_drive_time = $realtime;
                            repeat (gap_cycles) @(negedge host_clk);
                        end
                    end else begin
                        if (!host_abort)
                            bench::fail($sformatf("command word %08h not taken in %0d host cycles",
                                           word[31:0], timeout_cycles));
                        stopped = 1'b1;
                    end
                end
            end
            cmd_tvalid     = 1'b0;
            cmd_tlast      = 1'b0;
            cmd_drive_time = $realtime;
            agent_read_data = 32'h0;
            if (kind == REQUEST_READ && !stopped) begin
                bench::wait_status(STS_READ, head[23:16], packet, found);
                if (!found)
                    bench::fail($sformatf("no read data for register %02h", head[7:0]));
                else if (packet.info != 16'(head[7:0]))
                    bench::fail($sformatf("read data for register %02h names %04h", head[7:0], packet.info));
                else
                    agent_read_data = packet.data;
            end
            agent_done++;
        end
    end

    initial begin
        int seed;
        string root;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            rnd_state = 32'h1234_5678 ^ seed;
        if ($value$plusargs("cases=%s", root))
            cases_root = root;
        model_check = $test$plusargs("model_check");
        trace_on    = $test$plusargs("trace");
        bench::model_core_reset();
        $display("bobr_ce_tb: test %s, core period %0.3f ns", test_name, core_period);

        case (test_name)
            "workload", "latency", "kinematics", "taps", "chirp", "wrap", "gap_saturation":
                bench::run_case(test_name);
            "final_noise": begin
                bench::run_case("final_noise");
                if (revision == 2)
                    bench::test_noise_level();
            end
            // Sign-off allows twelve runs, so the gap counter saturation case
            // shares the gaps run.
            "gaps": begin
                bench::run_case("gaps");
                bench::run_case("gap_saturation");
            end
            "resets_host": bench::test_resets_host();
            "resets_core": bench::test_resets_core();
            "resets_both": bench::test_resets_both();
            "ring": begin
                bench::test_packets();
                bench::test_ring_free();
                bench::test_ring();
            end
            "cadence": begin
                bench::test_cadence();
                bench::test_phase_step();
            end
            "ring_free":   bench::test_ring_free();
            "phase_step":  bench::test_phase_step();
            "noise_level": bench::test_noise_level();
            default:   bench::fail($sformatf("no test named %s", test_name));
        endcase

        $display("bobr_ce_tb: %0d output samples compared, %0d of them nonzero", outputs_compared,
                 outputs_nonzero);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s, %0d errors", test_name, errors);
        $finish;
    end

    // Word trace for debugging, with +trace
    always @(negedge host_clk) begin
        #1.0;
        if (trace_on && cmd_tvalid && cmd_tready)
            $display("TRACE %0.3f cmd %08h%s", $realtime, cmd_tdata, cmd_tlast ? " last" : "");
        if (trace_on && sts_tvalid && sts_tready)
            $display("TRACE %0.3f sts %08h%s", $realtime, sts_tdata, sts_tlast ? " last" : "");
    end

    // Watchdog on simulated time; vector runs extend it by their length
    initial begin
        forever begin
            #10000;
            if ($realtime > watchdog_ns) begin
                $display("BENCH FAIL: %s: watchdog at %0d ns", test_name, watchdog_ns);
                $finish;
            end
        end
    end

endmodule

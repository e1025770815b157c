// ============================================================================
// traj_unit.sv : tap trajectories and pending keyframes
// ============================================================================

module traj_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         turn_valid,
    input  logic [2:0]   turn,
    input  logic [39:0]  slot_time,
    input  logic         slot_active,
    input  logic [23:0]  cfg_k_mant,
    input  logic [4:0]   cfg_k_exp,
    input  logic         kf_head_valid,
    input  logic [191:0] kf_head,
    output logic         kf_pop,
    input  logic         ring_clear,
    output logic         tap_valid,
    output logic [2:0]   tap_index,
    output logic [11:0]  tap_delay,
    output logic [15:0]  tap_mu,
    output logic [17:0]  tap_phase,
    output logic [15:0]  tap_gain,
    output logic         tap_active,
    output logic [7:0]   pending_valid,
    output logic         cnt_late_inc,
    output logic         cnt_sat_delay_inc,
    output logic         cnt_sat_gain_inc,
    output logic         cnt_sat_doppler_inc
);

    localparam logic [47:0] DELAY_LIMIT          = 48'(4090) << 36;
    localparam logic [63:0] DOPPLER_MAX          = {1'b0, {63{1'b1}}};
    localparam logic [63:0] DOPPLER_MIN          = {1'b1, {63{1'b0}}};

    // ------------------------------------------------------------------------
    // Turn register
    // ------------------------------------------------------------------------

    logic        check_turn;
    logic        check_active;
    logic [2:0]  check_index;
    logic [7:0]  check_select;
    logic [39:0] check_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_turn   <= 1'b0;
            check_active <= 1'b0;
            check_index  <= '0;
            check_select <= '0;
            check_time   <= '0;
        end else begin
            check_turn   <= turn_valid;
            check_active <= turn_valid & slot_active;
            check_index  <= turn;
            check_select <= {7'b0, turn_valid} << turn;
            check_time   <= slot_time;
        end
    end

    // ------------------------------------------------------------------------
    // Pending keyframes
    // ------------------------------------------------------------------------

    logic        check_valid;
    logic [39:0] check_start;
    logic        check_anchor;
    logic        check_limited;
    logic        check_waiting;
    logic        check_late;
    logic        due;
    logic        apply_turn;
    logic        apply_active;
    logic        apply;
    logic [2:0]  apply_index;
    logic [7:0]  apply_select;
    logic        anchor_load;
    logic        anchor_phase_dup;
    logic        anchor_limited;
    logic [15:0] apply_gain;
    logic [31:0] apply_delay;
    logic [31:0] apply_doppler;
    logic [31:0] apply_chirp;
    logic [23:0] apply_slope;

    traj_pending u_pending (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .kf_head_valid (kf_head_valid),
        .kf_head       (kf_head),
        .kf_pop        (kf_pop),
        .ring_clear    (ring_clear),
        .check_select  (check_select),
        .take          (due),
        .check_valid   (check_valid),
        .check_start   (check_start),
        .check_anchor  (check_anchor),
        .check_limited (check_limited),
        .apply_select  (apply_select),
        .apply_gain    (apply_gain),
        .apply_delay   (apply_delay),
        .apply_doppler (apply_doppler),
        .apply_chirp   (apply_chirp),
        .apply_slope   (apply_slope),
        .pending_valid (pending_valid)
    );

    // A keyframe is due once the slot time has reached its start, judged on
    // the sign of the 40-bit difference so that the time can wrap.
    assign check_waiting = 1'((check_time - check_start) >> 39);
    assign check_late    = check_time != check_start;
    assign due           = check_active & check_valid & ~check_waiting & ~ring_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_turn     <= 1'b0;
            apply_active   <= 1'b0;
            apply          <= 1'b0;
            apply_index    <= '0;
            apply_select   <= '0;
            anchor_load    <= 1'b0;
            anchor_limited <= 1'b0;
            cnt_late_inc   <= 1'b0;
        end else begin
            apply_turn     <= check_turn;
            apply_active   <= check_active;
            apply          <= due;
            apply_index    <= check_index;
            apply_select   <= check_select;
            anchor_load    <= due & check_anchor;
            anchor_limited <= check_limited;
            cnt_late_inc   <= due & check_late;
        end
    end

    // A copy of anchor_load clears the phase. Synthesis keeps apart only
    // copies without a reset (flow/synth.tcl), so this one has none: it
    // takes 0 on every edge of the core reset, while due is low.
    always_ff @(posedge clk)
        anchor_phase_dup <= due & check_anchor;

    // ------------------------------------------------------------------------
    // Live state ring
    // ------------------------------------------------------------------------

    // The live state of the eight taps circulates through eight stages, and
    // tap k sits in stage 0 two cycles after its turn. The ring moves once
    // per turn of an active slot and of the slot after it, which completes
    // the updates still in flight. A tap that enters stage 1 outside an
    // active turn carries a clear update flag and passes unchanged. The
    // delay is held without its guard bit, because a held delay is never
    // negative. The guard bit exists only in the stage 4 difference.
    logic [63:0] phase   [8];
    logic [63:0] doppler [8];
    logic [31:0] chirp   [8];
    logic [47:0] delay   [8];
    logic [39:0] gain    [8];
    logic [23:0] slope   [8];

    logic [63:0] phase_next   [8];
    logic [63:0] doppler_next [8];
    logic [31:0] chirp_next   [8];
    logic [47:0] delay_next   [8];
    logic [39:0] gain_next    [8];
    logic [23:0] slope_next   [8];

    logic        draining;
    logic        ring_shift;
    logic        ring_clk;

    assign ring_shift = apply_turn & (apply_active | draining);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            draining <= 1'b0;
        else if (apply_turn && apply_index == 3'd7)
            draining <= apply_active;
    end

    clk_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_shift),
        .test_enable (test_enable),
        .gated_clk   (ring_clk)
    );

    // Keyframe switch, stage 0. Whether an anchor loads, and whether its
    // delay is limited, are registered from the check, so neither the
    // selection of the pending register nor the delay compare lies before
    // the 112 bits that an anchor load steers. anchor_load steers the
    // delay, its copy anchor_phase_dup the phase.
    logic [47:0] anchor_delay;

    assign anchor_delay = anchor_limited ? DELAY_LIMIT : {apply_delay, 16'b0};

    // Phase, gain and Doppler-to-delay product, stage 1
    logic        update_1;
    logic        update_1_dup;
    logic        clamp_1;
    logic [63:0] phase_sum;
    logic [41:0] gain_stepped;
    logic [23:0] slope_1;
    logic        slope_negative;
    logic [24:0] gain_low_sum;
    logic [12:0] gain_low_half;
    logic [13:0] gain_middle_plain;
    logic [13:0] gain_middle_carry;
    logic        gain_carry;
    logic [15:0] gain_high;
    logic [15:0] gain_high_up;
    logic [15:0] gain_high_down;
    logic        gain_under;
    logic        gain_over;
    logic [63:0] tree_sum;
    logic [63:0] tree_carry;

    // update_1_dup masks the 64 Doppler bits. The gain sum takes the slope
    // unmasked, and update_1 picks the sum or the held gain after it, so that
    // its fanout stays off the carry path.
    assign phase_sum  = phase[1] + (doppler[1] & {64{update_1_dup}});
    // The 24-bit slope moves the 40-bit gain. Only the low 24 bits take a
    // sum; the high 16 bits step by the carry out of it and the slope's
    // sign, up, down or not at all, and both steps are formed beside the low
    // sum, so that its carry only selects. This equals
    //   {2'b00, gain[1]} + 42'(signed'(slope_1)),
    // bits 41 and 40 included (make traj-equiv).
    assign slope_1        = slope[1];
    assign slope_negative = slope_1[23];

    // Carry select on the low sum: bits 23:12 are summed with a carry in of
    // 0 and of 1 beside bits 11:0, whose carry picks one. The carry-in of 1
    // rides in an extra low bit, so synthesis cannot share the two adders.
    // As one 24-bit sum it was mapped as a ripple chain of 30 gates (-1.80 ns
    // at global route).
    assign gain_low_half     = {1'b0, gain[1][11:0]} + {1'b0, slope_1[11:0]};
    assign gain_middle_plain = {1'b0, gain[1][23:12], 1'b0} + {1'b0, slope_1[23:12], 1'b0};
    assign gain_middle_carry = {1'b0, gain[1][23:12], 1'b1} + {1'b0, slope_1[23:12], 1'b1};
    assign gain_low_sum      = {gain_low_half[12] ? gain_middle_carry[13:1] : gain_middle_plain[13:1],
                                gain_low_half[11:0]};
    assign gain_carry     = gain_low_sum[24];
    assign gain_high      = gain[1][39:24];
    assign gain_high_up   = gain_high + 16'd1;
    assign gain_high_down = gain_high - 16'd1;
    assign gain_stepped[23:0]  = gain_low_sum[23:0];
    assign gain_stepped[39:24] = (slope_negative == gain_carry) ? gain_high
                               : gain_carry ? gain_high_up : gain_high_down;
    assign gain_stepped[41]    = slope_negative & ~gain_carry & (gain_high == 16'd0);
    assign gain_stepped[40]    = (~slope_negative & gain_carry & (&gain_high)) | gain_stepped[41];
    assign gain_under          = update_1 & gain_stepped[41];
    assign gain_over           = update_1 & gain_stepped[40];

    traj_product_tree u_tree (
        .factor   (doppler[1][63:24]),
        .mantissa (cfg_k_mant),
        .sum      (tree_sum),
        .carry    (tree_carry)
    );

    // Product, chirp and gain limit, stage 2
    logic        update_2;
    logic        clamp_2;
    logic        gain_under_2;
    logic        gain_over_2;
    logic [4:0]  exponent_2;
    logic [63:0] product_sum;
    logic [63:0] product_carry;
    logic [35:0] product_upper;
    logic [64:0] doppler_sum;
    logic        doppler_over;

    assign product_upper = 36'((product_sum + product_carry) >> 28);
    assign doppler_sum   = {doppler[2][63], doppler[2]} + 65'(signed'(chirp[2] & {32{update_2}}));
    assign doppler_over  = doppler_sum[64] ^ doppler_sum[63];

    // Exponent shift and Doppler limit, stage 3
    logic        update_3;
    logic        clamp_3;
    logic        doppler_over_3;
    logic        doppler_negative_3;
    logic [4:0]  exponent_3;
    logic [35:0] product_high;

    // Delay step, stage 4
    logic        clamp_4;
    logic [35:0] step;
    logic [49:0] delay_difference;
    logic        delay_under;
    logic        delay_over;

    // The difference is the sum of the delay, the inverted step and a carry
    // in of 1, formed as a carry select: bits 49:24 are summed twice, with
    // a carry in of 0 and of 1 (the 1 riding in an extra low bit, so that
    // synthesis cannot share the two sums), beside bits 23:0, whose carry
    // selects one. The limit test does not follow the difference: the
    // difference exceeds the limit exactly when the delay plus the inverted
    // step minus the limit is not negative, a three-operand sum whose sign
    // comes from a carry-save step and a carry select of its own. A
    // negative difference also counts as over the limit, as its low 49 bits
    // read above it.
    localparam logic [49:0] MINUS_LIMIT = 50'd0 - 50'(DELAY_LIMIT);

    logic [49:0] delay_wide;
    logic [49:0] step_inverted;
    logic [25:0] difference_low;
    logic [25:0] difference_high_0;
    logic [26:0] difference_high_1;
    logic [49:0] excess_sum;
    logic [49:0] excess_carry;
    logic [24:0] excess_low;
    logic [25:0] excess_high_0;
    logic [26:0] excess_high_1;
    logic        excess_negative;

    assign delay_wide        = {2'b00, delay[4]};
    assign step_inverted     = ~50'(signed'(step));
    assign difference_low    = {1'b0, delay_wide[23:0], 1'b1} + {1'b0, step_inverted[23:0], 1'b1};
    assign difference_high_0 = delay_wide[49:24] + step_inverted[49:24];
    assign difference_high_1 = {delay_wide[49:24], 1'b1} + {step_inverted[49:24], 1'b1};
    assign delay_difference  = {difference_low[25] ? difference_high_1[26:1] : difference_high_0,
                                difference_low[24:1]};

    assign excess_sum      = delay_wide ^ step_inverted ^ MINUS_LIMIT;
    assign excess_carry    = {(delay_wide[48:0] & step_inverted[48:0]) |
                              (delay_wide[48:0] & MINUS_LIMIT[48:0]) |
                              (step_inverted[48:0] & MINUS_LIMIT[48:0]), 1'b0};
    assign excess_low      = {1'b0, excess_sum[23:0]} + {1'b0, excess_carry[23:0]};
    assign excess_high_0   = excess_sum[49:24] + excess_carry[49:24];
    assign excess_high_1   = {excess_sum[49:24], 1'b1} + {excess_carry[49:24], 1'b1};
    assign excess_negative = excess_low[24] ? excess_high_1[26] : excess_high_0[25];

    assign delay_under = delay_difference[49];
    assign delay_over  = delay_under | ~excess_negative;

    // Delay limit, stage 5
    logic        delay_under_5;
    logic        delay_over_5;

    // Each sum is written raw and clamped one stage later, which keeps the
    // limit multiplexers out of the adder stages. Underflow takes priority,
    // because a negative sum also sets the overflow flag.
    always_comb begin
        for (int stage = 0; stage < 8; stage++) begin
            phase_next[stage]   = phase[stage];
            doppler_next[stage] = doppler[stage];
            chirp_next[stage]   = chirp[stage];
            delay_next[stage]   = delay[stage];
            gain_next[stage]    = gain[stage];
            slope_next[stage]   = slope[stage];
        end

        if (apply) begin
            doppler_next[0] = {apply_doppler, 32'b0};
            chirp_next[0]   = apply_chirp;
            gain_next[0]    = {apply_gain, 24'b0};
            slope_next[0]   = apply_slope;
        end
        if (anchor_phase_dup)
            phase_next[0] = '0;
        if (anchor_load)
            delay_next[0] = anchor_delay;

        phase_next[1] = phase_sum;
        gain_next[1]  = update_1 ? gain_stepped[39:0] : gain[1];

        doppler_next[2] = doppler_sum[63:0];
        if (gain_under_2)
            gain_next[2] = '0;
        else if (gain_over_2)
            gain_next[2] = '1;

        if (doppler_over_3)
            doppler_next[3] = doppler_negative_3 ? DOPPLER_MIN : DOPPLER_MAX;

        delay_next[4] = delay_difference[47:0];

        if (delay_under_5)
            delay_next[5] = '0;
        else if (delay_over_5)
            delay_next[5] = DELAY_LIMIT;
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 8; stage++) begin
                phase[stage]   <= '0;
                doppler[stage] <= '0;
                chirp[stage]   <= '0;
                delay[stage]   <= '0;
                gain[stage]    <= '0;
                slope[stage]   <= '0;
            end
        end else begin
            for (int stage = 0; stage < 8; stage++) begin
                phase[(stage+1)%8]   <= phase_next[stage];
                doppler[(stage+1)%8] <= doppler_next[stage];
                chirp[(stage+1)%8]   <= chirp_next[stage];
                delay[(stage+1)%8]   <= delay_next[stage];
                gain[(stage+1)%8]    <= gain_next[stage];
                slope[(stage+1)%8]   <= slope_next[stage];
            end
        end
    end

    // A copy of update_1 masks the Doppler bits. It runs on the core clock
    // and loads when the ring moves, which is when ring_clk ticks, so it
    // always equals update_1, and synthesis cannot merge the two.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_1_dup <= 1'b0;
        else if (ring_shift)
            update_1_dup <= apply_active;
    end

    // Each copy equals its original in every cycle out of reset.
    assert property (@(posedge clk) disable iff (!rst_n) update_1_dup == update_1);
    assert property (@(posedge clk) disable iff (!rst_n) anchor_phase_dup == anchor_load);

    // Values in flight beside the ring
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_1           <= 1'b0;
            update_2           <= 1'b0;
            update_3           <= 1'b0;
            clamp_1            <= 1'b0;
            clamp_2            <= 1'b0;
            clamp_3            <= 1'b0;
            clamp_4            <= 1'b0;
            gain_under_2       <= 1'b0;
            gain_over_2        <= 1'b0;
            doppler_over_3     <= 1'b0;
            doppler_negative_3 <= 1'b0;
            delay_under_5      <= 1'b0;
            delay_over_5       <= 1'b0;
            exponent_2         <= '0;
            exponent_3         <= '0;
            product_sum        <= '0;
            product_carry      <= '0;
            product_high       <= '0;
            step               <= '0;
        end else begin
            update_1           <= apply_active;
            update_2           <= update_1;
            update_3           <= update_2;
            clamp_1            <= anchor_load & anchor_limited;
            clamp_2            <= clamp_1;
            clamp_3            <= clamp_2;
            clamp_4            <= clamp_3;
            gain_under_2       <= gain_under;
            gain_over_2        <= gain_over;
            doppler_over_3     <= doppler_over;
            doppler_negative_3 <= doppler_sum[64];
            delay_under_5      <= delay_under;
            delay_over_5       <= delay_over;
            exponent_2         <= cfg_k_exp;
            exponent_3         <= exponent_2;
            product_sum        <= tree_sum;
            product_carry      <= tree_carry;
            product_high       <= product_upper;
            step               <= update_3 ? 36'($signed(product_high) >>> exponent_3) : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Tap parameters and counter pulses
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid           <= 1'b0;
            tap_active          <= 1'b0;
            tap_index           <= '0;
            tap_delay           <= '0;
            tap_mu              <= '0;
            tap_phase           <= '0;
            tap_gain            <= '0;
            cnt_sat_delay_inc   <= 1'b0;
            cnt_sat_gain_inc    <= 1'b0;
            cnt_sat_doppler_inc <= 1'b0;
        end else begin
            tap_valid           <= apply_turn;
            tap_active          <= apply_active;
            tap_index           <= apply_index;
            tap_delay           <= delay_next[0][47:36];
            tap_mu              <= delay_next[0][35:20];
            tap_phase           <= phase_next[0][63:46];
            tap_gain            <= gain_next[0][39:24];
            cnt_sat_delay_inc   <= ring_shift & (clamp_4 | delay_under | delay_over);
            cnt_sat_gain_inc    <= ring_shift & (gain_under | gain_over);
            cnt_sat_doppler_inc <= ring_shift & doppler_over;
        end
    end

endmodule

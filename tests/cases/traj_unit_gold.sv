// traj_unit as it was before its stage-1 gain step took the sum of the low
// 24 bits only; the reference side of make traj-equiv. Module renamed
// traj_unit_gold, otherwise unchanged.
// ============================================================================
// traj_unit.sv : tap trajectories and pending keyframes
// ============================================================================

module traj_unit_gold (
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
    logic [41:0] gain_sum;
    logic        gain_under;
    logic        gain_over;
    logic [63:0] tree_sum;
    logic [63:0] tree_carry;

    // update_1 masks the 24 slope bits, its copy update_1_dup the 64
    // Doppler bits.
    assign phase_sum  = phase[1] + (doppler[1] & {64{update_1_dup}});
    assign gain_sum   = {2'b00, gain[1]} + 42'(signed'(slope[1] & {24{update_1}}));
    assign gain_under = gain_sum[41];
    assign gain_over  = gain_sum[40];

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

    assign delay_difference = {2'b00, delay[4]} - 50'(signed'(step));
    assign delay_under      = delay_difference[49];
    assign delay_over       = delay_difference[48:0] > 49'(DELAY_LIMIT);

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
        gain_next[1]  = gain_sum[39:0];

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

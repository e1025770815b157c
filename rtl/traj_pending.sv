// ============================================================================
// traj_pending.sv : pending keyframe register per tap
// ============================================================================

module traj_pending (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         kf_head_valid,
    // Reserved keyframe bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [191:0] kf_head,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         kf_pop,
    input  logic         ring_clear,
    input  logic [7:0]   check_select,
    input  logic         take,
    output logic         check_valid,
    output logic [39:0]  check_start,
    output logic         check_anchor,
    output logic         check_limited,
    input  logic [7:0]   apply_select,
    output logic [15:0]  apply_gain,
    output logic [31:0]  apply_delay,
    output logic [31:0]  apply_doppler,
    output logic [31:0]  apply_chirp,
    output logic [23:0]  apply_slope,
    output logic [7:0]   pending_valid
);

    localparam logic [31:0] KEYFRAME_DELAY_LIMIT = 32'(4090) << 20;

    // ------------------------------------------------------------------------
    // Head fields
    // ------------------------------------------------------------------------

    logic [2:0]   head_tap;
    logic [39:0]  head_start;
    logic [136:0] head_segment;

    assign head_tap     = kf_head[42:40];
    assign head_start   = kf_head[39:0];
    assign head_segment = {kf_head[43],        // anchor
                           kf_head[63:48],     // gain
                           kf_head[95:64],     // delay
                           kf_head[127:96],    // doppler
                           kf_head[159:128],   // chirp
                           kf_head[183:160]};  // slope

    // ------------------------------------------------------------------------
    // Load from the ring head
    // ------------------------------------------------------------------------

    // kf_pop is registered, so the head stays in place for one more cycle.
    // Its tap's pending register is already full then, which keeps the head
    // from loading twice.
    logic [7:0] load;

    always_comb begin
        for (int tap = 0; tap < 8; tap++)
            load[tap] = kf_head_valid & ~ring_clear & ~pending_valid[tap] & (head_tap == 3'(tap));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            kf_pop <= 1'b0;
        else
            kf_pop <= |load;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_valid <= '0;
        else if (ring_clear)
            pending_valid <= '0;
        else
            pending_valid <= (pending_valid & ~({8{take}} & check_select)) | load;
    end

    // ------------------------------------------------------------------------
    // Pending registers
    // ------------------------------------------------------------------------

    // Each entry also holds whether its delay is past the keyframe limit,
    // judged as it loads, so the anchor's limit is known at the check.
    logic         head_limited;
    logic [39:0]  start   [8];
    logic [136:0] segment [8];
    logic [7:0]   limited;

    assign head_limited = kf_head[95:64] > KEYFRAME_DELAY_LIMIT;

    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
        logic         entry_clk;
        logic [39:0]  entry_start;
        logic [136:0] entry_segment;
        logic         entry_limited;

        clk_gate u_gate (
            .clk         (clk),
            .enable      (load[tap]),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_start   <= '0;
                entry_segment <= '0;
                entry_limited <= 1'b0;
            end else begin
                entry_start   <= head_start;
                entry_segment <= head_segment;
                entry_limited <= head_limited;
            end
        end

        assign start[tap]   = entry_start;
        assign segment[tap] = entry_segment;
        assign limited[tap] = entry_limited;
    end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    // The anchor flag and the delay limit are taken at the check, a cycle
    // before the keyframe applies. A pending register cannot load between
    // its check and its apply: it is full at the check that takes it.
    logic [7:0]   anchor;
    logic [135:0] applied;

    always_comb begin
        check_start = '0;
        applied     = '0;
        for (int tap = 0; tap < 8; tap++) begin
            anchor[tap] = segment[tap][136];
            check_start = check_start | ({40{check_select[tap]}} & start[tap]);
            applied     = applied | ({136{apply_select[tap]}} & segment[tap][135:0]);
        end
    end

    assign check_valid   = |(check_select & pending_valid);
    assign check_anchor  = |(check_select & anchor);
    assign check_limited = |(check_select & limited);

    assign {apply_gain, apply_delay, apply_doppler, apply_chirp, apply_slope} = applied;

endmodule

// ============================================================================
// cordic_rot.sv : 16-iteration rotator with quadrant pre-rotation
// ============================================================================

module cordic_rot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // interpolated sample and tap parameters
    input  logic        in_valid,
    input  logic [2:0]  in_index,
    input  logic        in_active,
    input  logic [17:0] in_phase,
    input  logic [15:0] in_gain,
    input  logic [17:0] in_i,
    input  logic [17:0] in_q,

    // rotated sample to the gain multiplier
    output logic        out_valid,
    output logic [2:0]  out_index,
    output logic        out_active,
    output logic [15:0] out_gain,
    output logic [19:0] out_x,
    output logic [19:0] out_y
);

    localparam int STAGES = 8;

    localparam int ANGLE [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                  163, 81, 41, 20, 10, 5, 3, 1};

    // One adder serves both directions. The operand is inverted and the
    // carry enters through an extra low bit, so no adder output is muxed.
    function automatic logic signed [19:0] rotate_step(input logic signed [19:0] value,
                                                       input logic signed [19:0] operand,
                                                       input logic               subtract);
        logic [20:0] sum;

        sum = {value, 1'b1} + {operand ^ {20{subtract}}, subtract};
        return 20'(sum >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    logic [STAGES-1:0] active_stage;
    logic              gate_enable;
    logic              gated_clk;

    assign gate_enable = in_active | (|active_stage[STAGES-2:0]);

    clk_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Tap tags
    // ------------------------------------------------------------------------

    logic [STAGES-1:0] valid_stage;
    logic [2:0]        index_stage [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage  <= '0;
            active_stage <= '0;
            for (int s = 0; s < STAGES; s++)
                index_stage[s] <= '0;
        end else begin
            valid_stage  <= {valid_stage[STAGES-2:0], in_valid};
            active_stage <= {active_stage[STAGES-2:0], in_active};
            index_stage[0] <= in_index;
            for (int s = 1; s < STAGES; s++)
                index_stage[s] <= index_stage[s-1];
        end
    end

    assign out_valid  = valid_stage[STAGES-1];
    assign out_index  = index_stage[STAGES-1];
    assign out_active = active_stage[STAGES-1];

    logic [15:0] gain_stage [STAGES];

    always_ff @(posedge gated_clk) begin
        gain_stage[0] <= in_gain;
        for (int s = 1; s < STAGES; s++)
            gain_stage[s] <= gain_stage[s-1];
    end

    assign out_gain = gain_stage[STAGES-1];

    // ------------------------------------------------------------------------
    // Rotation directions
    // ------------------------------------------------------------------------

    // The directions of a stage depend on the residual angle alone, so the
    // angle pipeline decides them one stage ahead and registers them with
    // the angle. Each x and y stage then starts its two adds from a register
    // and not from a 16-bit compare. Every direction is held three times,
    // for the x adders, the y adders and the angle (the last stage needs no
    // angle), and synthesis keeps the copies apart (*_dup*). The copies are
    // plain vectors of each stage: Yosys reads a register array as a memory,
    // whose flops it would merge again.
    function automatic logic [1:0] directions(input logic signed [15:0] z,
                                              input int                 angle_even);
        logic signed [15:0] angle;
        logic               turn_even;
        logic               turn_odd;

        angle     = 16'(angle_even);
        turn_even = ~z[15];
        turn_odd  = turn_even ? (z >= angle) : (z >= -angle);
        return {turn_even, turn_odd};
    endfunction

    // directions of stages 1 to STAGES-1, decided in the stage before and
    // registered at its end (bit 1: even iteration, bit 0: odd iteration)
    logic [1:0] turn_next [1:STAGES-1];

    // ------------------------------------------------------------------------
    // Pre-rotation and iterations 0 and 1
    // ------------------------------------------------------------------------

    logic signed [19:0] x_stage [STAGES];
    logic signed [19:0] y_stage [STAGES];
    logic signed [15:0] z_stage [STAGES-2];

    // The quadrant step and iteration 0 together rotate by a multiple of
    // 90 degrees plus 45 degrees, chosen by phase bits 17:16 alone, so both
    // reduce to one signed sum of the I and Q inputs per output.
    logic [1:0]         octant;
    logic               negate_x_i;
    logic               negate_x_q;
    logic               negate_y_i;
    logic               negate_y_q;
    logic signed [19:0] f_i;
    logic signed [19:0] f_q;
    logic signed [19:0] x_first;
    logic signed [19:0] y_first;
    logic signed [15:0] z_first;
    logic               turn_first;
    logic signed [19:0] x_second;
    logic signed [19:0] y_second;
    logic signed [15:0] z_second;

    assign octant     = in_phase[17:16];
    assign negate_x_i = octant[1] ^ octant[0];
    assign negate_x_q = ~octant[1];
    assign negate_y_i = octant[1];
    assign negate_y_q = octant[1] ^ octant[0];
    assign f_i        = 20'($signed(in_i));
    assign f_q        = 20'($signed(in_q));

    assign x_first = (f_i ^ {20{negate_x_i}}) + (f_q ^ {20{negate_x_q}})
                   + 20'(negate_x_i) + 20'(negate_x_q);
    assign y_first = (f_i ^ {20{negate_y_i}}) + (f_q ^ {20{negate_y_q}})
                   + 20'(negate_y_i) + 20'(negate_y_q);
    assign z_first = $signed({~in_phase[15], in_phase[14:0]});

    assign turn_first  = ~z_first[15];
    assign x_second    = rotate_step(x_first, y_first >>> 1, turn_first);
    assign y_second    = rotate_step(y_first, x_first >>> 1, ~turn_first);
    assign z_second    = turn_first ? z_first - 16'(ANGLE[1]) : z_first + 16'(ANGLE[1]);
    assign turn_next[1] = directions(z_second, ANGLE[2]);

    always_ff @(posedge gated_clk) begin
        x_stage[0] <= x_second;
        y_stage[0] <= y_second;
        z_stage[0] <= z_second;
    end

    // ------------------------------------------------------------------------
    // Iterations 2 to 15
    // ------------------------------------------------------------------------

    for (genvar k = 1; k < STAGES; k++) begin : g_stage
        localparam int EVEN  = 2 * k;
        localparam int ODD   = 2 * k + 1;
        localparam int WIDTH = 16 - 2 * k;

        logic [1:0]         turn_x_dup;
        logic [1:0]         turn_y_dup;
        logic signed [19:0] x_mid;
        logic signed [19:0] y_mid;
        logic signed [19:0] x_end;
        logic signed [19:0] y_end;

        always_ff @(posedge gated_clk) begin
            turn_x_dup <= turn_next[k];
            turn_y_dup <= turn_next[k];
        end

        assign x_mid = rotate_step(x_stage[k-1], y_stage[k-1] >>> EVEN, turn_x_dup[1]);
        assign y_mid = rotate_step(y_stage[k-1], x_stage[k-1] >>> EVEN, ~turn_y_dup[1]);
        assign x_end = rotate_step(x_mid, y_mid >>> ODD, turn_x_dup[0]);
        assign y_end = rotate_step(y_mid, x_mid >>> ODD, ~turn_y_dup[0]);

        always_ff @(posedge gated_clk) begin
            x_stage[k] <= x_end;
            y_stage[k] <= y_end;
        end

        // The residual angle shrinks by two bits a stage, so only its low
        // WIDTH bits are kept and the rest follow its sign. The last stage
        // needs no angle, so the stage before it keeps only the directions.
        if (k < STAGES - 1) begin : g_angle
            logic [1:0]              turn_z_dup;
            logic signed [15:0]      z_mid;
            logic signed [WIDTH-1:0] z_end;
            logic signed [15:0]      z_next;

            always_ff @(posedge gated_clk)
                turn_z_dup <= turn_next[k];

            assign z_mid  = turn_z_dup[1] ? z_stage[k-1] - 16'(ANGLE[EVEN])
                                          : z_stage[k-1] + 16'(ANGLE[EVEN]);
            assign z_end  = WIDTH'(turn_z_dup[0] ? z_mid - 16'(ANGLE[ODD])
                                                 : z_mid + 16'(ANGLE[ODD]));
            assign z_next = 16'(z_end);

            assign turn_next[k+1] = directions(z_next, ANGLE[EVEN+2]);

            if (k < STAGES - 2) begin : g_keep
                always_ff @(posedge gated_clk)
                    z_stage[k] <= z_next;
            end
        end
    end

    assign out_x = x_stage[STAGES-1];
    assign out_y = y_stage[STAGES-1];

endmodule

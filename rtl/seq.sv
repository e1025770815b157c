// ============================================================================
// seq.sv : slot sequencer and sample time
// ============================================================================

module seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] smp_in_i,
    input  logic [15:0] smp_in_q,
    input  logic        smp_in_valid,
    input  logic        cfg_enable,
    input  logic [39:0] cfg_start,
    input  logic        time_load,
    input  logic [39:0] time_load_value,
    output logic        slot_open,
    output logic [31:0] slot_sample,
    output logic        turn_valid,
    output logic [2:0]  turn,
    output logic [39:0] slot_time,
    output logic        slot_active,
    output logic [39:0] last_time,
    output logic        running,
    output logic        cnt_gap_inc,
    output logic        cnt_realign_inc
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The synchronized reset releases two edges after core_rst_n rises.
    // Holding the strobe off for one more edge ignores the input on the
    // first three edges, so a strobe never meets a flop in mid-release.
    logic        armed;
    logic        strobe;
    logic [31:0] sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed  <= 1'b0;
            strobe <= 1'b0;
            sample <= '0;
        end else begin
            armed  <= 1'b1;
            strobe <= smp_in_valid & armed;
            sample <= {smp_in_i, smp_in_q};
        end
    end

    // ------------------------------------------------------------------------
    // Cadence
    // ------------------------------------------------------------------------

    // beat is 7 in the cycle in which a registered strobe is on the cadence.
    // An off-cadence strobe restarts it at 0, so the strobe eight cycles
    // later is the next one expected: a source that steps its phase once is
    // taken again on its next strobe.
    logic [2:0] beat;
    logic       due;
    logic       open;
    logic       gap;
    logic       realign;
    logic       last_turn;

    assign due       = running & (beat == 3'd7);
    assign open      = due | (~running & strobe);
    assign gap       = due & ~strobe;
    assign realign   = running & strobe & ~due;
    assign last_turn = turn_valid & (turn == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            beat    <= '0;
        end else begin
            running <= running | strobe;
            if (!running)
                beat <= '0;
            else if (realign)
                beat <= 3'd0;
            else
                beat <= beat + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Turns
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open  <= 1'b0;
            turn_valid <= 1'b0;
            turn       <= '0;
        end else begin
            slot_open  <= open;
            turn_valid <= open | (turn_valid & ~last_turn);
            turn       <= turn + {2'b0, turn_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Sample time and engine activity
    // ------------------------------------------------------------------------

    // next_time is the time of the next slot to open, so a load is simply
    // written there. A load in the cycle that opens a slot goes to that slot.
    //
    // The increment is split into four 10-bit groups. The carry into each
    // group, that all bits of next_time below it are ones, is held in a
    // register of its own (next_ones) and is loaded from a compare with the
    // value one below. Both the held time and the load value are
    // incremented from their registers, and the load and the slot opening
    // only select among the results, so neither drives an adder.
    localparam int          GROUPS    = 4;
    localparam int          WIDTH     = 10;
    localparam logic [39:0] TIME_LAST = 40'hFF_FFFF_FFFE;

    logic [39:0]       next_time;
    logic [GROUPS-1:1] next_ones;
    logic [39:0]       base_time;
    logic              engine_waiting;
    logic [39:0]       next_plus_one;
    logic [39:0]       load_plus_one;
    logic [GROUPS-1:1] next_plus_one_ones;
    logic [GROUPS-1:1] load_plus_one_ones;
    logic [GROUPS-1:1] load_ones;

    assign base_time      = time_load ? time_load_value : next_time;
    assign engine_waiting = 1'((base_time - cfg_start) >> 39);

    // Group increments and boundary flags
    assign next_plus_one[WIDTH-1:0] = next_time[WIDTH-1:0] + 1'b1;
    assign load_plus_one[WIDTH-1:0] = time_load_value[WIDTH-1:0] + 1'b1;

    for (genvar g = 1; g < GROUPS; g++) begin : g_group
        localparam int LOW  = g * WIDTH;
        localparam int HIGH = LOW + WIDTH - 1;

        assign load_ones[g]          = &time_load_value[LOW-1:0];
        assign next_plus_one_ones[g] = (next_time[LOW-1:0] == TIME_LAST[LOW-1:0]);
        assign load_plus_one_ones[g] = (time_load_value[LOW-1:0] == TIME_LAST[LOW-1:0]);

        assign next_plus_one[HIGH:LOW] = next_time[HIGH:LOW] + {{(WIDTH-1){1'b0}}, next_ones[g]};
        assign load_plus_one[HIGH:LOW] = time_load_value[HIGH:LOW] + {{(WIDTH-1){1'b0}}, load_ones[g]};

        // Each flag agrees with next_time in every step, and the
        // equivalence proof assumes so once it has proven it.
        always_comb
            assert (next_ones[g] == (&next_time[LOW-1:0]));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_time   <= '0;
            next_ones   <= '0;
            slot_time   <= '0;
            slot_active <= 1'b0;
            slot_sample <= '0;
        end else begin
            if (open) begin
                next_time   <= time_load ? load_plus_one : next_plus_one;
                next_ones   <= time_load ? load_plus_one_ones : next_plus_one_ones;
                slot_time   <= base_time;
                slot_active <= cfg_enable & ~engine_waiting;
                slot_sample <= strobe ? sample : '0;
            end else begin
                next_time   <= base_time;
                next_ones   <= time_load ? load_ones : next_ones;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_time <= '0;
        else if (last_turn)
            last_time <= slot_time;
    end

    // ------------------------------------------------------------------------
    // Counter pulses
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_gap_inc     <= 1'b0;
            cnt_realign_inc <= 1'b0;
        end else begin
            cnt_gap_inc     <= gap;
            cnt_realign_inc <= realign;
        end
    end

endmodule

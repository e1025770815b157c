// ============================================================================
// hist_buf.sv : sample history banks, window read and steering
// ============================================================================

module hist_buf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // slot sample
    input  logic        slot_open,
    input  logic [31:0] slot_sample,

    // tap parameters
    input  logic        tap_valid,
    input  logic [2:0]  tap_index,
    input  logic [11:0] tap_delay,
    input  logic [15:0] tap_mu,
    input  logic [17:0] tap_phase,
    input  logic [15:0] tap_gain,
    input  logic        tap_active,

    // window to the interpolator
    output logic        out_valid,
    output logic [2:0]  out_index,
    output logic        out_active,
    output logic [15:0] out_mu,
    output logic [17:0] out_phase,
    output logic [15:0] out_gain,
    output logic [63:0] out_window_i,
    output logic [63:0] out_window_q
);

    localparam logic [12:0] FILL_FULL = 13'd4096;

    // ------------------------------------------------------------------------
    // Slot count, fill and write path
    // ------------------------------------------------------------------------

    logic [1:0]  open_delay;
    logic [11:0] slot_count;
    logic [11:0] slot_count_before;
    logic [12:0] fill;
    logic        write_pending;
    logic [11:0] write_slot;
    logic [31:0] write_data;

    // The read side takes the new slot count two cycles after the slot opens,
    // in the cycle before tap 0, because taps 5 to 7 of a slot are presented
    // after the next slot has opened. slot_count_before, one row (eight
    // slots) behind, is loaded with it, so the row before the newest comes
    // from a subtraction of its own and not after the newest row's.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_delay        <= '0;
            slot_count        <= '1;
            slot_count_before <= 12'hFF7;
            fill              <= '0;
            write_pending     <= 1'b0;
            write_slot        <= '0;
        end else begin
            open_delay        <= {open_delay[0], slot_open};
            write_pending     <= slot_open;
            if (slot_open)
                write_slot <= slot_count + 12'd1;
            if (open_delay[1]) begin
                slot_count        <= write_slot;
                slot_count_before <= write_slot - 12'd8;
                if (fill != FILL_FULL)
                    fill <= fill + 13'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_open)
            write_data <= slot_sample;
    end

    // ------------------------------------------------------------------------
    // Window addressing
    // ------------------------------------------------------------------------

    logic [11:0]        newest;
    logic signed [13:0] written;
    logic [8:0]         row;
    logic [8:0]         row_before;
    logic [3:0]         keep;
    logic [1:0]         even_select;
    logic [1:0]         odd_select;
    logic [3:0]         keep_steered;
    logic [7:0]         bank_enable;
    logic [8:0]         bank_address [8];
    logic               active_next;

    assign active_next = tap_valid & tap_active;
    assign newest      = slot_count - tap_delay;
    assign written     = $signed({1'b0, fill}) - $signed({2'b0, tap_delay});
    assign row         = newest[11:3];
    assign row_before  = 9'((slot_count_before - tap_delay) >> 3);

    // samples older than the first slot read as zero
    always_comb begin
        for (int j = 0; j < 4; j++)
            keep[j] = written > 14'(j);
    end

    // word order per half: newer word, older word
    assign even_select  = newest[2:1];
    assign odd_select   = newest[2:1] - {1'b0, ~newest[0]};
    assign keep_steered = newest[0] ? {keep[1], keep[0], keep[3], keep[2]}
                                    : {keep[0], keep[1], keep[2], keep[3]};

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_enable[b]  = (newest[2:0] - 3'(b)) < 3'd4;
            bank_address[b] = (3'(b) <= newest[2:0]) ? row : row_before;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    logic [4:0] active_stage;
    logic       gate_enable;
    logic       gated_clk;

    assign gate_enable = active_next | (|active_stage[3:0]);

    clk_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Tap tags
    // ------------------------------------------------------------------------

    logic [4:0] valid_stage;
    logic [2:0] index_stage [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage  <= '0;
            active_stage <= '0;
            for (int s = 0; s < 5; s++)
                index_stage[s] <= '0;
        end else begin
            valid_stage  <= {valid_stage[3:0], tap_valid};
            active_stage <= {active_stage[3:0], active_next};
            index_stage[0] <= tap_index;
            for (int s = 1; s < 5; s++)
                index_stage[s] <= index_stage[s-1];
        end
    end

    assign out_valid  = valid_stage[4];
    assign out_index  = index_stage[4];
    assign out_active = active_stage[4];

    // ------------------------------------------------------------------------
    // Read address register
    // ------------------------------------------------------------------------

    logic [7:0] read_enable;
    logic [8:0] read_address [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_enable <= '0;
        else
            read_enable <= bank_enable & {8{active_next}};
    end

    always_ff @(posedge gated_clk) begin
        for (int b = 0; b < 8; b++)
            read_address[b] <= bank_address[b];
    end

    // ------------------------------------------------------------------------
    // History banks
    // ------------------------------------------------------------------------

    logic [31:0] read_data [8];
    logic [7:0]  write_enable;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [8:0] bank_read_address;

        assign write_enable[b]   = write_pending & (write_slot[2:0] == 3'(b));
        assign bank_read_address = read_address[b];

        sram_2p_512x32 u_sram (
            .write_clk  (clk),
            .write_en   (write_enable[b]),
            .write_addr (write_slot[11:3]),
            .write_data (write_data),
            .read_clk   (clk),
            .read_en    (read_enable[b]),
            .read_addr  (bank_read_address),
            .read_data  (read_data[b])
        );

        // The macros do not arbitrate a read and a write of one word.
        assert property (@(posedge clk)
            !(write_enable[b] && read_enable[b] && bank_read_address == write_slot[11:3]));
    end

    // ------------------------------------------------------------------------
    // Capture, steering and transport
    // ------------------------------------------------------------------------

    logic [49:0] parameter_stage [5];
    logic [8:0]  steer_stage [3];
    logic        parity_stage;
    logic [31:0] capture [8];
    logic [31:0] even_newer;
    logic [31:0] even_older;
    logic [31:0] odd_newer;
    logic [31:0] odd_older;
    logic [31:0] window [4];
    logic [1:0]  even_row;
    logic [1:0]  odd_row;
    logic [3:0]  steer_keep;

    assign even_row   = steer_stage[2][8:7];
    assign odd_row    = steer_stage[2][6:5];
    assign steer_keep = steer_stage[2][4:1];

    always_ff @(posedge gated_clk) begin
        parameter_stage[0] <= {tap_mu, tap_phase, tap_gain};
        for (int s = 1; s < 5; s++)
            parameter_stage[s] <= parameter_stage[s-1];

        steer_stage[0] <= {even_select, odd_select, keep_steered, newest[0]};
        for (int s = 1; s < 3; s++)
            steer_stage[s] <= steer_stage[s-1];

        // read data straight into the capture register
        for (int b = 0; b < 8; b++)
            capture[b] <= read_data[b];

        // each half picks its two words beside its banks
        even_newer   <= capture[{even_row, 1'b0}] & {32{steer_keep[3]}};
        even_older   <= capture[{even_row - 2'd1, 1'b0}] & {32{steer_keep[1]}};
        odd_newer    <= capture[{odd_row, 1'b1}] & {32{steer_keep[2]}};
        odd_older    <= capture[{odd_row - 2'd1, 1'b1}] & {32{steer_keep[0]}};
        parity_stage <= steer_stage[2][0];

        // put the window in age order at the interpolator
        window[0] <= parity_stage ? odd_newer : even_newer;
        window[1] <= parity_stage ? even_newer : odd_newer;
        window[2] <= parity_stage ? odd_older : even_older;
        window[3] <= parity_stage ? even_older : odd_older;
    end

    assign out_mu    = parameter_stage[4][49:34];
    assign out_phase = parameter_stage[4][33:16];
    assign out_gain  = parameter_stage[4][15:0];

    assign out_window_i = {window[3][31:16], window[2][31:16], window[1][31:16], window[0][31:16]};
    assign out_window_q = {window[3][15:0], window[2][15:0], window[1][15:0], window[0][15:0]};

endmodule

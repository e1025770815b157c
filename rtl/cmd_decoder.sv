// ============================================================================
// cmd_decoder.sv : command packet decoder and keyframe assembly
// ============================================================================

module cmd_decoder (
    input  logic         host_clk,
    input  logic         host_rst_n,
    input  logic         test_enable,

    // command stream
    input  logic [31:0]  cmd_tdata,
    input  logic         cmd_tvalid,
    input  logic         cmd_tlast,
    output logic         cmd_tready,

    // keyframe ring
    input  logic         ring_ready,
    input  logic         ring_full,
    output logic         kf_write,
    output logic [191:0] kf_data,

    // register access
    output logic         reg_start,
    output logic         reg_write,
    output logic [7:0]   reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic         reg_busy,
    input  logic         reg_done,
    input  logic         reg_error,
    input  logic [31:0]  reg_rdata,

    // status reports
    output logic         report_valid,
    output logic [1:0]   report_type,
    output logic [7:0]   report_tag,
    output logic [7:0]   report_info,
    output logic [31:0]  report_data,
    input  logic         report_room,
    input  logic         report_full,

    // host counters
    output logic         cnt_kf_drop_inc,
    output logic         cnt_pkt_err_inc,
    output logic         cnt_cut_inc
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] OPCODE_NOOP     = 4'd0;
    localparam logic [3:0] OPCODE_WRITE    = 4'd1;
    localparam logic [3:0] OPCODE_READ     = 4'd2;
    localparam logic [3:0] OPCODE_KEYFRAME = 4'd3;

    localparam logic [1:0] REPORT_READ  = 2'd1;
    localparam logic [1:0] REPORT_ERROR = 2'd2;
    localparam logic [1:0] REPORT_DROP  = 2'd3;

    localparam logic [7:0] ERROR_OPCODE  = 8'd1;
    localparam logic [7:0] ERROR_SHORT   = 8'd2;
    localparam logic [7:0] ERROR_LONG    = 8'd3;
    localparam logic [7:0] ERROR_ADDRESS = 8'd4;
    localparam logic [7:0] ERROR_CUT     = 8'd5;

    localparam logic [2:0] LAST_WORD = 3'd5;

    typedef enum logic [3:0] {
        FLUSH,
        IDLE,
        WRITE_DATA,
        KEYFRAME,
        READ_ADDR,
        WAIT_REG,
        READ_ZERO,
        DISCARD,
        DISCARD_CUT
    } state_t;

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    state_t      state_q;
    state_t      state_next;
    logic [2:0]  word_count_q;
    logic        flush_first_q;
    logic        ready_q;
    logic        ready_next;
    logic        store_q;
    logic        store;
    logic [31:0] header_q;
    logic [31:0] header_word;
    logic [3:0]  opcode;
    logic        accept;
    logic        cut_q;
    logic        header_load;
    logic        header_clk;

    assign accept = cmd_tvalid & ready_q;
    assign opcode = cmd_tdata[31:28];

    // The header being decoded is on the bus in IDLE and held afterwards
    assign header_word = (state_q == IDLE) ? cmd_tdata : header_q;

    always_comb begin
        state_next   = state_q;
        store        = 1'b0;
        report_valid = 1'b0;
        reg_start    = 1'b0;

        case (state_q)
            FLUSH: begin
                if (accept && cmd_tlast) begin
                    state_next = IDLE;
                    if (!(flush_first_q && opcode == OPCODE_NOOP)) begin
                        report_valid = 1'b1;
                    end
                end
            end

            IDLE: begin
                if (accept && cut_q) begin
                    if (cmd_tlast) begin
                        report_valid = 1'b1;
                    end else begin
                        state_next = DISCARD_CUT;
                    end
                end else if (accept) begin
                    case (opcode)
                        OPCODE_NOOP: begin
                            if (!cmd_tlast) begin
                                report_valid = 1'b1;
                                state_next   = DISCARD;
                            end
                        end
                        OPCODE_WRITE: begin
                            if (cmd_tlast) begin
                                report_valid = 1'b1;
                            end else begin
                                state_next = WRITE_DATA;
                            end
                        end
                        OPCODE_READ: begin
                            if (cmd_tlast) begin
                                state_next = READ_ADDR;
                            end else begin
                                report_valid = 1'b1;
                                state_next   = DISCARD;
                            end
                        end
                        OPCODE_KEYFRAME: begin
                            if (cmd_tlast) begin
                                report_valid = 1'b1;
                            end else begin
                                state_next = KEYFRAME;
                            end
                        end
                        default: begin
                            report_valid = 1'b1;
                            if (!cmd_tlast) begin
                                state_next = DISCARD;
                            end
                        end
                    endcase
                end
            end

            WRITE_DATA: begin
                if (cut_q) begin
                    if (accept && cmd_tlast) begin
                        report_valid = 1'b1;
                        state_next   = IDLE;
                    end else begin
                        state_next = DISCARD_CUT;
                    end
                end else if (accept) begin
                    if (cmd_tlast) begin
                        reg_start  = 1'b1;
                        state_next = WAIT_REG;
                    end else begin
                        report_valid = 1'b1;
                        state_next   = DISCARD;
                    end
                end
            end

            KEYFRAME: begin
                if (cut_q) begin
                    if (accept && cmd_tlast) begin
                        report_valid = 1'b1;
                        state_next   = IDLE;
                    end else begin
                        state_next = DISCARD_CUT;
                    end
                end else if (accept) begin
                    if (word_count_q != LAST_WORD) begin
                        if (cmd_tlast) begin
                            report_valid = 1'b1;
                            state_next   = IDLE;
                        end
                    end else if (!cmd_tlast) begin
                        report_valid = 1'b1;
                        state_next   = DISCARD;
                    end else if (ring_full) begin
                        report_valid = 1'b1;
                        state_next   = IDLE;
                    end else begin
                        store      = 1'b1;
                        state_next = IDLE;
                    end
                end
            end

            // The read starts from the registered header, so that the
            // address decode and read multiplexer never follow the input
            // port in one cycle.
            READ_ADDR: begin
                reg_start  = 1'b1;
                state_next = WAIT_REG;
            end

            WAIT_REG: begin
                if (reg_done) begin
                    state_next = IDLE;
                    if (reg_error) begin
                        report_valid = 1'b1;
                        if (header_q[31:28] == OPCODE_READ) begin
                            state_next = READ_ZERO;
                        end
                    end else if (header_q[31:28] == OPCODE_READ) begin
                        report_valid = 1'b1;
                    end
                end
            end

            // A read of an unknown address also returns 0 as read data
            READ_ZERO: begin
                if (!report_full) begin
                    report_valid = 1'b1;
                    state_next   = IDLE;
                end
            end

            DISCARD: begin
                if (accept && cmd_tlast) begin
                    state_next = IDLE;
                end
            end

            DISCARD_CUT: begin
                if (accept && cmd_tlast) begin
                    report_valid = 1'b1;
                    state_next   = IDLE;
                end
            end

            default: begin
                state_next = DISCARD;
            end
        endcase
    end

    // Report content follows the state, the cut and the opcode, and
    // report_valid says when it is taken, so that cmd_tlast reaches the
    // status queue's data only through the last keyframe word's choice.
    always_comb begin
        report_type = REPORT_ERROR;
        report_tag  = header_word[23:16];
        report_info = ERROR_CUT;
        report_data = header_word;

        case (state_q)
            FLUSH: begin
                report_tag  = 8'd0;
                report_data = 32'd0;
            end

            IDLE,
            WRITE_DATA: begin
                if (cut_q) begin
                    report_data = 32'd0;
                end else if (state_q == WRITE_DATA) begin
                    report_info = ERROR_LONG;
                end else begin
                    case (opcode)
                        OPCODE_NOOP,
                        OPCODE_READ:     report_info = ERROR_LONG;
                        OPCODE_WRITE,
                        OPCODE_KEYFRAME: report_info = ERROR_SHORT;
                        default:         report_info = ERROR_OPCODE;
                    endcase
                end
            end

            KEYFRAME: begin
                if (cut_q) begin
                    report_data = 32'd0;
                end else if (word_count_q != LAST_WORD) begin
                    report_info = ERROR_SHORT;
                end else if (cmd_tlast) begin
                    report_type = REPORT_DROP;
                    report_info = {5'd0, kf_data[42:40]};
                    report_data = kf_data[31:0];
                end else begin
                    report_info = ERROR_LONG;
                end
            end

            WAIT_REG: begin
                if (reg_error) begin
                    report_info = ERROR_ADDRESS;
                end else begin
                    report_type = REPORT_READ;
                    report_info = header_q[7:0];
                    report_data = reg_rdata;
                end
            end

            READ_ZERO: begin
                report_type = REPORT_READ;
                report_info = header_q[7:0];
                report_data = 32'd0;
            end

            DISCARD_CUT: begin
                report_data = 32'd0;
            end

            default: begin
            end
        endcase
    end

    // Ready is registered, so it is decided on the state after this edge.
    // The cut follows one edge behind the ring, so a word taken on the edge
    // where ready falls still belongs to the packet before the reset.
    assign ready_next = ring_ready & report_room & ~reg_busy & (state_next != READ_ADDR)
                      & (state_next != WAIT_REG) & (state_next != READ_ZERO);

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            state_q       <= FLUSH;
            word_count_q  <= 3'd0;
            flush_first_q <= 1'b1;
            ready_q       <= 1'b0;
            cut_q         <= 1'b1;
        end else begin
            state_q <= state_next;
            ready_q <= ready_next;
            cut_q   <= ~ring_ready;
            if (accept) begin
                flush_first_q <= 1'b0;
            end
            if (state_q != KEYFRAME) begin
                word_count_q <= 3'd0;
            end else if (accept) begin
                word_count_q <= word_count_q + 3'd1;
            end
        end
    end

    assign cmd_tready = ready_q;

    // ------------------------------------------------------------------------
    // Header register
    // ------------------------------------------------------------------------

    assign header_load = accept & (state_q == IDLE);

    clk_gate u_header_gate (
        .clk         (host_clk),
        .enable      (header_load),
        .test_enable (test_enable),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_q <= cmd_tdata;
    end

    // ------------------------------------------------------------------------
    // Keyframe assembly
    // ------------------------------------------------------------------------

    for (genvar word = 0; word < 6; word++) begin : g_word
        logic        word_load;
        logic        word_clk;
        logic [31:0] word_data;

        assign word_load = accept & (state_q == KEYFRAME) & (word_count_q == word);

        clk_gate u_gate (
            .clk         (host_clk),
            .enable      (word_load),
            .test_enable (test_enable),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_data <= cmd_tdata;
        end

        assign kf_data[32*word +: 32] = word_data;
    end

    // No reset on the write strobe, so a host reset never changes the
    // ring's write pointer in mid-cycle. A reset clears it on the next edge.
    always_ff @(posedge host_clk) begin
        store_q <= store;
    end

    assign kf_write = store_q;

    // ------------------------------------------------------------------------
    // Register access and counters
    // ------------------------------------------------------------------------

    assign reg_write = (state_q == WRITE_DATA);
    assign reg_addr  = header_q[7:0];
    assign reg_wdata = cmd_tdata;

    assign cnt_kf_drop_inc = report_valid & (report_type == REPORT_DROP);
    assign cnt_cut_inc     = report_valid & (report_type == REPORT_ERROR) & (report_info == ERROR_CUT);
    assign cnt_pkt_err_inc = report_valid & (report_type == REPORT_ERROR) & (report_info != ERROR_CUT);

endmodule

// ============================================================================
// sts_encoder.sv : status queue and status packet output
// ============================================================================

module sts_encoder (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        test_enable,

    // status reports
    input  logic        report_valid,
    input  logic [1:0]  report_type,
    input  logic [7:0]  report_tag,
    input  logic [7:0]  report_info,
    input  logic [31:0] report_data,
    output logic        report_room,
    output logic        report_full,

    // status stream
    output logic [31:0] sts_tdata,
    output logic        sts_tvalid,
    output logic        sts_tlast,
    input  logic        sts_tready
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][31:0] entry_header;
    logic [DEPTH-1:0][31:0] entry_data;

    logic [1:0]  write_index_q;
    logic [1:0]  read_index_q;
    logic [1:0]  read_index_next;
    logic [2:0]  count_q;
    logic [2:0]  count_next;
    logic [2:0]  count_left;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [1:0]  type_q;
        logic [7:0]  tag_q;
        logic [7:0]  info_q;
        logic [31:0] data_q;

        assign entry_load = report_valid & (write_index_q == entry);

        clk_gate u_gate (
            .clk         (host_clk),
            .enable      (entry_load),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            type_q <= report_type;
            tag_q  <= report_tag;
            info_q <= report_info;
            data_q <= report_data;
        end

        assign entry_header[entry] = {2'b00, type_q, 4'd0, tag_q, 8'd0, info_q};
        assign entry_data[entry]   = data_q;
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    logic        tvalid_q;
    logic        tlast_q;
    logic [31:0] tdata_q;
    logic        take;
    logic        pop;
    logic        load;
    logic [1:0]  header_index;
    logic [2:0]  header_left;

    // A packet leaves the queue when its data word is taken
    assign take            = tvalid_q & sts_tready;
    assign pop             = take & tlast_q;
    assign load            = ~tvalid_q | take;
    assign read_index_next = read_index_q + {1'b0, pop};
    assign count_left      = count_q - {2'b0, pop};
    assign count_next      = count_left + {2'b0, report_valid};
    assign report_room     = (count_next != 3'(DEPTH));
    assign report_full     = (count_q == 3'(DEPTH));

    // When the output register loads and holds no header, a packet leaves
    // exactly when the register is valid: a valid register then holds a
    // data word (tlast_q), and load means it is taken. So the next header's
    // index and the count left follow from registers alone, and sts_tready
    // reaches the output register only through load.
    assign header_index    = read_index_q + {1'b0, tvalid_q};
    assign header_left     = count_q - {2'b0, tvalid_q};

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            write_index_q <= 2'd0;
            read_index_q  <= 2'd0;
            count_q       <= 3'd0;
        end else begin
            if (report_valid) begin
                write_index_q <= write_index_q + 2'd1;
            end
            read_index_q <= read_index_next;
            count_q      <= count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            tvalid_q <= 1'b0;
            tlast_q  <= 1'b0;
            tdata_q  <= 32'd0;
        end else if (load) begin
            if (tvalid_q && !tlast_q) begin
                tlast_q <= 1'b1;
                tdata_q <= entry_data[read_index_q];
            end else if (header_left != 3'd0) begin
                tvalid_q <= 1'b1;
                tlast_q  <= 1'b0;
                tdata_q  <= entry_header[header_index];
            end else begin
                tvalid_q <= 1'b0;
                tlast_q  <= 1'b0;
            end
        end
    end

    assign sts_tdata  = tdata_q;
    assign sts_tvalid = tvalid_q;
    assign sts_tlast  = tlast_q;

endmodule

// ============================================================================
// traj_product_tree.sv : Booth carry-save product of Doppler and K
// ============================================================================

module traj_product_tree (
    input  logic [39:0] factor,
    input  logic [23:0] mantissa,
    output logic [63:0] sum,
    output logic [63:0] carry
);

    localparam int ROWS        = 13;
    localparam int TERMS       = ROWS + 1;
    localparam int COMPRESSORS = TERMS - 2;

    // Each row carries its sign bit inverted, which adds 2^40 to it. The
    // constant row takes the sum of those offsets back out.
    localparam logic [63:0] SIGN_OFFSET = 64'(~(64'h1555555 << 40) + 64'd1);

    logic [26:0]      digits;
    logic [ROWS-1:0]  negative_digit;
    logic [63:0]      row_term [ROWS];

    assign digits = {2'b00, mantissa, 1'b0};

    // ------------------------------------------------------------------------
    // Radix-4 Booth rows
    // ------------------------------------------------------------------------

    for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic [2:0]  code;
        logic        single;
        logic        double;
        logic [40:0] magnitude;
        logic [40:0] value;

        assign code                = digits[2*row +: 3];
        assign single              = code[1] ^ code[0];
        assign double              = (code == 3'b011) | (code == 3'b100);
        assign negative_digit[row] = code[2];

        assign magnitude = ({41{single}} & {factor[39], factor})
                         | ({41{double}} & {factor, 1'b0});
        assign value     = magnitude ^ {41{code[2]}};

        assign row_term[row] = 64'({~value[40], value[39:0]}) << (2 * row);
    end

    // ------------------------------------------------------------------------
    // Carry-save tree
    // ------------------------------------------------------------------------

    // Terms are consumed three at a time in order and the two results are
    // appended, which gives the depth of a Wallace tree. The last term holds
    // the +1 of each one's complement row and the sign offset.
    always_comb begin
        logic [63:0] term [3*TERMS-4];

        for (int row = 0; row < ROWS; row++)
            term[row] = row_term[row];

        term[ROWS] = SIGN_OFFSET;
        for (int row = 0; row < ROWS; row++)
            term[ROWS][2*row] = negative_digit[row];

        for (int stage = 0; stage < COMPRESSORS; stage++) begin
            term[TERMS+2*stage]   = term[3*stage] ^ term[3*stage+1] ^ term[3*stage+2];
            term[TERMS+2*stage+1] = ((term[3*stage] & term[3*stage+1])
                                   | (term[3*stage] & term[3*stage+2])
                                   | (term[3*stage+1] & term[3*stage+2])) << 1;
        end

        sum   = term[3*TERMS-6];
        carry = term[3*TERMS-5];
    end

endmodule

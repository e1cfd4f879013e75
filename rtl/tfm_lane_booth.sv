// Lane radix-4 Booth partial products

module tfm_lane_booth #(
    parameter int X_WIDTH = 12,
    parameter int DIGITS = 6,
    parameter int WIDTH = 25,
    parameter bit SIGNED = 1'b1
) (
    input  logic [X_WIDTH-1:0]         x,
    input  logic [DIGITS-1:0][2:0]     digits,
    input  logic                       negate,
    input  logic [WIDTH-1:0]           offset,
    output logic [DIGITS:0][WIDTH-1:0] rows
);

    // Rows 0 to DIGITS - 1 hold x times the digits, the last row the constants
    // and offset. Every row keeps its sign as an inverted bit plus a constant,
    // so no row is sign-extended. A negative digit is the inverted multiple
    // plus one; the one goes into a free bit of the next row, and for the top
    // digit into the last row. The sum of the rows is x * y + offset, or
    // -(x * y) + offset when negate is set, modulo 2^WIDTH.
    localparam int ROW_BITS = X_WIDTH + 2;

    function automatic logic [WIDTH-1:0] constant_row();
        logic [WIDTH-1:0] constant;
        constant = '0;
        for (int digit = 0; digit < DIGITS; digit++)
            constant -= WIDTH'(1) << (ROW_BITS - 1 + 2 * digit);
        return constant;
    endfunction

    logic [ROW_BITS-1:0] x_single;
    logic [ROW_BITS-1:0] x_double;
    logic [DIGITS-1:0]   negative;

    assign x_single = {{2{SIGNED ? x[X_WIDTH-1] : 1'b0}}, x};
    assign x_double = x_single << 1;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : products
        logic [ROW_BITS-1:0] multiple;
        logic [ROW_BITS-1:0] signed_multiple;
        logic [WIDTH-1:0]    row;

        // Select 0, x or 2x and invert it for a negative digit
        assign negative[digit] = digits[digit][2] ^ negate;
        assign multiple = digits[digit][0] ? x_single : (digits[digit][1] ? x_double : '0);
        assign signed_multiple = multiple ^ {ROW_BITS{negative[digit]}};
        assign row = WIDTH'({~signed_multiple[ROW_BITS-1], signed_multiple[ROW_BITS-2:0]}) << (2 * digit);

        if (digit == 0) begin : bottom
            assign rows[digit] = row;
        end else begin : above
            assign rows[digit] = row | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
        end
    end

    assign rows[DIGITS] = constant_row() + offset + (WIDTH'(negative[DIGITS - 1]) << (2 * DIGITS - 2));

endmodule

// Lane radix-4 Booth recoder

module tfm_lane_booth_digits #(
    parameter int Y_WIDTH = 12,
    parameter bit SIGNED = 1'b1,
    parameter int DIGITS = SIGNED ? (Y_WIDTH + 1) / 2 : (Y_WIDTH + 2) / 2
) (
    input  logic [Y_WIDTH-1:0]     y,
    output logic [DIGITS-1:0][2:0] digits
);

    // Each digit is {negative, two, one} for a value of -2 to 2. The windows
    // overlap by one bit, with a zero below bit 0 and the sign or zeros above
    // the top bit. A window of 111 gives a negative zero.
    localparam int EXTENDED = 2 * DIGITS + 1;

    logic [EXTENDED-1:0] y_extended;

    assign y_extended = {{(EXTENDED - Y_WIDTH - 1){SIGNED ? y[Y_WIDTH-1] : 1'b0}}, y, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : windows
        logic [2:0] window;

        assign window = y_extended[2 * digit +: 3];
        assign digits[digit] = {window[2], (window == 3'b100) || (window == 3'b011), window[1] ^ window[0]};
    end

endmodule

// Lane probe datapath

module tfm_lane_probe (
    input  logic        clk,
    input  logic [31:0] sample_xz,
    input  logic [31:0] sample_tangent,
    input  logic [63:0] coordinates,
    input  logic [15:0] s1sq,
    input  logic [15:0] s2sq,
    output logic        negative,
    output logic [63:0] legs
);

    // Clamp to the signed 16-bit range
    function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
        if (value[16] != value[15])
            return value[16] ? 16'sh8000 : 16'sh7fff;
        return value[15:0];
    endfunction

    // Drop the 4 low bits of a value that holds the rounding constant, and clamp to 12 bits
    function automatic logic signed [11:0] round12(input logic signed [17:0] value);
        logic signed [13:0] rounded;
        rounded = 14'(value >>> 4);
        if (rounded[13:11] != 3'b000 && rounded[13:11] != 3'b111)
            return rounded[13] ? 12'sh800 : 12'sh7ff;
        return rounded[11:0];
    endfunction

    // Clamp the rounded projection to 12 bits
    function automatic logic signed [11:0] saturate_projection(input logic signed [14:0] rounded);
        if (rounded[14:11] != 4'b0000 && rounded[14:11] != 4'b1111)
            return rounded[14] ? 12'sh800 : 12'sh7ff;
        return rounded[11:0];
    endfunction

    // Rows of p * p for a 12-bit signed p = -2048 s + u. The square u * u is
    // written as its diagonal and doubled upper triangle, with the rows of
    // i and i + 6 packed together; -4096 s u is an inverted row plus a constant.
    function automatic logic [6:0][23:0] square_rows(input logic [11:0] p);
        logic [11*24-1:0] triangle;
        logic [7*24-1:0]  rows;
        triangle = '0;
        for (int i = 0; i < 11; i++) begin
            triangle[24 * i + 2 * i] = p[i];
            for (int j = i + 1; j < 11; j++)
                triangle[24 * i + i + j + 1] = p[i] & p[j];
        end
        rows = '0;
        for (int i = 0; i < 5; i++)
            rows[24 * i +: 24] = triangle[24 * i +: 24] | triangle[24 * (i + 6) +: 24];
        rows[24 * 5 +: 24] = triangle[24 * 5 +: 24];
        rows[24 * 5 + 22] = p[11];
        for (int i = 0; i < 11; i++)
            rows[24 * 6 + i + 12] = ~(p[11] & p[i]);
        return rows;
    endfunction

    localparam int SQUARE_CONSTANT = -2047 * 4096;

    // S3 legs
    logic signed [15:0] x;
    logic signed [15:0] z;
    logic signed [15:0] tangent_x;
    logic signed [15:0] tangent_z;
    logic signed [15:0] pixel_x;
    logic signed [15:0] pixel_z;
    logic signed [15:0] element_x;
    logic signed [15:0] element_z;
    logic signed [16:0] difference_ax;
    logic signed [16:0] difference_az;
    logic signed [16:0] difference_bx;
    logic signed [16:0] difference_bz;

    assign x = sample_xz[15:0];
    assign z = sample_xz[31:16];
    assign tangent_x = sample_tangent[15:0];
    assign tangent_z = sample_tangent[31:16];
    assign {pixel_x, pixel_z, element_x, element_z} = coordinates;

    assign difference_ax = x - element_x;
    assign difference_az = z - element_z;
    assign difference_bx = pixel_x - x;
    assign difference_bz = pixel_z - z;

    // Rounding the unsaturated difference gives the same 12-bit leg as rounding
    // the saturated 16-bit leg, and keeps the saturation out of the rounding path.
    // The rounding constant is added with the difference, in one adder.
    logic signed [11:0] ax12;
    logic signed [11:0] az12;
    logic signed [11:0] bx12;
    logic signed [11:0] bz12;
    logic signed [11:0] tx12;
    logic signed [11:0] tz12;
    logic [5:0][2:0]    tx_digits_next;
    logic [5:0][2:0]    tz_digits_next;
    logic [5:0][2:0]    tx_digits;
    logic [5:0][2:0]    tz_digits;
    logic [63:0]        legs_pipe [9];

    // The tangent is recoded for the S4 products here, off the path of the legs.
    assign tx12 = round12(18'(tangent_x) + 18'sd8);
    assign tz12 = round12(18'(tangent_z) + 18'sd8);

    tfm_lane_booth_digits #(
        .Y_WIDTH (12),
        .SIGNED  (1'b1)
    ) u_tx_digits (
        .y      (tx12),
        .digits (tx_digits_next)
    );

    tfm_lane_booth_digits #(
        .Y_WIDTH (12),
        .SIGNED  (1'b1)
    ) u_tz_digits (
        .y      (tz12),
        .digits (tz_digits_next)
    );

    always_ff @(posedge clk) begin
        ax12 <= round12(18'(x) - 18'(element_x) + 18'sd8);
        az12 <= round12(18'(z) - 18'(element_z) + 18'sd8);
        bx12 <= round12(18'(pixel_x) - 18'(x) + 18'sd8);
        bz12 <= round12(18'(pixel_z) - 18'(z) + 18'sd8);
        tx_digits <= tx_digits_next;
        tz_digits <= tz_digits_next;
        legs_pipe[0] <= {saturate16(difference_ax), saturate16(difference_az),
                         saturate16(difference_bx), saturate16(difference_bz)};
    end

    // Carry the 16-bit legs to S12 for the finish unit
    always_ff @(posedge clk) begin
        for (int stage = 1; stage < 9; stage++)
            legs_pipe[stage] <= legs_pipe[stage - 1];
    end

    assign legs = legs_pipe[8];

    // S4 projections as three rows each, with the rounding constant
    logic [13:0][24:0] at_rows;
    logic [13:0][24:0] an_rows;
    logic [13:0][24:0] bt_rows;
    logic [13:0][24:0] bn_rows;
    logic [2:0][24:0]  at_partial_next;
    logic [2:0][24:0]  an_partial_next;
    logic [2:0][24:0]  bt_partial_next;
    logic [2:0][24:0]  bn_partial_next;
    logic [2:0][24:0]  at_partial;
    logic [2:0][24:0]  an_partial;
    logic [2:0][24:0]  bt_partial;
    logic [2:0][24:0]  bn_partial;

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_at_first (
        .x      (ax12),
        .digits (tx_digits),
        .negate (1'b0),
        .offset (25'd512),
        .rows   (at_rows[13:7])
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_at_second (
        .x      (az12),
        .digits (tz_digits),
        .negate (1'b0),
        .offset (25'd0),
        .rows   (at_rows[6:0])
    );

    tfm_lane_compressor #(
        .ROWS    (14),
        .WIDTH   (25),
        .OUTPUTS (3)
    ) u_at (
        .rows    (at_rows),
        .reduced (at_partial_next)
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_an_first (
        .x      (ax12),
        .digits (tz_digits),
        .negate (1'b0),
        .offset (25'd512),
        .rows   (an_rows[13:7])
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_an_second (
        .x      (az12),
        .digits (tx_digits),
        .negate (1'b1),
        .offset (25'd0),
        .rows   (an_rows[6:0])
    );

    tfm_lane_compressor #(
        .ROWS    (14),
        .WIDTH   (25),
        .OUTPUTS (3)
    ) u_an (
        .rows    (an_rows),
        .reduced (an_partial_next)
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_bt_first (
        .x      (bx12),
        .digits (tx_digits),
        .negate (1'b0),
        .offset (25'd512),
        .rows   (bt_rows[13:7])
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_bt_second (
        .x      (bz12),
        .digits (tz_digits),
        .negate (1'b0),
        .offset (25'd0),
        .rows   (bt_rows[6:0])
    );

    tfm_lane_compressor #(
        .ROWS    (14),
        .WIDTH   (25),
        .OUTPUTS (3)
    ) u_bt (
        .rows    (bt_rows),
        .reduced (bt_partial_next)
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_bn_first (
        .x      (bx12),
        .digits (tz_digits),
        .negate (1'b0),
        .offset (25'd512),
        .rows   (bn_rows[13:7])
    );

    tfm_lane_booth #(
        .X_WIDTH (12),
        .DIGITS  (6),
        .WIDTH   (25),
        .SIGNED  (1'b1)
    ) u_bn_second (
        .x      (bz12),
        .digits (tx_digits),
        .negate (1'b1),
        .offset (25'd0),
        .rows   (bn_rows[6:0])
    );

    tfm_lane_compressor #(
        .ROWS    (14),
        .WIDTH   (25),
        .OUTPUTS (3)
    ) u_bn (
        .rows    (bn_rows),
        .reduced (bn_partial_next)
    );

    always_ff @(posedge clk) begin
        at_partial <= at_partial_next;
        an_partial <= an_partial_next;
        bt_partial <= bt_partial_next;
        bn_partial <= bn_partial_next;
    end

    // S5 projections
    logic signed [11:0] at;
    logic signed [11:0] an;
    logic signed [11:0] bt;
    logic signed [11:0] bn;

    always_ff @(posedge clk) begin
        at <= saturate_projection(15'((at_partial[0] + at_partial[1] + at_partial[2]) >> 10));
        an <= saturate_projection(15'((an_partial[0] + an_partial[1] + an_partial[2]) >> 10));
        bt <= saturate_projection(15'((bt_partial[0] + bt_partial[1] + bt_partial[2]) >> 10));
        bn <= saturate_projection(15'((bn_partial[0] + bn_partial[1] + bn_partial[2]) >> 10));
    end

    // Signs of at and bt, carried to S11
    logic [1:0] signs_pipe [5];

    always_ff @(posedge clk) begin
        signs_pipe[0] <= {at[11], bt[11]};
        for (int stage = 1; stage < 5; stage++)
            signs_pipe[stage] <= signs_pipe[stage - 1];
    end

    // S6 squares and squared lengths in carry-save form
    localparam logic [23:0] SQUARE_ROW = 24'(SQUARE_CONSTANT);

    logic [7:0][23:0] at2_rows;
    logic [7:0][23:0] an2_rows;
    logic [7:0][23:0] bt2_rows;
    logic [7:0][23:0] bn2_rows;
    logic [1:0][23:0] at2_partial_next;
    logic [1:0][23:0] an2_partial_next;
    logic [1:0][23:0] bt2_partial_next;
    logic [1:0][23:0] bn2_partial_next;
    logic [1:0][23:0] alen2_partial_next;
    logic [1:0][23:0] blen2_partial_next;
    logic [1:0][23:0] at2_partial;
    logic [1:0][23:0] bt2_partial;
    logic [1:0][23:0] alen2_partial;
    logic [1:0][23:0] blen2_partial;

    assign at2_rows = {SQUARE_ROW, square_rows(at)};
    assign an2_rows = {SQUARE_ROW, square_rows(an)};
    assign bt2_rows = {SQUARE_ROW, square_rows(bt)};
    assign bn2_rows = {SQUARE_ROW, square_rows(bn)};

    tfm_lane_compressor #(
        .ROWS  (8),
        .WIDTH (24)
    ) u_at2 (
        .rows    (at2_rows),
        .reduced (at2_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS  (8),
        .WIDTH (24)
    ) u_an2 (
        .rows    (an2_rows),
        .reduced (an2_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS  (8),
        .WIDTH (24)
    ) u_bt2 (
        .rows    (bt2_rows),
        .reduced (bt2_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS  (8),
        .WIDTH (24)
    ) u_bn2 (
        .rows    (bn2_rows),
        .reduced (bn2_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS  (4),
        .WIDTH (24)
    ) u_alen2 (
        .rows    ({at2_partial_next, an2_partial_next}),
        .reduced (alen2_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS  (4),
        .WIDTH (24)
    ) u_blen2 (
        .rows    ({bt2_partial_next, bn2_partial_next}),
        .reduced (blen2_partial_next)
    );

    always_ff @(posedge clk) begin
        at2_partial <= at2_partial_next;
        bt2_partial <= bt2_partial_next;
        alen2_partial <= alen2_partial_next;
        blen2_partial <= blen2_partial_next;
    end

    // S7 squared projections and lengths
    logic [22:0] at2;
    logic [22:0] bt2;
    logic [23:0] alen2;
    logic [23:0] blen2;

    always_ff @(posedge clk) begin
        at2 <= 23'(at2_partial[0] + at2_partial[1]);
        bt2 <= 23'(bt2_partial[0] + bt2_partial[1]);
        alen2 <= alen2_partial[0] + alen2_partial[1];
        blen2 <= blen2_partial[0] + blen2_partial[1];
    end

    // S8 at2 * blen2 and bt2 * alen2 as three rows each
    // The 46-bit width holds the largest product, 2^22 * 2^23.
    logic [11:0][2:0]  at2_digits;
    logic [11:0][2:0]  bt2_digits;
    logic [12:0][45:0] left_length_rows;
    logic [12:0][45:0] right_length_rows;
    logic [2:0][45:0]  left_length_partial;
    logic [2:0][45:0]  right_length_partial;
    logic [2:0][45:0]  left_length_partial_next;
    logic [2:0][45:0]  right_length_partial_next;

    tfm_lane_booth_digits #(
        .Y_WIDTH (23),
        .SIGNED  (1'b0)
    ) u_at2_digits (
        .y      (at2),
        .digits (at2_digits)
    );

    tfm_lane_booth #(
        .X_WIDTH (24),
        .DIGITS  (12),
        .WIDTH   (46),
        .SIGNED  (1'b0)
    ) u_left_length_rows (
        .x      (blen2),
        .digits (at2_digits),
        .negate (1'b0),
        .offset (46'd0),
        .rows   (left_length_rows)
    );

    tfm_lane_booth_digits #(
        .Y_WIDTH (23),
        .SIGNED  (1'b0)
    ) u_bt2_digits (
        .y      (bt2),
        .digits (bt2_digits)
    );

    tfm_lane_booth #(
        .X_WIDTH (24),
        .DIGITS  (12),
        .WIDTH   (46),
        .SIGNED  (1'b0)
    ) u_right_length_rows (
        .x      (alen2),
        .digits (bt2_digits),
        .negate (1'b0),
        .offset (46'd0),
        .rows   (right_length_rows)
    );

    tfm_lane_compressor #(
        .ROWS    (13),
        .WIDTH   (46),
        .OUTPUTS (3)
    ) u_left_length (
        .rows    (left_length_rows),
        .reduced (left_length_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS    (13),
        .WIDTH   (46),
        .OUTPUTS (3)
    ) u_right_length (
        .rows    (right_length_rows),
        .reduced (right_length_partial_next)
    );

    always_ff @(posedge clk) begin
        left_length_partial <= left_length_partial_next;
        right_length_partial <= right_length_partial_next;
    end

    // S9 the two 46-bit products
    logic [45:0] left_length;
    logic [45:0] right_length;

    always_ff @(posedge clk) begin
        left_length <= left_length_partial[0] + left_length_partial[1] + left_length_partial[2];
        right_length <= right_length_partial[0] + right_length_partial[1] + right_length_partial[2];
    end

    // S10 left and right as three rows each
    // Both are below 2^61, so their difference is exact in 62 bits.
    logic [8:0][2:0]  s1sq_digits_next;
    logic [8:0][2:0]  s2sq_digits_next;
    logic [8:0][2:0]  s1sq_digits;
    logic [8:0][2:0]  s2sq_digits;
    logic [9:0][61:0] left_rows;
    logic [9:0][61:0] right_rows;
    logic [2:0][61:0] left_partial;
    logic [2:0][61:0] right_partial;
    logic [2:0][61:0] left_partial_next;
    logic [2:0][61:0] right_partial_next;

    // The squared slownesses are constant during a frame, so their digits are
    // registered once more to keep the recoder out of S10.
    tfm_lane_booth_digits #(
        .Y_WIDTH (16),
        .SIGNED  (1'b0)
    ) u_s1sq_digits (
        .y      (s1sq),
        .digits (s1sq_digits_next)
    );

    tfm_lane_booth_digits #(
        .Y_WIDTH (16),
        .SIGNED  (1'b0)
    ) u_s2sq_digits (
        .y      (s2sq),
        .digits (s2sq_digits_next)
    );

    always_ff @(posedge clk) begin
        s1sq_digits <= s1sq_digits_next;
        s2sq_digits <= s2sq_digits_next;
    end

    tfm_lane_booth #(
        .X_WIDTH (46),
        .DIGITS  (9),
        .WIDTH   (62),
        .SIGNED  (1'b0)
    ) u_left_rows (
        .x      (left_length),
        .digits (s1sq_digits),
        .negate (1'b0),
        .offset (62'd0),
        .rows   (left_rows)
    );

    tfm_lane_booth #(
        .X_WIDTH (46),
        .DIGITS  (9),
        .WIDTH   (62),
        .SIGNED  (1'b0)
    ) u_right_rows (
        .x      (right_length),
        .digits (s2sq_digits),
        .negate (1'b0),
        .offset (62'd0),
        .rows   (right_rows)
    );

    tfm_lane_compressor #(
        .ROWS    (10),
        .WIDTH   (62),
        .OUTPUTS (3)
    ) u_left (
        .rows    (left_rows),
        .reduced (left_partial_next)
    );

    tfm_lane_compressor #(
        .ROWS    (10),
        .WIDTH   (62),
        .OUTPUTS (3)
    ) u_right (
        .rows    (right_rows),
        .reduced (right_partial_next)
    );

    always_ff @(posedge clk) begin
        left_partial <= left_partial_next;
        right_partial <= right_partial_next;
    end

    // S11 sign of the residual
    // left - right is formed once in carry-save form. Its sign gives left < right,
    // and a carry-free test for zero gives left > right without a second adder.
    logic [1:0][61:0]   difference_partial;
    logic signed [61:0] difference;
    logic [61:0]        zero_carries;
    logic               left_less;
    logic               left_equal;
    logic               at_negative;
    logic               bt_negative;

    tfm_lane_compressor #(
        .ROWS  (6),
        .WIDTH (62)
    ) u_difference (
        .rows    ({left_partial, ~right_partial}),
        .reduced (difference_partial)
    );

    // Subtract by adding the three inverted rows and 3
    assign difference = difference_partial[0] + difference_partial[1] + 62'd3;
    assign left_less = difference < 62'sd0;

    // The two rows add up to -3 exactly when every bit of their exclusive-or
    // with -3 equals the carry that the bit below sends.
    assign zero_carries = (difference_partial[0] & difference_partial[1])
                        | ((difference_partial[0] | difference_partial[1]) & 62'd2);
    assign left_equal = (difference_partial[0] ^ difference_partial[1] ^ ~62'd2) == (zero_carries << 1);
    assign {at_negative, bt_negative} = signs_pipe[4];

    always_ff @(posedge clk) begin
        case ({at_negative, bt_negative})
            2'b10:   negative <= 1'b1;
            2'b01:   negative <= 1'b0;
            2'b00:   negative <= left_less;
            default: negative <= !left_less && !left_equal;
        endcase
    end

endmodule

// Lane finish unit

module tfm_lane_finish (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        accept,
    input  logic [63:0] legs,
    input  logic [15:0] s1,
    input  logic [15:0] s2,
    output logic        input_free,
    output logic        done,
    output logic [14:0] delay
);

    // Rows of p * p for a 16-bit signed p = -32768 s + u. The square u * u is
    // written as its diagonal and doubled upper triangle, with the rows of
    // i and i + 8 packed together; -65536 s u is an inverted row plus a constant.
    function automatic logic [8:0][31:0] square_rows(input logic [15:0] p);
        logic [15*32-1:0] triangle;
        logic [9*32-1:0]  rows;
        triangle = '0;
        for (int i = 0; i < 15; i++) begin
            triangle[32 * i + 2 * i] = p[i];
            for (int j = i + 1; j < 15; j++)
                triangle[32 * i + i + j + 1] = p[i] & p[j];
        end
        rows = '0;
        for (int i = 0; i < 7; i++)
            rows[32 * i +: 32] = triangle[32 * i +: 32] | triangle[32 * (i + 8) +: 32];
        rows[32 * 7 +: 32] = triangle[32 * 7 +: 32];
        rows[32 * 7 + 30] = p[15];
        for (int i = 0; i < 15; i++)
            rows[32 * 8 + i + 16] = ~(p[15] & p[i]);
        return rows;
    endfunction

    // Registered pair, so that the handoff decision drives one register
    logic        accepted;
    logic [63:0] accepted_legs;

    always_ff @(posedge clk) begin
        if (!reset_n)
            accepted <= 1'b0;
        else
            accepted <= accept;
    end

    always_ff @(posedge clk)
        accepted_legs <= legs;

    // Leg pair buffer, leg a first
    logic [31:0] first;
    logic [31:0] second;
    logic        first_valid;
    logic        second_valid;
    logic        first_is_b;

    always_ff @(posedge clk) begin
        if (accepted) begin
            first <= accepted_legs[63:32];
            second <= accepted_legs[31:0];
            first_is_b <= 1'b0;
        end else begin
            first <= second;
            first_is_b <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid <= accepted || second_valid;
            second_valid <= accepted;
        end
    end

    // Leg b is squared in the cycle after leg a, so the buffer takes a new pair
    // every other cycle. A pair accepted in this cycle enters the buffer in the
    // next and leaves room for the one after.
    assign input_free = !accepted;

    // Squared length in carry-save form, with both squares' constants in one row
    localparam logic [31:0] SQUARES_CONSTANT = -(32'd65534 << 16);

    logic [18:0][31:0] square_rows_both;
    logic [1:0][31:0]  square_partial_next;
    logic [1:0][31:0]  square_partial;
    logic              square_valid;
    logic              square_is_b;

    assign square_rows_both = {SQUARES_CONSTANT, square_rows(first[31:16]), square_rows(first[15:0])};

    tfm_lane_compressor #(
        .ROWS  (19),
        .WIDTH (32)
    ) u_square (
        .rows    (square_rows_both),
        .reduced (square_partial_next)
    );

    always_ff @(posedge clk) begin
        square_partial <= square_partial_next;
        square_is_b <= first_is_b;
    end

    // Squared length
    logic [31:0] square_sum;
    logic        sum_valid;
    logic        sum_is_b;

    always_ff @(posedge clk) begin
        square_sum <= square_partial[0] + square_partial[1];
        sum_is_b <= square_is_b;
    end

    // Root of 16 times the squared length
    logic [17:0] root;
    logic        root_valid;
    logic        root_is_b;
    logic        next_root_is_b;

    tfm_lane_isqrt u_isqrt (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (sum_valid),
        .in_tag    (sum_is_b),
        .square    (square_sum),
        .out_valid (root_valid),
        .out_tag   (root_is_b),
        .last_tag  (next_root_is_b),
        .root      (root)
    );

    // Recode both slownesses, and select the digits one cycle ahead to keep
    // the recoder and multiplexer out of the products.
    logic [8:0][2:0] s1_digits;
    logic [8:0][2:0] s2_digits;
    logic [8:0][2:0] slowness_digits;

    tfm_lane_booth_digits #(
        .Y_WIDTH (16),
        .SIGNED  (1'b0)
    ) u_s1_digits (
        .y      (s1),
        .digits (s1_digits)
    );

    tfm_lane_booth_digits #(
        .Y_WIDTH (16),
        .SIGNED  (1'b0)
    ) u_s2_digits (
        .y      (s2),
        .digits (s2_digits)
    );

    always_ff @(posedge clk)
        slowness_digits <= next_root_is_b ? s2_digits : s1_digits;

    // Slowness times the length in carry-save form, with the rounding constant on leg a
    logic [10:0][34:0] product_rows;
    logic [1:0][34:0]  product_partial_next;
    logic [1:0][34:0]  product_partial;
    logic              product_valid;
    logic              product_is_b;

    tfm_lane_booth #(
        .X_WIDTH (18),
        .DIGITS  (9),
        .WIDTH   (35),
        .SIGNED  (1'b0)
    ) u_product_rows (
        .x      (root),
        .digits (slowness_digits),
        .negate (1'b0),
        .offset (35'd0),
        .rows   (product_rows[9:0])
    );

    assign product_rows[10] = root_is_b ? 35'd0 : 35'd131072;

    tfm_lane_compressor #(
        .ROWS  (11),
        .WIDTH (35)
    ) u_product (
        .rows    (product_rows),
        .reduced (product_partial_next)
    );

    always_ff @(posedge clk) begin
        product_partial <= product_partial_next;
        product_is_b <= root_is_b;
    end

    // Each leg's time, then the rounded sum of both
    // Leg b follows leg a by one cycle, so a_time holds leg a's time when leg b's arrives.
    logic [34:0] leg_time;
    logic [34:0] a_time;
    logic        time_valid;
    logic        time_is_b;
    logic [34:0] total;
    logic [16:0] rounded;

    always_ff @(posedge clk) begin
        leg_time <= product_partial[0] + product_partial[1];
        a_time <= leg_time;
        time_is_b <= product_is_b;
    end

    assign total = a_time + leg_time;

    always_ff @(posedge clk)
        rounded <= 17'(total >> 18);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            product_valid <= 1'b0;
            time_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            square_valid <= first_valid;
            sum_valid <= square_valid;
            product_valid <= root_valid;
            time_valid <= product_valid;
            done <= time_valid && time_is_b;
        end
    end

    // Saturate the delay to 15 bits
    assign delay = (rounded > 17'd32767) ? 15'd32767 : rounded[14:0];

endmodule

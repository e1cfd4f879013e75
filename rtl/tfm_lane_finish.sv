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

    // Leg pair buffer, leg a first
    logic [31:0] first;
    logic [31:0] second;
    logic        first_valid;
    logic        second_valid;
    logic        first_is_b;

    always_ff @(posedge clk) begin
        if (accept) begin
            first <= legs[63:32];
            second <= legs[31:0];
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
            first_valid <= accept || second_valid;
            second_valid <= accept;
        end
    end

    // Leg b is squared in the cycle after leg a, so the buffer takes a new pair every other cycle.
    assign input_free = !second_valid;

    // Squares
    logic signed [15:0] leg_x;
    logic signed [15:0] leg_z;
    logic [30:0]        square_x;
    logic [30:0]        square_z;
    logic               square_valid;
    logic               square_is_b;

    assign {leg_x, leg_z} = first;

    always_ff @(posedge clk) begin
        square_x <= 31'(leg_x * leg_x);
        square_z <= 31'(leg_z * leg_z);
        square_is_b <= first_is_b;
    end

    // Squared length
    logic [31:0] square_sum;
    logic        sum_valid;
    logic        sum_is_b;

    always_ff @(posedge clk) begin
        square_sum <= square_x + square_z;
        sum_is_b <= square_is_b;
    end

    // Root of 16 times the squared length
    logic [17:0] root;
    logic        root_valid;
    logic        root_is_b;

    tfm_lane_isqrt u_isqrt (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (sum_valid),
        .in_tag    (sum_is_b),
        .square    (square_sum),
        .out_valid (root_valid),
        .out_tag   (root_is_b),
        .root      (root)
    );

    // Slowness times length
    logic [15:0] slowness;
    logic [33:0] product;
    logic [33:0] a_product;
    logic        product_valid;
    logic        product_is_b;

    assign slowness = root_is_b ? s2 : s1;

    always_ff @(posedge clk) begin
        product <= slowness * root;
        product_is_b <= root_is_b;
        a_product <= product;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            square_valid <= first_valid;
            sum_valid <= square_valid;
            product_valid <= root_valid;
        end
    end

    // Travel time, rounded and saturated; leg a's product is one cycle ahead of leg b's
    logic [34:0] total;
    logic [16:0] rounded;

    assign total = a_product + product;
    assign rounded = 17'((36'(total) + 36'd131072) >> 18);
    assign delay = (rounded > 17'd32767) ? 15'd32767 : rounded[14:0];
    assign done = product_valid && product_is_b;

endmodule

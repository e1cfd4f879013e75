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

    // Byte products of the leg's coordinates
    logic signed [7:0]  high_x;
    logic signed [8:0]  low_x;
    logic signed [7:0]  high_z;
    logic signed [8:0]  low_z;
    logic signed [15:0] high_high_x;
    logic signed [16:0] high_low_x;
    logic signed [17:0] low_low_x;
    logic signed [15:0] high_high_z;
    logic signed [16:0] high_low_z;
    logic signed [17:0] low_low_z;
    logic               square_valid;
    logic               square_is_b;

    assign high_x = first[31:24];
    assign low_x = {1'b0, first[23:16]};
    assign high_z = first[15:8];
    assign low_z = {1'b0, first[7:0]};

    always_ff @(posedge clk) begin
        high_high_x <= high_x * high_x;
        high_low_x <= high_x * low_x;
        low_low_x <= low_x * low_x;
        high_high_z <= high_z * high_z;
        high_low_z <= high_z * low_z;
        low_low_z <= low_z * low_z;
        square_is_b <= first_is_b;
    end

    // Squared length; the cross term appears twice, so it is shifted by 9 rather than 8
    logic [31:0] square_sum;
    logic        sum_valid;
    logic        sum_is_b;

    always_ff @(posedge clk) begin
        square_sum <= (32'(high_high_x) << 16) + (32'(high_low_x) << 9) + 32'(low_low_x)
                    + (32'(high_high_z) << 16) + (32'(high_low_z) << 9) + 32'(low_low_z);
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

    // Slowness times the two halves of the length
    logic [15:0] slowness;
    logic [24:0] product_low;
    logic [24:0] product_high;
    logic        product_valid;
    logic        product_is_b;

    assign slowness = root_is_b ? s2 : s1;

    always_ff @(posedge clk) begin
        product_low <= slowness * root[8:0];
        product_high <= slowness * root[17:9];
        product_is_b <= root_is_b;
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

    // Leg a's time with the rounding constant, one cycle ahead of leg b's products
    logic [35:0] a_time;

    always_ff @(posedge clk)
        a_time <= 36'(product_low) + 36'({product_high, 9'd0}) + 36'd131072;

    // Travel time, rounded and saturated
    logic [35:0] total;
    logic [16:0] rounded;

    assign total = a_time + 36'(product_low) + 36'({product_high, 9'd0});
    assign rounded = 17'(total >> 18);
    assign delay = (rounded > 17'd32767) ? 15'd32767 : rounded[14:0];
    assign done = product_valid && product_is_b;

endmodule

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

    // Round off 4 bits and clamp to 12 bits
    function automatic logic signed [11:0] round12(input logic signed [16:0] value);
        logic signed [13:0] rounded;
        rounded = 14'((value + 18'sd8) >>> 4);
        if (rounded[13:11] != 3'b000 && rounded[13:11] != 3'b111)
            return rounded[13] ? 12'sh800 : 12'sh7ff;
        return rounded[11:0];
    endfunction

    // Round off 10 bits and clamp to 12 bits
    function automatic logic signed [11:0] round_projection(input logic signed [24:0] value);
        logic signed [15:0] rounded;
        rounded = 16'((value + 26'sd512) >>> 10);
        if (rounded[15:11] != 5'b00000 && rounded[15:11] != 5'b11111)
            return rounded[15] ? 12'sh800 : 12'sh7ff;
        return rounded[11:0];
    endfunction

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
    logic signed [11:0] ax12;
    logic signed [11:0] az12;
    logic signed [11:0] bx12;
    logic signed [11:0] bz12;
    logic signed [11:0] tx12;
    logic signed [11:0] tz12;
    logic [63:0]        legs_pipe [9];

    always_ff @(posedge clk) begin
        ax12 <= round12(difference_ax);
        az12 <= round12(difference_az);
        bx12 <= round12(difference_bx);
        bz12 <= round12(difference_bz);
        tx12 <= round12(17'(tangent_x));
        tz12 <= round12(17'(tangent_z));
        legs_pipe[0] <= {saturate16(difference_ax), saturate16(difference_az),
                         saturate16(difference_bx), saturate16(difference_bz)};
    end

    // Carry the 16-bit legs to S12 for the finish unit
    always_ff @(posedge clk) begin
        for (int stage = 1; stage < 9; stage++)
            legs_pipe[stage] <= legs_pipe[stage - 1];
    end

    assign legs = legs_pipe[8];

    // S4 projection products
    logic signed [23:0] product_ax_tx;
    logic signed [23:0] product_az_tz;
    logic signed [23:0] product_ax_tz;
    logic signed [23:0] product_az_tx;
    logic signed [23:0] product_bx_tx;
    logic signed [23:0] product_bz_tz;
    logic signed [23:0] product_bx_tz;
    logic signed [23:0] product_bz_tx;

    always_ff @(posedge clk) begin
        product_ax_tx <= ax12 * tx12;
        product_az_tz <= az12 * tz12;
        product_ax_tz <= ax12 * tz12;
        product_az_tx <= az12 * tx12;
        product_bx_tx <= bx12 * tx12;
        product_bz_tz <= bz12 * tz12;
        product_bx_tz <= bx12 * tz12;
        product_bz_tx <= bz12 * tx12;
    end

    // S5 projections
    logic signed [24:0] sum_at;
    logic signed [24:0] sum_an;
    logic signed [24:0] sum_bt;
    logic signed [24:0] sum_bn;
    logic signed [11:0] at;
    logic signed [11:0] an;
    logic signed [11:0] bt;
    logic signed [11:0] bn;

    assign sum_at = product_ax_tx + product_az_tz;
    assign sum_an = product_ax_tz - product_az_tx;
    assign sum_bt = product_bx_tx + product_bz_tz;
    assign sum_bn = product_bx_tz - product_bz_tx;

    always_ff @(posedge clk) begin
        at <= round_projection(sum_at);
        an <= round_projection(sum_an);
        bt <= round_projection(sum_bt);
        bn <= round_projection(sum_bn);
    end

    // Signs of at and bt, carried to S11
    logic [1:0] signs_pipe [5];

    always_ff @(posedge clk) begin
        signs_pipe[0] <= {at[11], bt[11]};
        for (int stage = 1; stage < 5; stage++)
            signs_pipe[stage] <= signs_pipe[stage - 1];
    end

    // S6 squares
    logic [22:0] at2;
    logic [22:0] an2;
    logic [22:0] bt2;
    logic [22:0] bn2;

    always_ff @(posedge clk) begin
        at2 <= 23'(at * at);
        an2 <= 23'(an * an);
        bt2 <= 23'(bt * bt);
        bn2 <= 23'(bn * bn);
    end

    // S7 squared lengths
    logic [22:0] at2_late;
    logic [22:0] bt2_late;
    logic [23:0] alen2;
    logic [23:0] blen2;

    always_ff @(posedge clk) begin
        at2_late <= at2;
        bt2_late <= bt2;
        alen2 <= at2 + an2;
        blen2 <= bt2 + bn2;
    end

    // S8 slowness products
    logic [38:0] left_factor;
    logic [38:0] right_factor;
    logic [23:0] alen2_late;
    logic [23:0] blen2_late;

    always_ff @(posedge clk) begin
        left_factor <= s1sq * at2_late;
        right_factor <= s2sq * bt2_late;
        alen2_late <= alen2;
        blen2_late <= blen2;
    end

    // S9 partial products on 12-bit halves
    logic [50:0] left_low;
    logic [50:0] left_high;
    logic [50:0] right_low;
    logic [50:0] right_high;

    always_ff @(posedge clk) begin
        left_low <= left_factor * blen2_late[11:0];
        left_high <= left_factor * blen2_late[23:12];
        right_low <= right_factor * alen2_late[11:0];
        right_high <= right_factor * alen2_late[23:12];
    end

    // S10 left and right
    logic [62:0] left;
    logic [62:0] right;

    always_ff @(posedge clk) begin
        left <= 63'(left_low) + {left_high, 12'd0};
        right <= 63'(right_low) + {right_high, 12'd0};
    end

    // S11 sign of the residual
    logic at_negative;
    logic bt_negative;

    assign {at_negative, bt_negative} = signs_pipe[4];

    always_ff @(posedge clk) begin
        case ({at_negative, bt_negative})
            2'b10:   negative <= 1'b1;
            2'b01:   negative <= 1'b0;
            2'b00:   negative <= left < right;
            default: negative <= left > right;
        endcase
    end

endmodule

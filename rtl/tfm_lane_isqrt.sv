// Lane square root

module tfm_lane_isqrt (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        in_valid,
    input  logic        in_tag,
    input  logic [31:0] square,
    output logic        out_valid,
    output logic        out_tag,
    output logic        last_tag,
    output logic [17:0] root
);

    // The first stages take two root bits each while the remainder is narrow,
    // the others one bit each.
    localparam int DOUBLE_STAGES = 4;
    localparam int STAGES = 18 - DOUBLE_STAGES;

    // One root bit from the next radicand bit pair. Masking the remainder to
    // the bits it can hold lets synthesis trim the narrow steps.
    function automatic logic [36:0] step(input logic [18:0] remainder,
                                         input logic [17:0] partial_root,
                                         input logic [1:0]  pair,
                                         input int          remainder_bits);
        logic [20:0] shifted;
        logic [20:0] difference;
        shifted = {remainder & 19'((64'd1 << remainder_bits) - 64'd1), pair};
        difference = shifted - {1'b0, partial_root, 2'b01};
        if ($signed(difference) < 0)
            return {19'(shifted), 18'({partial_root, 1'b0})};
        return {19'(difference), 18'({partial_root, 1'b1})};
    endfunction

    // Stage outputs
    logic [18:0]       remainders [STAGES];
    logic [17:0]       roots [STAGES];
    logic [35:0]       radicands [STAGES];
    logic [STAGES-1:0] valids;
    logic [STAGES-1:0] tags;

    for (genvar stage = 0; stage < STAGES; stage++) begin : stages
        localparam int FIRST_STEP = (stage < DOUBLE_STAGES) ? 2 * stage : stage + DOUBLE_STAGES;

        logic [18:0] remainder;
        logic [17:0] partial_root;
        logic [35:0] radicand;
        logic        valid;
        logic        tag;
        logic [18:0] remainder_next;
        logic [17:0] root_next;
        logic [35:0] radicand_next;

        if (stage == 0) begin : first
            assign remainder = 19'd0;
            assign partial_root = 18'd0;
            assign radicand = {square, 4'b0000};
            assign valid = in_valid;
            assign tag = in_tag;
        end else begin : later
            assign remainder = remainders[stage - 1];
            assign partial_root = roots[stage - 1];
            assign radicand = radicands[stage - 1];
            assign valid = valids[stage - 1];
            assign tag = tags[stage - 1];
        end

        if (stage < DOUBLE_STAGES) begin : two_bits
            logic [18:0] remainder_half;
            logic [17:0] root_half;

            assign {remainder_half, root_half} = step(remainder, partial_root, radicand[35:34], FIRST_STEP + 1);
            assign {remainder_next, root_next} = step(remainder_half, root_half, radicand[33:32], FIRST_STEP + 2);
            assign radicand_next = radicand << 4;
        end else begin : one_bit
            assign {remainder_next, root_next} = step(remainder, partial_root, radicand[35:34], FIRST_STEP + 1);
            assign radicand_next = radicand << 2;
        end

        always_ff @(posedge clk) begin
            remainders[stage] <= remainder_next;
            roots[stage] <= root_next;
            radicands[stage] <= radicand_next;
            tags[stage] <= tag;
        end

        always_ff @(posedge clk) begin
            if (!reset_n)
                valids[stage] <= 1'b0;
            else
                valids[stage] <= valid;
        end
    end

    assign out_valid = valids[STAGES - 1];
    assign out_tag = tags[STAGES - 1];
    assign last_tag = tags[STAGES - 2];
    assign root = roots[STAGES - 1];

endmodule

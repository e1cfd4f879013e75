// Lane square root

module tfm_lane_isqrt (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        in_valid,
    input  logic        in_tag,
    input  logic [31:0] square,
    output logic        out_valid,
    output logic        out_tag,
    output logic [17:0] root
);

    localparam int STAGES = 9;

    // One root bit from the next radicand bit pair. Masking the remainder to
    // the bits it can hold lets synthesis trim the early, narrow steps.
    function automatic logic [36:0] step(input logic [18:0] remainder,
                                         input logic [17:0] partial_root,
                                         input logic [1:0]  pair,
                                         input int          remainder_bits);
        logic [20:0] shifted;
        logic [20:0] trial;
        shifted = {remainder & 19'((64'd1 << remainder_bits) - 64'd1), pair};
        trial = {1'b0, partial_root, 2'b01};
        if (shifted >= trial)
            return {19'(shifted - trial), 18'({partial_root, 1'b1})};
        return {19'(shifted), 18'({partial_root, 1'b0})};
    endfunction

    // Stage inputs, index 0 from the ports
    logic [18:0]     remainders [STAGES + 1];
    logic [17:0]     roots [STAGES + 1];
    logic [35:0]     radicands [STAGES + 1];
    logic [STAGES:0] valids;
    logic [STAGES:0] tags;

    assign remainders[0] = 19'd0;
    assign roots[0] = 18'd0;
    assign radicands[0] = {square, 4'b0000};
    assign valids[0] = in_valid;
    assign tags[0] = in_tag;

    // Two root bits per stage
    for (genvar stage = 0; stage < STAGES; stage++) begin : stages
        logic [18:0] remainder_first;
        logic [17:0] root_first;
        logic [18:0] remainder_second;
        logic [17:0] root_second;

        always_comb begin
            {remainder_first, root_first} = step(remainders[stage], roots[stage],
                                                 radicands[stage][35:34], 2 * stage + 1);
            {remainder_second, root_second} = step(remainder_first, root_first,
                                                   radicands[stage][33:32], 2 * stage + 2);
        end

        always_ff @(posedge clk) begin
            remainders[stage + 1] <= remainder_second;
            roots[stage + 1] <= root_second;
            radicands[stage + 1] <= radicands[stage] << 4;
            tags[stage + 1] <= tags[stage];
        end

        always_ff @(posedge clk) begin
            if (!reset_n)
                valids[stage + 1] <= 1'b0;
            else
                valids[stage + 1] <= valids[stage];
        end
    end

    assign out_valid = valids[STAGES];
    assign out_tag = tags[STAGES];
    assign root = roots[STAGES];

endmodule

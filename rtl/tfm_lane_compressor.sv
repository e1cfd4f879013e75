// Lane carry-save compressor

module tfm_lane_compressor #(
    parameter int ROWS = 3,
    parameter int WIDTH = 8,
    parameter int OUTPUTS = 2
) (
    input  logic [ROWS-1:0][WIDTH-1:0]    rows,
    output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(int levels);
        int count = ROWS;
        for (int level = 0; level < levels; level++)
            count -= count / 3;
        return count;
    endfunction

    function automatic int level_count();
        int count = ROWS;
        int levels = 0;
        while (count > OUTPUTS) begin
            count -= count / 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Each level adds its rows three at a time until OUTPUTS rows are left.
    // The sum of the outputs equals the sum of the rows modulo 2^WIDTH.
    for (genvar level = 0; level < LEVELS; level++) begin : levels
        localparam int LEVEL_INPUTS = rows_after(level);
        localparam int GROUPS = LEVEL_INPUTS / 3;

        logic [LEVEL_INPUTS-1:0][WIDTH-1:0]          level_in;
        logic [LEVEL_INPUTS-GROUPS-1:0][WIDTH-1:0]   level_out;

        if (level == 0) begin : first
            assign level_in = rows;
        end else begin : later
            assign level_in = levels[level - 1].level_out;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : adders
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a = level_in[3 * group];
            assign b = level_in[3 * group + 1];
            assign c = level_in[3 * group + 2];
            assign majority = (a & b) | (a & c) | (b & c);
            assign level_out[2 * group] = a ^ b ^ c;
            assign level_out[2 * group + 1] = majority << 1;
        end

        for (genvar rest = 3 * GROUPS; rest < LEVEL_INPUTS; rest++) begin : passed
            assign level_out[rest - GROUPS] = level_in[rest];
        end
    end

    // Fewer input rows than outputs leave the top outputs at zero.
    if (LEVELS == 0) begin : none
        assign reduced = (OUTPUTS * WIDTH)'(rows);
    end else begin : some
        assign reduced = levels[LEVELS - 1].level_out;
    end

endmodule

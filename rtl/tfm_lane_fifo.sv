// Lane result FIFO

module tfm_lane_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        reserve,
    input  logic [10:0] reserve_tag,
    input  logic        fill,
    input  logic [14:0] fill_delay,
    input  logic        pop,
    output logic        room,
    output logic        head_ready,
    output logic [14:0] head_delay,
    output logic [10:0] head_tag
);

    // An entry is reserved with its slot and offset when the finish unit
    // accepts a pair, and filled in order when the delay is ready. The
    // reserved count then covers the pairs in the finish unit as well.
    logic [10:0] tags [4];
    logic [14:0] delays [4];
    logic [2:0]  reserve_pointer;
    logic [2:0]  fill_pointer;
    logic [2:0]  head_pointer;

    always_ff @(posedge clk) begin
        if (reserve)
            tags[reserve_pointer[1:0]] <= reserve_tag;
        if (fill)
            delays[fill_pointer[1:0]] <= fill_delay;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reserve_pointer <= 3'd0;
            fill_pointer <= 3'd0;
            head_pointer <= 3'd0;
        end else begin
            if (reserve)
                reserve_pointer <= reserve_pointer + 3'd1;
            if (fill)
                fill_pointer <= fill_pointer + 3'd1;
            if (pop)
                head_pointer <= head_pointer + 3'd1;
        end
    end

    assign room = reserve_pointer - head_pointer != 3'd4;
    assign head_ready = fill_pointer != head_pointer;
    assign head_delay = delays[head_pointer[1:0]];
    assign head_tag = tags[head_pointer[1:0]];

endmodule

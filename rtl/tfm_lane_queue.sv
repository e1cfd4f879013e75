// Lane job queue

module tfm_lane_queue (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        push,
    input  logic [74:0] push_job,
    input  logic        pop,
    output logic        nonempty,
    output logic [74:0] head
);

    logic [74:0] entries [8];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;

    always_ff @(posedge clk) begin
        if (push)
            entries[write_pointer] <= push_job;
    end

    // The top never sends more jobs than its credits, so a push never finds the queue full.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            count <= count + 4'(push) - 4'(pop);
        end
    end

    assign nonempty = count != 4'd0;
    assign head = entries[read_pointer];

endmodule

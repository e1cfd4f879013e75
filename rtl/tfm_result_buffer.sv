// Result buffer
module tfm_result_buffer (
    input  logic        clock,
    input  logic        reset_n,

    // results from the column stage
    input  logic        res_valid,
    input  logic [15:0] res_delay,
    input  logic        res_slot,
    input  logic [9:0]  res_offset,
    output logic        res_credit,

    // head entry for the tile writer
    output logic        head_valid,
    output logic [15:0] head_delay,
    output logic        head_slot,
    output logic [9:0]  head_offset,
    input  logic        pop
);

    localparam int ENTRY_WIDTH = 27;

    logic                   input_valid_q;
    logic [ENTRY_WIDTH-1:0] input_entry_q;
    logic [ENTRY_WIDTH-1:0] entry_q [4];
    logic [2:0]             write_pointer_q;
    logic [2:0]             read_pointer_q;
    logic                   credit_q;
    logic [ENTRY_WIDTH-1:0] head_entry;

    // Register the result at the top side
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= res_valid;
        end
    end

    always_ff @(posedge clock) begin
        input_entry_q <= {res_slot, res_offset, res_delay};
    end

    // Queue it
    // The lane holds exactly as many credits as there are entries, so a push never finds the queue full.
    always_ff @(posedge clock) begin
        if (input_valid_q) begin
            entry_q[write_pointer_q[1:0]] <= input_entry_q;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
            credit_q <= 1'b0;
        end else begin
            if (input_valid_q) begin
                write_pointer_q <= write_pointer_q + 3'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
            credit_q <= pop;
        end
    end

    // Show the head
    assign head_entry = entry_q[read_pointer_q[1:0]];
    assign head_valid = write_pointer_q != read_pointer_q;
    assign head_delay = head_entry[15:0];
    assign head_offset = head_entry[25:16];
    assign head_slot = head_entry[26];
    assign res_credit = credit_q;

endmodule

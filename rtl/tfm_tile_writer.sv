// Tile writer
module tfm_tile_writer (
    input  logic        clock,
    input  logic        reset_n,

    // results from the column stages
    input  logic [3:0]  res_valid,
    input  logic [15:0] res_delay [4],
    input  logic [3:0]  res_slot,
    input  logic [9:0]  res_offset [4],
    output logic [3:0]  res_credit,

    // tile memory port 0
    output logic [1:0]  write,
    output logic [8:0]  write_address,
    output logic [3:0]  write_mask,
    output logic [31:0] write_data,

    // delays written to each slot
    input  logic [1:0]  count_clear,
    output logic [10:0] count [2]
);

    logic [3:0]  head_valid;
    logic [15:0] head_delay [4];
    logic [3:0]  head_slot;
    logic [9:0]  head_offset [4];
    logic [3:0]  pop;

    // Buffer each lane's results
    for (genvar lane = 0; lane < 4; lane++) begin : g_buffer
        tfm_result_buffer u_buffer (
            .clock(clock),
            .reset_n(reset_n),
            .res_valid(res_valid[lane]),
            .res_delay(res_delay[lane]),
            .res_slot(res_slot[lane]),
            .res_offset(res_offset[lane]),
            .res_credit(res_credit[lane]),
            .head_valid(head_valid[lane]),
            .head_delay(head_delay[lane]),
            .head_slot(head_slot[lane]),
            .head_offset(head_offset[lane]),
            .pop(pop[lane])
        );
    end

    // Take the next buffer in turn
    logic [1:0] last_lane_q;
    logic [1:0] selected_lane;
    logic       found;

    always_comb begin
        logic [1:0] candidate;
        selected_lane = last_lane_q;
        found = 1'b0;
        for (int step = 1; step <= 4; step++) begin
            candidate = last_lane_q + step[1:0];
            if (!found && head_valid[candidate]) begin
                selected_lane = candidate;
                found = 1'b1;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            pop[lane] = found & (selected_lane == lane[1:0]);
        end
    end

    // Register the write
    logic [1:0]  write_q;
    logic [8:0]  write_address_q;
    logic        write_odd_q;
    logic [15:0] write_delay_q;
    logic [10:0] count_q [2];
    logic [9:0]  selected_offset;
    logic        selected_slot;

    assign selected_offset = head_offset[selected_lane];
    assign selected_slot = head_slot[selected_lane];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_q <= 2'd0;
            last_lane_q <= 2'd0;
            count_q[0] <= 11'd0;
            count_q[1] <= 11'd0;
        end else begin
            write_q[0] <= found & ~selected_slot;
            write_q[1] <= found & selected_slot;
            if (found) begin
                last_lane_q <= selected_lane;
            end

            // Count each write as it goes to the memory
            // A slot is cleared only after its tile has been read, long before the next tile writes to it.
            for (int slot = 0; slot < 2; slot++) begin
                if (count_clear[slot]) begin
                    count_q[slot] <= 11'd0;
                end else if (write_q[slot]) begin
                    count_q[slot] <= count_q[slot] + 11'd1;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        write_address_q <= selected_offset[9:1];
        write_odd_q <= selected_offset[0];
        write_delay_q <= head_delay[selected_lane];
    end

    // Even delays go to the low half-word
    assign write = write_q;
    assign write_address = write_address_q;
    assign write_mask = write_odd_q ? 4'b1100 : 4'b0011;
    assign write_data = {write_delay_q, write_delay_q};
    assign count = count_q;

endmodule

// Job distributor
module tfm_distributor (
    input  logic        clock,
    input  logic        reset_n,

    // frame
    input  logic        frame_start,
    input  logic [15:0] x0,
    input  logic [15:0] z0,
    input  logic [15:0] dx,
    input  logic [15:0] dz,
    input  logic [7:0]  nx_last,
    input  logic [7:0]  nz_last,
    input  logic [5:0]  ne_last,

    // element table
    output logic [5:0]  element_index,
    input  logic [31:0] element_data,
    input  logic        element_hold,

    // jobs, one valid per lane and shared fields
    output logic [3:0]  job_valid,
    output logic [15:0] job_px,
    output logic [15:0] job_pz,
    output logic [15:0] job_ex,
    output logic [15:0] job_ez,
    output logic        job_slot,
    output logic [9:0]  job_offset,
    input  logic [3:0]  job_credit,

    // tiles
    input  logic [1:0]  slot_release,
    output logic        issue_done,
    output logic [11:0] final_tile,
    output logic [9:0]  final_offset,
    output logic [10:0] final_count
);

    localparam logic [3:0] LANE_CREDITS = 4'd8;

    logic        walking_q;
    logic [5:0]  e_q;
    logic [7:0]  ix_q;
    logic [7:0]  iz_q;
    logic [15:0] px_q;
    logic [15:0] pz_q;
    logic [11:0] tile_q;
    logic [9:0]  offset_q;
    logic        tile_first_q;
    logic        tile_last_q;
    logic [1:0]  slot_owned_q;
    logic        issue_done_q;
    logic [11:0] final_tile_q;
    logic [9:0]  final_offset_q;
    logic [10:0] final_count_q;

    logic [3:0]  credit_return_q;
    logic [3:0]  credit_q [4];
    logic [3:0]  has_credit_q;
    logic [1:0]  last_lane_q;
    logic [3:0]  job_valid_q;

    // Pick the next lane with a credit
    logic       any_credit;
    logic [1:0] selected_lane;

    assign any_credit = |has_credit_q;

    always_comb begin
        logic [1:0] candidate;
        logic       found;
        selected_lane = last_lane_q;
        found = 1'b0;
        for (int step = 1; step <= 4; step++) begin
            candidate = last_lane_q + step[1:0];
            if (!found && has_credit_q[candidate]) begin
                selected_lane = candidate;
                found = 1'b1;
            end
        end
    end

    // Wait for a free tile slot and the table's read port
    logic slot_blocked;
    logic issue;

    assign slot_blocked = tile_first_q & slot_owned_q[tile_q[0]];
    assign issue = walking_q & any_credit & ~slot_blocked & ~element_hold;

    // Find the end of each loop
    logic e_last;
    logic ix_last;
    logic iz_last;
    logic frame_last;

    assign e_last = e_q == ne_last;
    assign ix_last = ix_q == nx_last;
    assign iz_last = iz_q == nz_last;
    assign frame_last = e_last & ix_last & iz_last;

    // Track the frame and the tile slots
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            walking_q <= 1'b0;
            issue_done_q <= 1'b0;
            slot_owned_q <= 2'd0;
        end else begin
            if (frame_start) begin
                walking_q <= 1'b1;
                issue_done_q <= 1'b0;
            end else if (issue && frame_last) begin
                walking_q <= 1'b0;
                issue_done_q <= 1'b1;
            end

            for (int slot = 0; slot < 2; slot++) begin
                if (slot_release[slot]) begin
                    slot_owned_q[slot] <= 1'b0;
                end else if (issue && tile_first_q && tile_q[0] == slot[0]) begin
                    slot_owned_q[slot] <= 1'b1;
                end
            end
        end
    end

    // Walk the frame, element fastest, then x, then z
    always_ff @(posedge clock) begin
        if (frame_start) begin
            e_q <= 6'd0;
            ix_q <= 8'd0;
            iz_q <= 8'd0;
            px_q <= x0;
            pz_q <= z0;
            tile_q <= 12'd0;
            offset_q <= 10'd0;
            tile_first_q <= 1'b1;
            tile_last_q <= 1'b0;
        end else if (issue) begin
            offset_q <= offset_q + 10'd1;
            tile_first_q <= tile_last_q;
            tile_last_q <= offset_q == 10'd1022;
            if (tile_last_q) begin
                tile_q <= tile_q + 12'd1;
            end

            if (!e_last) begin
                e_q <= e_q + 6'd1;
            end else begin
                e_q <= 6'd0;
                if (!ix_last) begin
                    ix_q <= ix_q + 8'd1;
                    px_q <= px_q + dx;
                end else begin
                    ix_q <= 8'd0;
                    px_q <= x0;
                    iz_q <= iz_q + 8'd1;
                    pz_q <= pz_q + dz;
                end
            end
        end
    end

    // Note the last tile for the streamer
    always_ff @(posedge clock) begin
        if (issue && frame_last) begin
            final_tile_q <= tile_q;
            final_offset_q <= offset_q;
            final_count_q <= {1'b0, offset_q} + 11'd1;
        end
    end

    // Count the credits of each lane
    // A registered flag says whether a lane has a credit, to keep the count out of the issue path.
    logic [3:0] take;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            take[lane] = issue & (selected_lane == lane[1:0]);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            credit_return_q <= 4'd0;
            job_valid_q <= 4'd0;
            last_lane_q <= 2'd0;
            has_credit_q <= 4'b1111;
            for (int lane = 0; lane < 4; lane++) begin
                credit_q[lane] <= LANE_CREDITS;
            end
        end else begin
            credit_return_q <= job_credit;
            job_valid_q <= take;
            for (int lane = 0; lane < 4; lane++) begin
                if (take[lane] && !credit_return_q[lane]) begin
                    credit_q[lane] <= credit_q[lane] - 4'd1;
                end else if (!take[lane] && credit_return_q[lane]) begin
                    credit_q[lane] <= credit_q[lane] + 4'd1;
                end
                has_credit_q[lane] <= credit_return_q[lane] | (credit_q[lane] > 4'd1) | ((credit_q[lane] == 4'd1) & ~take[lane]);
            end
            if (issue) begin
                last_lane_q <= selected_lane;
            end
        end
    end

    // Register the job fields
    logic [15:0] job_px_q;
    logic [15:0] job_pz_q;
    logic [15:0] job_ex_q;
    logic [15:0] job_ez_q;
    logic        job_slot_q;
    logic [9:0]  job_offset_q;

    always_ff @(posedge clock) begin
        job_px_q <= px_q;
        job_pz_q <= pz_q;
        job_ex_q <= element_data[15:0];
        job_ez_q <= element_data[31:16];
        job_slot_q <= tile_q[0];
        job_offset_q <= offset_q;
    end

    assign element_index = e_q;
    assign job_valid = job_valid_q;
    assign job_px = job_px_q;
    assign job_pz = job_pz_q;
    assign job_ex = job_ex_q;
    assign job_ez = job_ez_q;
    assign job_slot = job_slot_q;
    assign job_offset = job_offset_q;
    assign issue_done = issue_done_q;
    assign final_tile = final_tile_q;
    assign final_offset = final_offset_q;
    assign final_count = final_count_q;

endmodule

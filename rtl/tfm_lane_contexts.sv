// Lane thread contexts

module tfm_lane_contexts #(
    parameter int CONTEXTS = 16
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [4:0]  issue_position,
    output logic        issue_valid,
    output logic [7:0]  issue_sample,
    input  logic [4:0]  fetch_position,
    output logic [63:0] fetch_coordinates,
    input  logic [4:0]  update_position,
    input  logic        negative,
    input  logic        finish_ready,
    input  logic        queue_nonempty,
    input  logic [74:0] queue_head,
    output logic        queue_pop,
    output logic        handoff,
    output logic [10:0] handoff_tag
);

    // Job coordinates {px, pz, ex, ez}, tag {slot, offset}, bracket and probe count
    logic [63:0]         job_coordinates [CONTEXTS];
    logic [10:0]         job_tag [CONTEXTS];
    logic [7:0]          lo [CONTEXTS];
    logic [2:0]          count [CONTEXTS];
    logic [CONTEXTS-1:0] active;

    // Wheel slots to contexts
    logic [CONTEXTS-1:0] issue_select;
    logic [CONTEXTS-1:0] fetch_select;
    logic [CONTEXTS-1:0] ahead_select;

    always_comb begin
        for (int c = 0; c < CONTEXTS; c++) begin
            issue_select[c] = issue_position == 5'(c);
            fetch_select[c] = fetch_position == 5'(c);
            ahead_select[c] = update_position == 5'(c);
        end
    end

    // S0 read and mid
    logic [7:0] issue_lo;
    logic [2:0] issue_count;

    always_comb begin
        issue_valid = 1'b0;
        issue_lo = 8'd0;
        issue_count = 3'd0;
        for (int c = 0; c < CONTEXTS; c++) begin
            issue_valid |= issue_select[c] & active[c];
            issue_lo |= {8{issue_select[c]}} & lo[c];
            issue_count |= {3{issue_select[c]}} & count[c];
        end
    end

    // The bits of lo below the step are zero, so the sum lo + step is an OR.
    assign issue_sample = issue_lo | (8'd128 >> issue_count);

    // S2 read
    always_comb begin
        fetch_coordinates = 64'd0;
        for (int c = 0; c < CONTEXTS; c++)
            fetch_coordinates |= {64{fetch_select[c]}} & job_coordinates[c];
    end

    // S11 read of the context that S12 updates. Only its own S12 writes a
    // context, so the copy is still current one cycle later.
    logic [7:0]          ahead_lo;
    logic [2:0]          ahead_count;
    logic [10:0]         ahead_tag;
    logic [CONTEXTS-1:0] update_select;
    logic                update_present;
    logic                update_active;
    logic                update_finishing;
    logic [7:0]          update_lo;
    logic [2:0]          update_count;

    always_comb begin
        ahead_lo = 8'd0;
        ahead_count = 3'd0;
        ahead_tag = 11'd0;
        for (int c = 0; c < CONTEXTS; c++) begin
            ahead_lo |= {8{ahead_select[c]}} & lo[c];
            ahead_count |= {3{ahead_select[c]}} & count[c];
            ahead_tag |= {11{ahead_select[c]}} & job_tag[c];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            update_select <= '0;
            update_present <= 1'b0;
            update_active <= 1'b0;
            update_finishing <= 1'b0;
        end else begin
            update_select <= ahead_select;
            update_present <= |ahead_select;
            update_active <= |(ahead_select & active);
            update_finishing <= |(ahead_select & active) && ahead_count == 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        update_lo <= ahead_lo;
        update_count <= ahead_count;
        handoff_tag <= ahead_tag;
    end

    // S12 decision
    logic       advance;
    logic       load;
    logic       retire;
    logic [7:0] next_lo;

    assign handoff = update_finishing && finish_ready;
    assign advance = update_active && !update_finishing;
    assign load = queue_nonempty && update_present && (handoff || !update_active);
    assign retire = handoff && !queue_nonempty;
    assign queue_pop = load;
    assign next_lo = negative ? (update_lo | (8'd128 >> update_count)) : update_lo;

    // S12 write-back
    always_ff @(posedge clk) begin
        for (int c = 0; c < CONTEXTS; c++) begin
            if (update_select[c] && load) begin
                lo[c] <= 8'd0;
                count[c] <= 3'd0;
            end else if (update_select[c] && advance) begin
                lo[c] <= next_lo;
                count[c] <= update_count + 3'd1;
            end
        end
    end

    // The job word is written one cycle after S12, so that the load decision
    // drives registers rather than every job bit of every context. The context
    // reads its coordinates next in its S2, at least three cycles later.
    logic [CONTEXTS-1:0] job_write_select;
    logic [74:0]         job_write_word;

    always_ff @(posedge clk) begin
        if (!reset_n)
            job_write_select <= '0;
        else
            job_write_select <= update_select & {CONTEXTS{load}};
    end

    always_ff @(posedge clk)
        job_write_word <= queue_head;

    always_ff @(posedge clk) begin
        for (int c = 0; c < CONTEXTS; c++) begin
            if (job_write_select[c]) begin
                job_coordinates[c] <= job_write_word[74:11];
                job_tag[c] <= job_write_word[10:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            active <= '0;
        else
            for (int c = 0; c < CONTEXTS; c++)
                if (update_select[c] && (load || retire))
                    active[c] <= load;
    end

endmodule

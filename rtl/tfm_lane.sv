// Delay lane

module tfm_lane #(
    parameter int CONTEXTS = 13  // 12 to 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        job_valid,
    input  logic [15:0] job_px,
    input  logic [15:0] job_pz,
    input  logic [15:0] job_ex,
    input  logic [15:0] job_ez,
    input  logic        job_slot,
    input  logic [9:0]  job_offset,
    output logic        job_credit,
    output logic [7:0]  fetch_addr,
    output logic        fetch_read,
    input  logic [31:0] fetch_xz,
    input  logic [31:0] fetch_tangent,
    output logic        res_valid,
    output logic [15:0] res_delay,
    output logic        res_slot,
    output logic [9:0]  res_offset,
    input  logic        res_credit,
    input  logic [15:0] cfg_s1,
    input  logic [15:0] cfg_s2,
    input  logic [15:0] cfg_s1sq,
    input  logic [15:0] cfg_s2sq,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    localparam int WHEEL = (CONTEXTS > 13) ? CONTEXTS : 13;

    // Reset
    logic rst_n_pin;
    logic reset_n;

    always_ff @(posedge clk)
        rst_n_pin <= rst_n;

    // In scan mode the pin register is bypassed so that the tester drives the reset directly.
    assign reset_n = scan_mode ? rst_n : rst_n_pin;

    // Input pins
    logic        job_valid_pin;
    logic [74:0] job_pin;
    logic        res_credit_pin;
    logic [15:0] s1;
    logic [15:0] s2;
    logic [15:0] s1sq;
    logic [15:0] s2sq;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            job_valid_pin <= 1'b0;
            res_credit_pin <= 1'b0;
        end else begin
            job_valid_pin <= job_valid;
            res_credit_pin <= res_credit;
        end
    end

    always_ff @(posedge clk) begin
        job_pin <= {job_px, job_pz, job_ex, job_ez, job_slot, job_offset};
        s1 <= cfg_s1;
        s2 <= cfg_s2;
        s1sq <= cfg_s1sq;
        s2sq <= cfg_s2sq;
    end

    // Issue wheel
    logic [4:0] issue_position;
    logic [4:0] fetch_position;
    logic [4:0] update_position;

    function automatic logic [4:0] next_position(input logic [4:0] position);
        return (position == 5'(WHEEL - 1)) ? 5'd0 : position + 5'd1;
    endfunction

    // S2 and S11 trail S0 by 2 and 11 slots; S12's context is read in S11
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_position <= 5'd0;
            fetch_position <= 5'(WHEEL - 2);
            update_position <= 5'(WHEEL - 11);
        end else begin
            issue_position <= next_position(issue_position);
            fetch_position <= next_position(fetch_position);
            update_position <= next_position(update_position);
        end
    end

    // Job queue
    logic        queue_nonempty;
    logic [74:0] queue_head;
    logic        queue_pop;

    tfm_lane_queue u_queue (
        .clk      (clk),
        .reset_n  (reset_n),
        .push     (job_valid_pin),
        .push_job (job_pin),
        .pop      (queue_pop),
        .nonempty (queue_nonempty),
        .head     (queue_head)
    );

    always_ff @(posedge clk) begin
        if (!reset_n)
            job_credit <= 1'b0;
        else
            job_credit <= queue_pop;
    end

    // Contexts
    logic        issue_valid;
    logic [7:0]  issue_sample;
    logic [63:0] fetch_coordinates;
    logic        negative;
    logic        finish_ready;
    logic        handoff;
    logic [10:0] handoff_tag;

    tfm_lane_contexts #(
        .CONTEXTS (CONTEXTS)
    ) u_contexts (
        .clk               (clk),
        .reset_n           (reset_n),
        .issue_position    (issue_position),
        .issue_valid       (issue_valid),
        .issue_sample      (issue_sample),
        .fetch_position    (fetch_position),
        .fetch_coordinates (fetch_coordinates),
        .update_position   (update_position),
        .negative          (negative),
        .finish_ready      (finish_ready),
        .queue_nonempty    (queue_nonempty),
        .queue_head        (queue_head),
        .queue_pop         (queue_pop),
        .handoff           (handoff),
        .handoff_tag       (handoff_tag)
    );

    // S0 profile address
    always_ff @(posedge clk)
        fetch_addr <= issue_sample;

    always_ff @(posedge clk) begin
        if (!reset_n)
            fetch_read <= 1'b0;
        else
            fetch_read <= issue_valid;
    end

    // S2 profile data and coordinates
    logic [31:0] sample_xz;
    logic [31:0] sample_tangent;
    logic [63:0] coordinates;

    always_ff @(posedge clk) begin
        sample_xz <= fetch_xz;
        sample_tangent <= fetch_tangent;
        coordinates <= fetch_coordinates;
    end

    // S3 to S11 probe
    logic [63:0] legs;

    tfm_lane_probe u_probe (
        .clk            (clk),
        .sample_xz      (sample_xz),
        .sample_tangent (sample_tangent),
        .coordinates    (coordinates),
        .s1sq           (s1sq),
        .s2sq           (s2sq),
        .negative       (negative),
        .legs           (legs)
    );

    // Finish unit
    logic        finish_input_free;
    logic        finish_done;
    logic [14:0] finish_delay;

    tfm_lane_finish u_finish (
        .clk        (clk),
        .reset_n    (reset_n),
        .accept     (handoff),
        .legs       (legs),
        .s1         (s1),
        .s2         (s2),
        .input_free (finish_input_free),
        .done       (finish_done),
        .delay      (finish_delay)
    );

    // Result FIFO
    logic        fifo_room;
    logic        head_ready;
    logic [14:0] head_delay;
    logic [10:0] head_tag;
    logic        send;

    tfm_lane_fifo u_fifo (
        .clk         (clk),
        .reset_n     (reset_n),
        .reserve     (handoff),
        .reserve_tag (handoff_tag),
        .fill        (finish_done),
        .fill_delay  (finish_delay),
        .pop         (send),
        .room        (fifo_room),
        .head_ready  (head_ready),
        .head_delay  (head_delay),
        .head_tag    (head_tag)
    );

    assign finish_ready = finish_input_free && fifo_room;

    // Result link
    logic [2:0] result_credits;

    assign send = head_ready && result_credits != 3'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_credits <= 3'd4;
            res_valid <= 1'b0;
        end else begin
            result_credits <= result_credits + 3'(res_credit_pin) - 3'(send);
            res_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        res_delay <= {1'b0, head_delay};
        res_slot <= head_tag[10];
        res_offset <= head_tag[9:0];
    end

    assign scan_out = 4'b0000;

endmodule

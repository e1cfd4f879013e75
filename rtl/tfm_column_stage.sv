// Column link stage
module tfm_column_stage (
    input  logic        clock,
    input  logic        reset_n,

    // jobs from the top to the lane
    input  logic        top_job_valid,
    input  logic [15:0] top_job_px,
    input  logic [15:0] top_job_pz,
    input  logic [15:0] top_job_ex,
    input  logic [15:0] top_job_ez,
    input  logic        top_job_slot,
    input  logic [9:0]  top_job_offset,
    output logic        lane_job_valid,
    output logic [15:0] lane_job_px,
    output logic [15:0] lane_job_pz,
    output logic [15:0] lane_job_ex,
    output logic [15:0] lane_job_ez,
    output logic        lane_job_slot,
    output logic [9:0]  lane_job_offset,
    input  logic        lane_job_credit,
    output logic        top_job_credit,

    // results from the lane to the top
    input  logic        lane_res_valid,
    input  logic [15:0] lane_res_delay,
    input  logic        lane_res_slot,
    input  logic [9:0]  lane_res_offset,
    output logic        top_res_valid,
    output logic [15:0] top_res_delay,
    output logic        top_res_slot,
    output logic [9:0]  top_res_offset,
    input  logic        top_res_credit,
    output logic        lane_res_credit
);

    logic        job_valid_q;
    logic [15:0] job_px_q;
    logic [15:0] job_pz_q;
    logic [15:0] job_ex_q;
    logic [15:0] job_ez_q;
    logic        job_slot_q;
    logic [9:0]  job_offset_q;
    logic        job_credit_q;
    logic        res_valid_q;
    logic [15:0] res_delay_q;
    logic        res_slot_q;
    logic [9:0]  res_offset_q;
    logic        res_credit_q;

    // Register the valids and credits
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            job_valid_q <= 1'b0;
            job_credit_q <= 1'b0;
            res_valid_q <= 1'b0;
            res_credit_q <= 1'b0;
        end else begin
            job_valid_q <= top_job_valid;
            job_credit_q <= lane_job_credit;
            res_valid_q <= lane_res_valid;
            res_credit_q <= top_res_credit;
        end
    end

    // Register the fields
    always_ff @(posedge clock) begin
        job_px_q <= top_job_px;
        job_pz_q <= top_job_pz;
        job_ex_q <= top_job_ex;
        job_ez_q <= top_job_ez;
        job_slot_q <= top_job_slot;
        job_offset_q <= top_job_offset;
        res_delay_q <= lane_res_delay;
        res_slot_q <= lane_res_slot;
        res_offset_q <= lane_res_offset;
    end

    assign lane_job_valid = job_valid_q;
    assign lane_job_px = job_px_q;
    assign lane_job_pz = job_pz_q;
    assign lane_job_ex = job_ex_q;
    assign lane_job_ez = job_ez_q;
    assign lane_job_slot = job_slot_q;
    assign lane_job_offset = job_offset_q;
    assign top_job_credit = job_credit_q;
    assign top_res_valid = res_valid_q;
    assign top_res_delay = res_delay_q;
    assign top_res_slot = res_slot_q;
    assign top_res_offset = res_offset_q;
    assign lane_res_credit = res_credit_q;

endmodule

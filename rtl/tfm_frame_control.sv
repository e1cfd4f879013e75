// Frame control
module tfm_frame_control (
    input  logic        clock,
    input  logic        reset_n,

    // sequencer
    input  logic        seq_start,
    output logic        seq_ack,
    output logic        seq_busy,
    output logic        seq_done,

    // start conditions
    output logic        prof_ready,
    input  logic        profile_beat,
    input  logic        profile_valid,
    input  logic        axi_reset_n,
    input  logic        settings_invalid,

    // phase check
    input  logic        axi_phase_q,

    // status
    input  logic        clear_start_refused,
    input  logic        clear_phase_error,
    output logic        start_refused,
    output logic        phase_error,
    output logic [31:0] frames,

    // settings from the register file
    input  logic [15:0] x0,
    input  logic [15:0] z0,
    input  logic [15:0] dx,
    input  logic [15:0] dz,
    input  logic [7:0]  nx,
    input  logic [7:0]  nz,
    input  logic [5:0]  ne,
    input  logic [15:0] s1,
    input  logic [15:0] s1sq,
    input  logic [15:0] s2,
    input  logic [15:0] s2sq,

    // frame
    input  logic        frame_end,
    output logic        frame_start,
    output logic [15:0] frame_x0,
    output logic [15:0] frame_z0,
    output logic [15:0] frame_dx,
    output logic [15:0] frame_dz,
    output logic [7:0]  frame_nx_last,
    output logic [7:0]  frame_nz_last,
    output logic [5:0]  frame_ne_last,
    output logic [15:0] frame_s1,
    output logic [15:0] frame_s1sq,
    output logic [15:0] frame_s2,
    output logic [15:0] frame_s2sq
);

    logic        busy_q;
    logic        ack_q;
    logic        done_q;
    logic        prof_ready_q;
    logic        start_refused_q;
    logic        phase_error_q;
    logic        axi_phase_previous;
    logic [15:0] frames_low_q;
    logic [15:0] frames_high_q;
    logic        frames_low_full_q;
    logic [1:0]  clear_seen_q;

    logic        accept;
    logic        refused;
    logic        busy_next;
    logic        clear_refused_edge;
    logic        clear_phase_edge;

    // Accept or refuse a start
    assign accept = seq_start & ~busy_q & profile_valid & ~profile_beat & axi_reset_n & ~settings_invalid;
    assign refused = seq_start & ~busy_q & ~accept;
    assign busy_next = accept | (busy_q & ~frame_end);

    // Apply each status clear once
    // A clear request lasts one AXI cycle, which is two core cycles.
    assign clear_refused_edge = clear_start_refused & ~clear_seen_q[0];
    assign clear_phase_edge = clear_phase_error & ~clear_seen_q[1];

    // Keep the phase one cycle longer, so the check compares two registers
    always_ff @(posedge clock)
        axi_phase_previous <= axi_phase_q;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            busy_q <= 1'b0;
            ack_q <= 1'b0;
            done_q <= 1'b0;
            prof_ready_q <= 1'b0;
            start_refused_q <= 1'b0;
            phase_error_q <= 1'b0;
            clear_seen_q <= 2'd0;
        end else begin
            busy_q <= busy_next;
            ack_q <= accept;
            done_q <= busy_q & frame_end;
            prof_ready_q <= ~busy_next;
            start_refused_q <= refused | (start_refused_q & ~clear_refused_edge);
            phase_error_q <= (axi_phase_q == axi_phase_previous) | (phase_error_q & ~clear_phase_edge);
            clear_seen_q <= {clear_phase_error, clear_start_refused};
        end
    end

    // Count frames in two halves
    // Frames end at least tens of cycles apart, so the registered carry is always current.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            frames_low_q <= 16'd0;
            frames_high_q <= 16'd0;
            frames_low_full_q <= 1'b0;
        end else begin
            if (done_q) begin
                frames_low_q <= frames_low_q + 16'd1;
            end
            if (done_q && frames_low_full_q) begin
                frames_high_q <= frames_high_q + 16'd1;
            end
            frames_low_full_q <= &frames_low_q;
        end
    end

    // Copy the settings at the start
    logic [15:0] x0_q;
    logic [15:0] z0_q;
    logic [15:0] dx_q;
    logic [15:0] dz_q;
    logic [7:0]  nx_last_q;
    logic [7:0]  nz_last_q;
    logic [5:0]  ne_last_q;
    logic [15:0] s1_q;
    logic [15:0] s1sq_q;
    logic [15:0] s2_q;
    logic [15:0] s2sq_q;
    logic [7:0]  nx_last;
    logic [7:0]  nz_last;
    logic [5:0]  ne_last;

    // Count from zero
    // Only the low bits arrive, so a count of 256 (or 64) wraps to the right last index.
    assign nx_last = nx - 8'd1;
    assign nz_last = nz - 8'd1;
    assign ne_last = ne - 6'd1;

    always_ff @(posedge clock) begin
        if (accept) begin
            x0_q <= x0;
            z0_q <= z0;
            dx_q <= dx;
            dz_q <= dz;
            nx_last_q <= nx_last;
            nz_last_q <= nz_last;
            ne_last_q <= ne_last;
            s1_q <= s1;
            s1sq_q <= s1sq;
            s2_q <= s2;
            s2sq_q <= s2sq;
        end
    end

    // Drive the outputs
    assign seq_ack = ack_q;
    assign seq_busy = busy_q;
    assign seq_done = done_q;
    assign prof_ready = prof_ready_q;
    assign start_refused = start_refused_q;
    assign phase_error = phase_error_q;
    assign frames = {frames_high_q, frames_low_q};
    assign frame_start = ack_q;
    assign frame_x0 = x0_q;
    assign frame_z0 = z0_q;
    assign frame_dx = dx_q;
    assign frame_dz = dz_q;
    assign frame_nx_last = nx_last_q;
    assign frame_nz_last = nz_last_q;
    assign frame_ne_last = ne_last_q;
    assign frame_s1 = s1_q;
    assign frame_s1sq = s1sq_q;
    assign frame_s2 = s2_q;
    assign frame_s2sq = s2sq_q;

endmodule

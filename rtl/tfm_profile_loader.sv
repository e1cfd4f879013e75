// Profile loader
module tfm_profile_loader (
    input  logic        clock,
    input  logic        reset_n,

    // accepted beat
    input  logic        beat,
    input  logic        beat_last,
    input  logic [63:0] beat_data,

    // status
    output logic        profile_valid,
    output logic        loading,

    // write to all four memories
    output logic        write,
    output logic [7:0]  write_address,
    output logic [31:0] write_xz,
    output logic [31:0] write_tangent
);

    logic        profile_valid_q;
    logic        loading_q;
    logic [8:0]  count_q;
    logic        write_q;
    logic [7:0]  write_address_q;
    logic [63:0] write_data_q;

    logic [8:0]  position;
    logic        in_range;

    // Place the beat in the load
    // Beat 257 and later saturate the count at 256 and are not written.
    assign position = loading_q ? count_q : 9'd0;
    assign in_range = ~position[8];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            profile_valid_q <= 1'b0;
            loading_q <= 1'b0;
            count_q <= 9'd0;
            write_q <= 1'b0;
        end else begin
            write_q <= beat & in_range;
            if (beat) begin
                loading_q <= ~beat_last;
                profile_valid_q <= beat_last & (position == 9'd255);
                if (in_range) begin
                    count_q <= position + 9'd1;
                end
            end
        end
    end

    // Register the beat
    always_ff @(posedge clock) begin
        if (beat) begin
            write_address_q <= position[7:0];
            write_data_q <= beat_data;
        end
    end

    assign profile_valid = profile_valid_q;
    assign loading = loading_q;
    assign write = write_q;
    assign write_address = write_address_q;
    assign write_xz = write_data_q[31:0];
    assign write_tangent = write_data_q[63:32];

endmodule

// Reset synchronizer
module tfm_reset_sync (
    input  logic clock,
    input  logic port_reset_n,
    input  logic scan_mode,
    output logic reset_n
);

    logic first_q;
    logic second_q;

    // Shift the port in, no asynchronous clear
    always_ff @(posedge clock) begin
        first_q <= port_reset_n;
        second_q <= first_q;
    end

    // Hand the reset to the tester in scan mode
    assign reset_n = scan_mode ? port_reset_n : second_q;

endmodule

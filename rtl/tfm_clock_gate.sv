// Clock gate
module tfm_clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic scan_enable,
    output logic gated_clock
);

    sky130_fd_sc_hd__sdlclkp_4 u_gate (
        .GCLK(gated_clock),
        .SCE(scan_enable),
        .GATE(enable),
        .CLK(clock)
    );

endmodule

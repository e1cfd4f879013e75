// Clock gate model for the project's own simulations
module sky130_fd_sc_hd__sdlclkp_4 (
    output GCLK,
    input  SCE,
    input  GATE,
    input  CLK
);

    reg enable_latched;

    // Open the latch while the clock is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

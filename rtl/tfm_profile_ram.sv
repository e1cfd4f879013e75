// Profile memory
module tfm_profile_ram (
    input  logic        clock,

    // loader
    input  logic        load_write,
    input  logic [7:0]  load_address,
    input  logic [31:0] load_data,

    // west lane on port 0
    input  logic        west_read,
    input  logic [7:0]  west_address,
    output logic [31:0] west_data,

    // east lane on port 1
    input  logic        east_read,
    input  logic [7:0]  east_address,
    output logic [31:0] east_data
);

    logic       port0_select_n;
    logic       port0_write_n;
    logic [7:0] port0_address;

    // Share port 0 between the loader and the west lane
    // The loader only writes while no frame runs, so it simply takes priority.
    assign port0_select_n = ~(load_write | west_read);
    assign port0_write_n = ~load_write;
    assign port0_address = load_write ? load_address : west_address;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clock),
        .csb0(port0_select_n),
        .web0(port0_write_n),
        .wmask0(4'b1111),
        .addr0(port0_address),
        .din0(load_data),
        .dout0(west_data),
        .clk1(clock),
        .csb1(~east_read),
        .addr1(east_address),
        .dout1(east_data)
    );

endmodule

// Tile memory
module tfm_tile_ram (
    input  logic        clock,

    // tile writer on port 0
    input  logic        write,
    input  logic [8:0]  write_address,
    input  logic [3:0]  write_mask,
    input  logic [31:0] write_data,

    // tile streamer on port 1
    input  logic        read,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] unused_port0_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0(clock),
        .csb0(~write),
        .web0(1'b0),
        .wmask0(write_mask),
        .addr0(write_address),
        .din0(write_data),
        .dout0(unused_port0_data),
        .clk1(clock),
        .csb1(~read),
        .addr1(read_address),
        .dout1(read_data)
    );

endmodule

// Cycle model of sky130_sram_2kbyte_1rw1r_32x512_8
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input              clk0,
    input              csb0,
    input              web0,
    input      [3:0]   wmask0,
    input      [8:0]   addr0,
    input      [31:0]  din0,
    output reg [31:0]  dout0,
    input              clk1,
    input              csb1,
    input      [8:0]   addr1,
    output reg [31:0]  dout1
);

    reg [31:0] mem [0:511];

    reg         csb0_reg;
    reg         web0_reg;
    reg [3:0]   wmask0_reg;
    reg [8:0]   addr0_reg;
    reg [31:0]  din0_reg;
    reg         csb1_reg;
    reg [8:0]   addr1_reg;

    // Latch the inputs and drop the old read data
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        dout0 <= 32'hdead_beef ^ {23'd0, addr0};
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        dout1 <= 32'hbeef_dead ^ {23'd0, addr1};
    end

    // Write and read after the falling edge, as the macro does
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg)
            dout0 <= mem[addr0_reg];
    end

    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= mem[addr1_reg];
    end

endmodule

// AXI4-Lite register file
module tfm_register_file (
    input  logic        clock,
    input  logic        reset_n,

    // AXI4-Lite slave
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // core status
    input  logic        busy,
    input  logic        profile_valid,
    input  logic        loading,
    input  logic        start_refused,
    input  logic        phase_error,
    input  logic [31:0] frames,
    output logic        clear_start_refused,
    output logic        clear_phase_error,

    // settings
    output logic [15:0] x0,
    output logic [15:0] z0,
    output logic [15:0] dx,
    output logic [15:0] dz,
    output logic [8:0]  nx,
    output logic [8:0]  nz,
    output logic [6:0]  ne,
    output logic [15:0] s1,
    output logic [15:0] s1sq,
    output logic [15:0] s2,
    output logic [15:0] s2sq,
    output logic        settings_invalid,

    // element table
    input  logic [5:0]  element_index,
    output logic [31:0] element_data,
    output logic        element_hold,
    input  logic [31:0] element_word,
    input  logic        axi_first
);

    localparam logic [31:0] ID_VALUE = 32'h54464D01;

    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_STATUS = 10'h001;
    localparam logic [9:0] WORD_FRAMES = 10'h002;
    localparam logic [9:0] WORD_ORIGIN = 10'h004;
    localparam logic [9:0] WORD_STEP = 10'h005;
    localparam logic [9:0] WORD_SIZE = 10'h006;
    localparam logic [9:0] WORD_ELEMENTS = 10'h007;
    localparam logic [9:0] WORD_WEDGE = 10'h008;
    localparam logic [9:0] WORD_PART = 10'h009;
    localparam logic [3:0] TABLE_PAGE = 4'h1;
    localparam logic [31:0] SIZE_MASK = 32'h01FF_01FF;
    localparam logic [31:0] ELEMENTS_MASK = 32'h0000_007F;

    logic        write_ready_q;
    logic        write_valid_q;
    logic        write_error_q;
    logic        read_ready_q;
    logic        read_valid_q;
    logic        read_error_q;
    logic [31:0] read_data_q;
    logic        table_read_q;
    logic [5:0]  table_index_q;
    logic        clear_start_refused_q;
    logic        clear_phase_error_q;

    logic [31:0] origin_q;
    logic [31:0] step_q;
    logic [31:0] size_q;
    logic [31:0] elements_q;
    logic [31:0] wedge_q;
    logic [31:0] part_q;
    logic [31:0] element_q [64];

    logic [31:0] status_value;

    // Merge a write under its byte strobes
    function automatic logic [31:0] merge_bytes(
        input logic [31:0] old_value,
        input logic [31:0] new_value,
        input logic [3:0]  strobes
    );
        logic [31:0] merged;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            merged[byte_index * 8 +: 8] = strobes[byte_index] ? new_value[byte_index * 8 +: 8] : old_value[byte_index * 8 +: 8];
        end
        return merged;
    endfunction

    // Collect the status
    assign status_value = {26'd0, phase_error, settings_invalid, start_refused, loading, profile_valid, busy};

    // Check the grid and element counts
    always_comb begin
        settings_invalid = 1'b0;
        if (nx == 9'd0 || nx > 9'd256) begin
            settings_invalid = 1'b1;
        end
        if (nz == 9'd0 || nz > 9'd256) begin
            settings_invalid = 1'b1;
        end
        if (ne == 7'd0 || ne > 7'd64) begin
            settings_invalid = 1'b1;
        end
    end

    // Decode the write
    logic       write_taken;
    logic [9:0] write_word;
    logic       write_aligned;
    logic       write_status;
    logic       write_setting;
    logic       write_table;
    logic       write_error;
    logic       write_apply;

    assign write_taken = write_ready_q & axi_awvalid & axi_wvalid;
    assign write_word = axi_awaddr[11:2];
    assign write_aligned = axi_awaddr[1:0] == 2'd0;
    assign write_status = write_aligned & (write_word == WORD_STATUS);
    assign write_setting = write_aligned & (write_word >= WORD_ORIGIN) & (write_word <= WORD_PART);
    assign write_table = write_aligned & (write_word[9:6] == TABLE_PAGE);
    assign write_error = ~write_status & ~((write_setting | write_table) & ~busy);
    assign write_apply = write_taken & ~write_error;

    // Decode the read
    logic       read_taken;
    logic [9:0] read_word;
    logic       read_aligned;
    logic [31:0] read_value;
    logic       read_error;

    assign read_taken = read_ready_q & axi_arvalid;
    assign read_word = axi_araddr[11:2];
    assign read_aligned = axi_araddr[1:0] == 2'd0;

    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        if (!read_aligned) begin
            read_error = 1'b1;
        end else if (read_word[9:6] == TABLE_PAGE) begin
            read_value = element_word;
        end else begin
            case (read_word)
                WORD_ID: read_value = ID_VALUE;
                WORD_STATUS: read_value = status_value;
                WORD_FRAMES: read_value = frames;
                WORD_ORIGIN: read_value = origin_q;
                WORD_STEP: read_value = step_q;
                WORD_SIZE: read_value = size_q;
                WORD_ELEMENTS: read_value = elements_q;
                WORD_WEDGE: read_value = wedge_q;
                WORD_PART: read_value = part_q;
                default: read_error = 1'b1;
            endcase
        end
    end

    // Open a read
    logic read_opening;

    assign read_opening = axi_arvalid & ~read_ready_q & (~read_valid_q | axi_rready);

    // Run the handshakes
    // Ready is registered, so it rises in the AXI cycle after the valids are seen.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_ready_q <= 1'b0;
            write_valid_q <= 1'b0;
            write_error_q <= 1'b0;
            read_ready_q <= 1'b0;
            table_read_q <= 1'b0;
            read_valid_q <= 1'b0;
            read_error_q <= 1'b0;
            read_data_q <= 32'd0;
            clear_start_refused_q <= 1'b0;
            clear_phase_error_q <= 1'b0;
        end else begin
            write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & (~write_valid_q | axi_bready);
            if (write_taken) begin
                write_valid_q <= 1'b1;
                write_error_q <= write_error;
            end else if (axi_bready) begin
                write_valid_q <= 1'b0;
            end

            read_ready_q <= read_opening;
            table_read_q <= read_opening & read_aligned & (read_word[9:6] == TABLE_PAGE);
            if (read_taken) begin
                read_valid_q <= 1'b1;
                read_error_q <= read_error;
                read_data_q <= read_value;
            end else if (axi_rready) begin
                read_valid_q <= 1'b0;
            end

            clear_start_refused_q <= write_taken & write_status & axi_wstrb[0] & axi_wdata[3];
            clear_phase_error_q <= write_taken & write_status & axi_wstrb[0] & axi_wdata[5];
        end
    end

    // Note the table word of an opening read
    // The address is stable from the opening to the handshake, so the table read can use a registered index.
    always_ff @(posedge clock) begin
        if (read_opening) begin
            table_index_q <= read_word[5:0];
        end
    end

    // Write the settings
    // Bits outside the grid and element fields are masked, so they read 0.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            origin_q <= 32'd0;
            step_q <= 32'd0;
            size_q <= 32'd0;
            elements_q <= 32'd0;
            wedge_q <= 32'd0;
            part_q <= 32'd0;
        end else if (write_apply) begin
            case (write_word)
                WORD_ORIGIN: origin_q <= merge_bytes(origin_q, axi_wdata, axi_wstrb);
                WORD_STEP: step_q <= merge_bytes(step_q, axi_wdata, axi_wstrb);
                WORD_SIZE: size_q <= merge_bytes(size_q, axi_wdata, axi_wstrb) & SIZE_MASK;
                WORD_ELEMENTS: elements_q <= merge_bytes(elements_q, axi_wdata, axi_wstrb) & ELEMENTS_MASK;
                WORD_WEDGE: wedge_q <= merge_bytes(wedge_q, axi_wdata, axi_wstrb);
                WORD_PART: part_q <= merge_bytes(part_q, axi_wdata, axi_wstrb);
                default: ;
            endcase
        end
    end

    // Write the element table, kept through reset
    always_ff @(posedge clock) begin
        for (int index = 0; index < 64; index++) begin
            if (write_apply && write_table && write_word[5:0] == index[5:0]) begin
                element_q[index] <= merge_bytes(element_q[index], axi_wdata, axi_wstrb);
            end
        end
    end

    // Drive the ports
    assign axi_awready = write_ready_q;
    assign axi_wready = write_ready_q;
    assign axi_bvalid = write_valid_q;
    assign axi_bresp = {write_error_q, 1'b0};
    assign axi_arready = read_ready_q;
    assign axi_rvalid = read_valid_q;
    assign axi_rdata = read_data_q;
    assign axi_rresp = {read_error_q, 1'b0};

    assign clear_start_refused = clear_start_refused_q;
    assign clear_phase_error = clear_phase_error_q;

    assign x0 = origin_q[15:0];
    assign z0 = origin_q[31:16];
    assign dx = step_q[15:0];
    assign dz = step_q[31:16];
    assign nx = size_q[8:0];
    assign nz = size_q[24:16];
    assign ne = elements_q[6:0];
    assign s1 = wedge_q[15:0];
    assign s1sq = wedge_q[31:16];
    assign s2 = part_q[15:0];
    assign s2sq = part_q[31:16];

    // Share the table's read port
    // A table read takes the port in the first core cycle of its handshake cycle, and the distributor
    // holds its issue for that cycle. The distributor's job fields register the port in every core
    // cycle, so the read data comes from them at the end of the handshake cycle. With the AXI clock
    // stopped, axi_first stays low, so a read left waiting never holds the distributor.
    logic       table_select;
    logic [5:0] table_index;

    assign table_select = table_read_q & axi_first;
    assign table_index = table_select ? table_index_q : element_index;
    assign element_data = element_q[table_index];
    assign element_hold = table_select;

endmodule

// Delay generator top level
module tfm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_aresetn,
    input  logic        axi_phase,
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
    input  logic        seq_start,
    output logic        seq_ack,
    output logic        seq_busy,
    output logic        seq_done,
    input  logic        prof_valid,
    output logic        prof_ready,
    input  logic [63:0] prof_data,
    input  logic        prof_last,
    output logic        tile_valid,
    input  logic        tile_ready,
    output logic [31:0] tile_data,
    output logic        tile_last,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // AXI clock
    // The registered phase, inverted, equals the phase of the next cycle while it alternates.
    logic axi_phase_q;
    logic axi_clk;

    always_ff @(posedge clk) begin
        axi_phase_q <= axi_phase;
    end

    // Mark the first core cycle of each AXI cycle
    logic axi_first_q;

    always_ff @(posedge clk) begin
        axi_first_q <= ~axi_phase_q;
    end

    tfm_clock_gate u_axi_clock_gate (
        .clock(clk),
        .enable(~axi_phase_q),
        .scan_enable(scan_en),
        .gated_clock(axi_clk)
    );

    // Resets
    logic       core_reset_n;
    logic       axi_reset_n;
    logic [3:0] lane_reset_n_q;

    tfm_reset_sync u_core_reset_sync (
        .clock(clk),
        .port_reset_n(rst_n),
        .scan_mode(scan_mode),
        .reset_n(core_reset_n)
    );

    tfm_reset_sync u_axi_reset_sync (
        .clock(axi_clk),
        .port_reset_n(axi_aresetn),
        .scan_mode(scan_mode),
        .reset_n(axi_reset_n)
    );

    always_ff @(posedge clk) begin
        lane_reset_n_q <= {4{core_reset_n}};
    end

    // Register file
    logic        busy;
    logic        profile_valid;
    logic        loading;
    logic        start_refused;
    logic        phase_error;
    logic [31:0] frames;
    logic        clear_start_refused;
    logic        clear_phase_error;
    logic [15:0] x0;
    logic [15:0] z0;
    logic [15:0] dx;
    logic [15:0] dz;
    logic [8:0]  nx;
    logic [8:0]  nz;
    logic [6:0]  ne;
    logic [15:0] s1;
    logic [15:0] s1sq;
    logic [15:0] s2;
    logic [15:0] s2sq;
    logic        settings_invalid;
    logic [5:0]  element_index;
    logic [31:0] element_data;
    logic        element_hold;
    logic [15:0] job_ex;
    logic [15:0] job_ez;

    tfm_register_file u_register_file (
        .clock(axi_clk),
        .reset_n(axi_reset_n),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr(axi_awaddr),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_bresp(axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr(axi_araddr),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .busy(busy),
        .profile_valid(profile_valid),
        .loading(loading),
        .start_refused(start_refused),
        .phase_error(phase_error),
        .frames(frames),
        .clear_start_refused(clear_start_refused),
        .clear_phase_error(clear_phase_error),
        .x0(x0),
        .z0(z0),
        .dx(dx),
        .dz(dz),
        .nx(nx),
        .nz(nz),
        .ne(ne),
        .s1(s1),
        .s1sq(s1sq),
        .s2(s2),
        .s2sq(s2sq),
        .settings_invalid(settings_invalid),
        .element_index(element_index),
        .element_data(element_data),
        .element_hold(element_hold),
        .element_word({job_ez, job_ex}),
        .axi_first(axi_first_q)
    );

    // Frame control
    logic        profile_beat;
    logic        frame_start;
    logic        frame_end;
    logic [15:0] frame_x0;
    logic [15:0] frame_z0;
    logic [15:0] frame_dx;
    logic [15:0] frame_dz;
    logic [7:0]  frame_nx_last;
    logic [7:0]  frame_nz_last;
    logic [5:0]  frame_ne_last;
    logic [15:0] frame_s1;
    logic [15:0] frame_s1sq;
    logic [15:0] frame_s2;
    logic [15:0] frame_s2sq;
    logic [2:0]  unused_count_high;

    assign profile_beat = prof_valid & prof_ready;

    // Pass the counts without their top bits
    // Frame control counts from the last index, so 256 and 64 wrap to 255 and 63 as required.
    assign unused_count_high = {nx[8], nz[8], ne[6]};

    tfm_frame_control u_frame_control (
        .clock(clk),
        .reset_n(core_reset_n),
        .seq_start(seq_start),
        .seq_ack(seq_ack),
        .seq_busy(busy),
        .seq_done(seq_done),
        .prof_ready(prof_ready),
        .profile_beat(profile_beat),
        .profile_valid(profile_valid),
        .axi_reset_n(axi_reset_n),
        .settings_invalid(settings_invalid),
        .axi_phase_q(axi_phase_q),
        .clear_start_refused(clear_start_refused),
        .clear_phase_error(clear_phase_error),
        .start_refused(start_refused),
        .phase_error(phase_error),
        .frames(frames),
        .x0(x0),
        .z0(z0),
        .dx(dx),
        .dz(dz),
        .nx(nx[7:0]),
        .nz(nz[7:0]),
        .ne(ne[5:0]),
        .s1(s1),
        .s1sq(s1sq),
        .s2(s2),
        .s2sq(s2sq),
        .frame_end(frame_end),
        .frame_start(frame_start),
        .frame_x0(frame_x0),
        .frame_z0(frame_z0),
        .frame_dx(frame_dx),
        .frame_dz(frame_dz),
        .frame_nx_last(frame_nx_last),
        .frame_nz_last(frame_nz_last),
        .frame_ne_last(frame_ne_last),
        .frame_s1(frame_s1),
        .frame_s1sq(frame_s1sq),
        .frame_s2(frame_s2),
        .frame_s2sq(frame_s2sq)
    );

    assign seq_busy = busy;

    // Profile loader
    logic        load_write;
    logic [7:0]  load_address;
    logic [31:0] load_xz;
    logic [31:0] load_tangent;

    tfm_profile_loader u_profile_loader (
        .clock(clk),
        .reset_n(core_reset_n),
        .beat(profile_beat),
        .beat_last(prof_last),
        .beat_data(prof_data),
        .profile_valid(profile_valid),
        .loading(loading),
        .write(load_write),
        .write_address(load_address),
        .write_xz(load_xz),
        .write_tangent(load_tangent)
    );

    // Distributor
    logic [3:0]  job_valid;
    logic [15:0] job_px;
    logic [15:0] job_pz;
    logic        job_slot;
    logic [9:0]  job_offset;
    logic [3:0]  job_credit;
    logic [1:0]  slot_release;
    logic        issue_done;
    logic [11:0] final_tile;
    logic [9:0]  final_offset;
    logic [10:0] final_count;

    tfm_distributor u_distributor (
        .clock(clk),
        .reset_n(core_reset_n),
        .frame_start(frame_start),
        .x0(frame_x0),
        .z0(frame_z0),
        .dx(frame_dx),
        .dz(frame_dz),
        .nx_last(frame_nx_last),
        .nz_last(frame_nz_last),
        .ne_last(frame_ne_last),
        .element_index(element_index),
        .element_data(element_data),
        .element_hold(element_hold),
        .job_valid(job_valid),
        .job_px(job_px),
        .job_pz(job_pz),
        .job_ex(job_ex),
        .job_ez(job_ez),
        .job_slot(job_slot),
        .job_offset(job_offset),
        .job_credit(job_credit),
        .slot_release(slot_release),
        .issue_done(issue_done),
        .final_tile(final_tile),
        .final_offset(final_offset),
        .final_count(final_count)
    );

    // Column link stages
    logic        lane_job_valid [4];
    logic [15:0] lane_job_px [4];
    logic [15:0] lane_job_pz [4];
    logic [15:0] lane_job_ex [4];
    logic [15:0] lane_job_ez [4];
    logic        lane_job_slot [4];
    logic [9:0]  lane_job_offset [4];
    logic        lane_job_credit [4];
    logic        lane_res_valid [4];
    logic [15:0] lane_res_delay [4];
    logic        lane_res_slot [4];
    logic [9:0]  lane_res_offset [4];
    logic        lane_res_credit [4];
    logic [3:0]  res_valid;
    logic [15:0] res_delay [4];
    logic [3:0]  res_slot;
    logic [9:0]  res_offset [4];
    logic [3:0]  res_credit;

    for (genvar lane = 0; lane < 4; lane++) begin : g_column
        tfm_column_stage u_column (
            .clock(clk),
            .reset_n(core_reset_n),
            .top_job_valid(job_valid[lane]),
            .top_job_px(job_px),
            .top_job_pz(job_pz),
            .top_job_ex(job_ex),
            .top_job_ez(job_ez),
            .top_job_slot(job_slot),
            .top_job_offset(job_offset),
            .lane_job_valid(lane_job_valid[lane]),
            .lane_job_px(lane_job_px[lane]),
            .lane_job_pz(lane_job_pz[lane]),
            .lane_job_ex(lane_job_ex[lane]),
            .lane_job_ez(lane_job_ez[lane]),
            .lane_job_slot(lane_job_slot[lane]),
            .lane_job_offset(lane_job_offset[lane]),
            .lane_job_credit(lane_job_credit[lane]),
            .top_job_credit(job_credit[lane]),
            .lane_res_valid(lane_res_valid[lane]),
            .lane_res_delay(lane_res_delay[lane]),
            .lane_res_slot(lane_res_slot[lane]),
            .lane_res_offset(lane_res_offset[lane]),
            .top_res_valid(res_valid[lane]),
            .top_res_delay(res_delay[lane]),
            .top_res_slot(res_slot[lane]),
            .top_res_offset(res_offset[lane]),
            .top_res_credit(res_credit[lane]),
            .lane_res_credit(lane_res_credit[lane])
        );
    end

    // Lanes
    logic [7:0]  fetch_address [4];
    logic        fetch_read [4];
    logic [31:0] fetch_xz [4];
    logic [31:0] fetch_tangent [4];

    // Lane 0, north-west
    tfm_lane u_lane0 (
        .clk(clk),
        .rst_n(lane_reset_n_q[0]),
        .job_valid(lane_job_valid[0]),
        .job_px(lane_job_px[0]),
        .job_pz(lane_job_pz[0]),
        .job_ex(lane_job_ex[0]),
        .job_ez(lane_job_ez[0]),
        .job_slot(lane_job_slot[0]),
        .job_offset(lane_job_offset[0]),
        .job_credit(lane_job_credit[0]),
        .fetch_addr(fetch_address[0]),
        .fetch_read(fetch_read[0]),
        .fetch_xz(fetch_xz[0]),
        .fetch_tangent(fetch_tangent[0]),
        .res_valid(lane_res_valid[0]),
        .res_delay(lane_res_delay[0]),
        .res_slot(lane_res_slot[0]),
        .res_offset(lane_res_offset[0]),
        .res_credit(lane_res_credit[0]),
        .cfg_s1(frame_s1),
        .cfg_s2(frame_s2),
        .cfg_s1sq(frame_s1sq),
        .cfg_s2sq(frame_s2sq),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    // Lane 1, north-east
    tfm_lane u_lane1 (
        .clk(clk),
        .rst_n(lane_reset_n_q[1]),
        .job_valid(lane_job_valid[1]),
        .job_px(lane_job_px[1]),
        .job_pz(lane_job_pz[1]),
        .job_ex(lane_job_ex[1]),
        .job_ez(lane_job_ez[1]),
        .job_slot(lane_job_slot[1]),
        .job_offset(lane_job_offset[1]),
        .job_credit(lane_job_credit[1]),
        .fetch_addr(fetch_address[1]),
        .fetch_read(fetch_read[1]),
        .fetch_xz(fetch_xz[1]),
        .fetch_tangent(fetch_tangent[1]),
        .res_valid(lane_res_valid[1]),
        .res_delay(lane_res_delay[1]),
        .res_slot(lane_res_slot[1]),
        .res_offset(lane_res_offset[1]),
        .res_credit(lane_res_credit[1]),
        .cfg_s1(frame_s1),
        .cfg_s2(frame_s2),
        .cfg_s1sq(frame_s1sq),
        .cfg_s2sq(frame_s2sq),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    // Lane 2, south-west
    tfm_lane u_lane2 (
        .clk(clk),
        .rst_n(lane_reset_n_q[2]),
        .job_valid(lane_job_valid[2]),
        .job_px(lane_job_px[2]),
        .job_pz(lane_job_pz[2]),
        .job_ex(lane_job_ex[2]),
        .job_ez(lane_job_ez[2]),
        .job_slot(lane_job_slot[2]),
        .job_offset(lane_job_offset[2]),
        .job_credit(lane_job_credit[2]),
        .fetch_addr(fetch_address[2]),
        .fetch_read(fetch_read[2]),
        .fetch_xz(fetch_xz[2]),
        .fetch_tangent(fetch_tangent[2]),
        .res_valid(lane_res_valid[2]),
        .res_delay(lane_res_delay[2]),
        .res_slot(lane_res_slot[2]),
        .res_offset(lane_res_offset[2]),
        .res_credit(lane_res_credit[2]),
        .cfg_s1(frame_s1),
        .cfg_s2(frame_s2),
        .cfg_s1sq(frame_s1sq),
        .cfg_s2sq(frame_s2sq),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // Lane 3, south-east
    tfm_lane u_lane3 (
        .clk(clk),
        .rst_n(lane_reset_n_q[3]),
        .job_valid(lane_job_valid[3]),
        .job_px(lane_job_px[3]),
        .job_pz(lane_job_pz[3]),
        .job_ex(lane_job_ex[3]),
        .job_ez(lane_job_ez[3]),
        .job_slot(lane_job_slot[3]),
        .job_offset(lane_job_offset[3]),
        .job_credit(lane_job_credit[3]),
        .fetch_addr(fetch_address[3]),
        .fetch_read(fetch_read[3]),
        .fetch_xz(fetch_xz[3]),
        .fetch_tangent(fetch_tangent[3]),
        .res_valid(lane_res_valid[3]),
        .res_delay(lane_res_delay[3]),
        .res_slot(lane_res_slot[3]),
        .res_offset(lane_res_offset[3]),
        .res_credit(lane_res_credit[3]),
        .cfg_s1(frame_s1),
        .cfg_s2(frame_s2),
        .cfg_s1sq(frame_s1sq),
        .cfg_s2sq(frame_s2sq),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16])
    );

    // Profile memories, copy 0 for lanes 0 and 1, copy 1 for lanes 2 and 3
    tfm_profile_ram u_profile_xz0 (
        .clock(clk),
        .load_write(load_write),
        .load_address(load_address),
        .load_data(load_xz),
        .west_read(fetch_read[0]),
        .west_address(fetch_address[0]),
        .west_data(fetch_xz[0]),
        .east_read(fetch_read[1]),
        .east_address(fetch_address[1]),
        .east_data(fetch_xz[1])
    );

    tfm_profile_ram u_profile_tangent0 (
        .clock(clk),
        .load_write(load_write),
        .load_address(load_address),
        .load_data(load_tangent),
        .west_read(fetch_read[0]),
        .west_address(fetch_address[0]),
        .west_data(fetch_tangent[0]),
        .east_read(fetch_read[1]),
        .east_address(fetch_address[1]),
        .east_data(fetch_tangent[1])
    );

    tfm_profile_ram u_profile_xz1 (
        .clock(clk),
        .load_write(load_write),
        .load_address(load_address),
        .load_data(load_xz),
        .west_read(fetch_read[2]),
        .west_address(fetch_address[2]),
        .west_data(fetch_xz[2]),
        .east_read(fetch_read[3]),
        .east_address(fetch_address[3]),
        .east_data(fetch_xz[3])
    );

    tfm_profile_ram u_profile_tangent1 (
        .clock(clk),
        .load_write(load_write),
        .load_address(load_address),
        .load_data(load_tangent),
        .west_read(fetch_read[2]),
        .west_address(fetch_address[2]),
        .west_data(fetch_tangent[2]),
        .east_read(fetch_read[3]),
        .east_address(fetch_address[3]),
        .east_data(fetch_tangent[3])
    );

    // Tile writer
    logic [1:0]  tile_write;
    logic [8:0]  tile_write_address;
    logic [3:0]  tile_write_mask;
    logic [31:0] tile_write_data;
    logic [1:0]  count_clear;
    logic [10:0] count [2];

    tfm_tile_writer u_tile_writer (
        .clock(clk),
        .reset_n(core_reset_n),
        .res_valid(res_valid),
        .res_delay(res_delay),
        .res_slot(res_slot),
        .res_offset(res_offset),
        .res_credit(res_credit),
        .write(tile_write),
        .write_address(tile_write_address),
        .write_mask(tile_write_mask),
        .write_data(tile_write_data),
        .count_clear(count_clear),
        .count(count)
    );

    // Tile memories, even tiles in u_tile0
    logic [1:0]  tile_read;
    logic [8:0]  tile_read_address;
    logic [31:0] tile_read_data [2];

    tfm_tile_ram u_tile0 (
        .clock(clk),
        .write(tile_write[0]),
        .write_address(tile_write_address),
        .write_mask(tile_write_mask),
        .write_data(tile_write_data),
        .read(tile_read[0]),
        .read_address(tile_read_address),
        .read_data(tile_read_data[0])
    );

    tfm_tile_ram u_tile1 (
        .clock(clk),
        .write(tile_write[1]),
        .write_address(tile_write_address),
        .write_mask(tile_write_mask),
        .write_data(tile_write_data),
        .read(tile_read[1]),
        .read_address(tile_read_address),
        .read_data(tile_read_data[1])
    );

    // Tile streamer
    tfm_tile_streamer u_tile_streamer (
        .clock(clk),
        .reset_n(core_reset_n),
        .frame_start(frame_start),
        .frame_end(frame_end),
        .count(count),
        .count_clear(count_clear),
        .slot_release(slot_release),
        .issue_done(issue_done),
        .final_tile(final_tile),
        .final_offset(final_offset),
        .final_count(final_count),
        .read(tile_read),
        .read_address(tile_read_address),
        .read_data(tile_read_data),
        .tile_valid(tile_valid),
        .tile_ready(tile_ready),
        .tile_data(tile_data),
        .tile_last(tile_last)
    );

    // Scan chains of the top, tied low until scan is inserted
    logic [3:0] unused_scan_in;

    assign unused_scan_in = scan_in[3:0];
    assign scan_out[3:0] = 4'd0;

endmodule

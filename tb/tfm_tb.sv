// Top-level testbench for tfm
`timescale 1ns / 1ps

module tfm_tb;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_FRAMES      = 12'h008;
    localparam logic [11:0] ADDR_GRID_ORIGIN = 12'h010;
    localparam logic [11:0] ADDR_GRID_SIZE   = 12'h018;
    localparam logic [11:0] ADDR_ELEMENTS    = 12'h01C;
    localparam logic [11:0] ADDR_WEDGE       = 12'h020;
    localparam logic [11:0] ADDR_ELEMENT     = 12'h100;

    localparam logic [31:0] ID_VALUE = 32'h54464D01;

    localparam logic [31:0] BUSY             = 32'h01;
    localparam logic [31:0] PROFILE_VALID    = 32'h02;
    localparam logic [31:0] LOADING          = 32'h04;
    localparam logic [31:0] START_REFUSED    = 32'h08;
    localparam logic [31:0] SETTINGS_INVALID = 32'h10;
    localparam logic [31:0] PHASE_ERROR      = 32'h20;
    localparam logic [31:0] ALL_BITS         = 32'hFFFF_FFFF;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int FRAME_CYCLE_LIMIT = 34000;
    localparam int MAX_DELAYS        = 65536;

    // Run options
    real         period_ns = 10.0;
    real         drive_ns  = 1.0;
    string       test_name = "";
    string       case_dir  = "tests/cases";
    int unsigned seed      = 1;

    // Clocks
    logic   clk        = 0;
    logic   master_clk = 0;
    longint cycle      = 0;
    longint axi_cycle  = 0;

    // DUT ports
    logic        rst_n       = 0;
    logic        axi_aresetn = 0;
    logic        axi_phase   = 0;
    logic        axi_awvalid = 0;
    logic        axi_awready;
    logic [11:0] axi_awaddr  = 0;
    logic        axi_wvalid  = 0;
    logic        axi_wready;
    logic [31:0] axi_wdata   = 0;
    logic [3:0]  axi_wstrb   = 0;
    logic        axi_bvalid;
    logic        axi_bready  = 0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 0;
    logic        axi_arready;
    logic [11:0] axi_araddr  = 0;
    logic        axi_rvalid;
    logic        axi_rready  = 0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        seq_start   = 0;
    logic        seq_ack;
    logic        seq_busy;
    logic        seq_done;
    logic        prof_valid  = 0;
    logic        prof_ready;
    logic [63:0] prof_data   = 0;
    logic        prof_last   = 0;
    logic        tile_valid;
    logic        tile_ready  = 1;
    logic [31:0] tile_data;
    logic        tile_last;
    logic        scan_en     = 0;
    logic        scan_mode   = 0;
    logic [19:0] scan_in     = 0;
    logic [19:0] scan_out;

    tfm dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .axi_aresetn (axi_aresetn),
        .axi_phase   (axi_phase),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .seq_start   (seq_start),
        .seq_ack     (seq_ack),
        .seq_busy    (seq_busy),
        .seq_done    (seq_done),
        .prof_valid  (prof_valid),
        .prof_ready  (prof_ready),
        .prof_data   (prof_data),
        .prof_last   (prof_last),
        .tile_valid  (tile_valid),
        .tile_ready  (tile_ready),
        .tile_data   (tile_data),
        .tile_last   (tile_last),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Reporting
    int errors = 0;

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // Stop a failed run with a non-zero exit code
    function automatic void stop_failed();
        $display("BENCH FAIL");
        $fatal(1, "test %s failed with %0d errors", test_name, errors);
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("[%0d] ERROR %s", cycle, message);
        if (errors >= 25) begin
            note($sformatf("stopping after %0d errors", errors));
            stop_failed();
        end
    endfunction

    function automatic void fatal(string message);
        errors++;
        $display("[%0d] ERROR %s", cycle, message);
        stop_failed();
    endfunction

    // Random numbers
    function automatic int unsigned xorshift(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    int unsigned ready_rng    = 32'h2545_F491;
    int unsigned stimulus_rng = 32'h9E37_79B9;

    function automatic int stimulus_below(int limit);
        return int'(xorshift(stimulus_rng) % limit);
    endfunction

    // Generate the core clock and the master's AXI clock
    // The master's clock rises at the end of every core cycle with axi_phase
    // high, which is where the DUT's gated axi_clk rises while the phase
    // alternates.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        drive_ns = period_ns / 10.0;
        forever begin
            #(period_ns / 2.0);
            cycle++;
            if (axi_phase && !master_clk)
                axi_cycle++;
            clk = 1;
            master_clk = axi_phase;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    // Drive axi_phase
    int phase_mode = 0;

    initial begin
        forever begin
            @(posedge clk);
            #(drive_ns);
            case (phase_mode)
                1: axi_phase = 1;
                2: axi_phase = 0;
                default: axi_phase = !axi_phase;
            endcase
        end
    end

    // Drive tile_ready
    // Below 100 percent, a long stall is mixed in now and then so that the
    // tile memories fill up behind the stream. A test holds it low for a set
    // number of cycles through hold_low_left.
    int ready_percent = 100;
    int stall_left = 0;
    int hold_low_left = 0;

    initial begin
        forever begin
            @(posedge clk);
            #(drive_ns);
            if (hold_low_left > 0) begin
                tile_ready = 0;
                hold_low_left--;
            end else if (ready_percent >= 100) begin
                tile_ready = 1;
            end else if (stall_left > 0) begin
                tile_ready = 0;
                stall_left--;
            end else begin
                if (xorshift(ready_rng) % 2000 == 0)
                    stall_left = 100 + int'(xorshift(ready_rng) % 600);
                tile_ready = (xorshift(ready_rng) % 100) < ready_percent;
            end
        end
    end

    // Watchdog
    longint watchdog_cycles = 400000;

    always @(posedge clk)
        if (cycle >= watchdog_cycles)
            fatal($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));

    // Case data
    logic [63:0] case_profile  [0:255];
    logic [31:0] case_elements [0:63];
    logic [31:0] case_settings [0:5];
    logic [15:0] case_delays   [0:MAX_DELAYS-1];
    string       case_name = "";
    int          case_delay_count = 0;

    localparam logic [31:0] SETTING_MASK [0:5] = '{
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h01FF_01FF, 32'h0000_007F, 32'hFFFF_FFFF, 32'hFFFF_FFFF
    };

    function automatic string setting_name(int index);
        case (index)
            0: return "GRID_ORIGIN";
            1: return "GRID_STEP";
            2: return "GRID_SIZE";
            3: return "ELEMENTS";
            4: return "WEDGE";
            default: return "PART";
        endcase
    endfunction

    function automatic int delays_in_tile(int delays, int tile);
        int remaining = delays - 1024 * tile;
        return (remaining >= 1024) ? 1024 : remaining;
    endfunction

    function automatic int beats_in_tile(int delays, int tile);
        int remaining = delays - 1024 * tile;
        if (remaining >= 1024)
            return 512;
        return (remaining + 1) / 2;
    endfunction

    function automatic bit file_exists(string path);
        int fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_case(string name);
        string base = {case_dir, "/", name};
        int nx, nz, ne;
        bit saturated = 0;

        if (!file_exists({base, ".profile.hex"}) || !file_exists({base, ".elements.hex"}) ||
            !file_exists({base, ".settings.hex"}) || !file_exists({base, ".delays.hex"}))
            fatal($sformatf("case %s is incomplete in %s", name, case_dir));

        // Fill the delays with a value no delay can have to find short files
        for (int i = 0; i < MAX_DELAYS; i++)
            case_delays[i] = 16'hFFFF;
        $readmemh({base, ".profile.hex"}, case_profile);
        $readmemh({base, ".elements.hex"}, case_elements);
        $readmemh({base, ".settings.hex"}, case_settings);
        $readmemh({base, ".delays.hex"}, case_delays);

        nx = int'(case_settings[2][8:0]);
        nz = int'(case_settings[2][24:16]);
        ne = int'(case_settings[3][6:0]);
        if (nx < 1 || nx > 256 || nz < 1 || nz > 256 || ne < 1 || ne > 64)
            fatal($sformatf("case %s has invalid settings (nx %0d, nz %0d, ne %0d)", name, nx, nz, ne));
        case_delay_count = nx * nz * ne;
        if (case_delay_count > MAX_DELAYS)
            fatal($sformatf("case %s has %0d delays, more than the bench holds", name, case_delay_count));
        if (case_delays[case_delay_count - 1] === 16'hFFFF)
            fatal($sformatf("case %s has fewer than %0d delays", name, case_delay_count));
        if (case_delay_count < MAX_DELAYS && case_delays[case_delay_count] !== 16'hFFFF)
            fatal($sformatf("case %s has more than %0d delays", name, case_delay_count));
        for (int i = 0; i < case_delay_count; i++) begin
            if (case_delays[i][15])
                fatal($sformatf("case %s: delay %0d has bit 15 set", name, i));
            if (case_delays[i] == 16'd32767)
                saturated = 1;
        end

        case_name = name;
        note($sformatf("case %s: nx %0d, nz %0d, ne %0d, %0d delays in %0d tiles", name, nx, nz, ne,
                       case_delay_count, (case_delay_count + 1023) / 1024));
        if (saturated)
            note($sformatf("case %s holds delays of 32767", name));
    endtask

    function automatic bit case_has_saturation();
        for (int i = 0; i < case_delay_count; i++)
            if (case_delays[i] == 16'd32767)
                return 1;
        return 0;
    endfunction

    function automatic logic [63:0] profile_beat(int index);
        if (index < 256)
            return case_profile[index];
        return 64'h7FFF_8000_7FFF_8000 ^ 64'(index);
    endfunction

    // Scoreboard
    // The test arms a frame through arm_count, also while the previous frame
    // runs. The core monitor owns every other scoreboard variable.
    typedef enum int {SB_IDLE, SB_ARMED, SB_ACTIVE, SB_ENDING} sb_state_t;

    int        arm_count = 0;
    int        abandon_count = 0;
    sb_state_t sb_state = SB_IDLE;
    int        sb_delays = 0;
    int        sb_tiles = 0;
    int        sb_tile = 0;
    int        sb_beat = 0;
    int        sb_words = 0;
    int        sb_seen_arms = 0;
    int        sb_seen_abandons = 0;
    int        sb_finished = 0;
    int        sb_last_words = 0;
    longint    sb_ack_cycle = 0;
    longint    sb_last_cycle = 0;
    longint    sb_done_cycle = 0;
    longint    frame_cycles = 0;
    int        profile_beats = 0;
    longint    profile_last_cycle = 0;

    // Tile timing
    localparam int MAX_TILES = MAX_DELAYS / 1024;

    longint    tile_shown_cycle [0:MAX_TILES-1];
    longint    tile_left_cycle [0:MAX_TILES-1];
    int        sb_shown_tiles = 0;
    longint    held_beat_cycles = 0;

    function automatic logic [31:0] expected_word(int tile, int beat);
        int          delay = tile * 1024 + beat * 2;
        logic [15:0] high  = (delay + 1 < sb_delays) ? case_delays[delay + 1] : 16'h0000;
        return {high, case_delays[delay]};
    endfunction

    // Core-side monitor
    logic   prev_start = 0;
    logic   prev_ack = 0;
    logic   prev_busy = 0;
    logic   prev_done = 0;
    logic   prev_profile_transfer = 0;
    logic   prev_tile_valid = 0;
    logic   prev_tile_ready = 0;
    logic   prev_tile_last = 0;
    logic   prev_tile_transfer = 0;
    logic [31:0] prev_tile_data = 0;
    logic   rst_seen = 0;
    int     rst_edges = 0;
    bit     core_trusted = 0;

    always @(posedge clk) begin : core_monitor
        logic   core_held;
        logic   core_settled;
        logic   tile_transfer;
        logic   profile_transfer;
        int     beats;
        longint since;
        longint least;

        // Track rst_n as the block sees it, two to three cycles late
        // Outputs must be low from the fifth edge after rst_n falls up to the
        // second edge after it rises. Outside that window they may still be
        // changing, so the frame checks wait for the sixth edge.
        if (rst_n !== rst_seen) begin
            rst_seen = rst_n;
            rst_edges = 1;
        end else if (rst_edges < 1000000) begin
            rst_edges++;
        end
        core_held = (!rst_n && rst_edges >= 5) || (rst_n && rst_edges <= 2);
        core_settled = rst_n && rst_edges >= 6;
        tile_transfer = tile_valid && tile_ready;
        profile_transfer = prof_valid && prof_ready;

        // Judge the frame handshakes only after a first reset has reached
        // the outputs, and on until a later reset has
        if (core_settled)
            core_trusted = 1;
        else if (core_held)
            core_trusted = 0;

        if (core_held && (prof_ready || tile_valid || seq_ack || seq_busy || seq_done))
            fail($sformatf("core reset: outputs not low (prof_ready %b tile_valid %b seq_ack %b seq_busy %b seq_done %b)",
                           prof_ready, tile_valid, seq_ack, seq_busy, seq_done));

        // Check the frame end
        if (core_trusted && seq_done) begin
            if (prev_done)
                fail("seq_done high for more than one cycle");
            if (seq_busy)
                fail("seq_busy still high in the seq_done cycle");
            if (sb_state == SB_ENDING && cycle == sb_last_cycle + 1) begin
                sb_state = SB_IDLE;
                sb_finished++;
                sb_done_cycle = cycle;
            end else if (!prev_done) begin
                fail("seq_done without a completed frame");
            end
        end else if (core_trusted && sb_state == SB_ENDING) begin
            fail("no seq_done in the cycle after the last tile beat");
            sb_state = SB_IDLE;
            sb_finished++;
        end

        // Take requests from the test
        if (arm_count != sb_seen_arms && (sb_state == SB_IDLE || sb_state == SB_ARMED)) begin
            if (sb_state == SB_ARMED || arm_count != sb_seen_arms + 1)
                fail("frame armed twice");
            sb_seen_arms = arm_count;
            sb_state = SB_ARMED;
            sb_delays = case_delay_count;
            sb_tiles = (case_delay_count + 1023) / 1024;
        end
        if (abandon_count != sb_seen_abandons) begin
            sb_seen_abandons = abandon_count;
            sb_state = SB_IDLE;
            sb_finished++;
        end

        // Check the frame start
        if (seq_ack && core_trusted) begin
            if (prev_ack) begin
                fail("seq_ack high for more than one cycle");
            end else begin
                if (!seq_busy)
                    fail("seq_busy did not rise in the seq_ack cycle");
                if (prev_busy)
                    fail("seq_ack while a frame was running");
                if (!prev_start)
                    fail("seq_ack without seq_start in the cycle before");
                if (prev_profile_transfer)
                    fail("start accepted in a cycle in which a profile beat was accepted");
                if (prof_ready)
                    fail("prof_ready still high in the seq_ack cycle");
                if (sb_state == SB_ARMED) begin
                    sb_state = SB_ACTIVE;
                    sb_ack_cycle = cycle;
                    sb_tile = 0;
                    sb_beat = 0;
                    sb_words = 0;
                    sb_shown_tiles = 0;
                end else begin
                    fail("unexpected seq_ack");
                end
            end
        end

        // Check busy and prof_ready against the frame
        if (core_settled) begin
            if (sb_state == SB_ACTIVE && !seq_busy)
                fail("seq_busy low during a frame");
            if (sb_state != SB_ACTIVE && seq_busy)
                fail("seq_busy high with no frame running");
            if (!seq_busy && !prof_ready)
                fail("prof_ready low with no frame running");
            if (tile_valid && !seq_busy)
                fail("tile_valid high with no frame running");
        end
        if (core_trusted && seq_busy && prof_ready)
            fail("prof_ready high while a frame runs");

        // Count profile beats
        if (profile_transfer) begin
            profile_beats++;
            if (prof_last)
                profile_last_cycle = cycle;
        end

        // Check the tile stream
        if (core_settled && prev_tile_valid && !prev_tile_ready) begin
            if (!tile_valid)
                fail("tile_valid fell before its beat was transferred");
            else if (tile_data !== prev_tile_data || tile_last !== prev_tile_last)
                fail($sformatf("tile beat changed while tile_ready was low (%08x last %b, then %08x last %b)",
                               prev_tile_data, prev_tile_last, tile_data, tile_last));
        end
        if (core_settled && ready_percent >= 100 && prev_tile_transfer && !prev_tile_last &&
            sb_state == SB_ACTIVE && !tile_valid)
            fail($sformatf("gap inside tile %0d with tile_ready held high", sb_tile));

        // Check that no tile comes sooner than its probes allow
        // The jobs of tile t are issued only after tile t - 2 has left, and the
        // four lanes issue at most four probes per cycle, eight for each delay.
        if (core_trusted && sb_state == SB_ACTIVE && tile_valid && sb_beat == 0 && sb_shown_tiles == sb_tile) begin
            since = (sb_tile >= 2) ? tile_left_cycle[sb_tile - 2] : sb_ack_cycle;
            least = 2 * longint'(delays_in_tile(sb_delays, sb_tile));
            tile_shown_cycle[sb_tile] = cycle;
            sb_shown_tiles++;
            if (cycle - since < least)
                fail($sformatf("tile %0d came %0d cycles after %s, its %0d delays need at least %0d", sb_tile,
                               cycle - since, (sb_tile >= 2) ? $sformatf("tile %0d left", sb_tile - 2) : "seq_ack",
                               delays_in_tile(sb_delays, sb_tile), least));
        end
        if (core_trusted && sb_state == SB_ACTIVE && tile_valid && !tile_ready)
            held_beat_cycles++;

        if (tile_transfer && core_trusted) begin
            if (sb_state != SB_ACTIVE) begin
                fail($sformatf("tile beat %08x transferred with no frame expected", tile_data));
            end else begin
                beats = beats_in_tile(sb_delays, sb_tile);
                if (tile_data !== expected_word(sb_tile, sb_beat))
                    fail($sformatf("tile %0d beat %0d: %08x, expected %08x (delays %0d and %0d)", sb_tile, sb_beat,
                                   tile_data, expected_word(sb_tile, sb_beat), sb_tile * 1024 + sb_beat * 2,
                                   sb_tile * 1024 + sb_beat * 2 + 1));
                if (tile_last !== (sb_beat == beats - 1))
                    fail($sformatf("tile %0d beat %0d of %0d: tile_last %b", sb_tile, sb_beat, beats, tile_last));
                sb_words++;
                if (sb_beat == beats - 1) begin
                    tile_left_cycle[sb_tile] = cycle;
                    sb_beat = 0;
                    sb_tile++;
                    if (sb_tile == sb_tiles) begin
                        sb_state = SB_ENDING;
                        sb_last_words = sb_words;
                        sb_last_cycle = cycle;
                        frame_cycles = cycle - sb_ack_cycle + 1;
                    end
                end else begin
                    sb_beat++;
                end
            end
        end

        prev_start = seq_start;
        prev_ack = seq_ack;
        prev_busy = seq_busy;
        prev_done = seq_done;
        prev_profile_transfer = profile_transfer;
        prev_tile_valid = tile_valid;
        prev_tile_ready = tile_ready;
        prev_tile_data = tile_data;
        prev_tile_last = tile_last;
        prev_tile_transfer = tile_transfer;
    end

    // AXI-side monitor
    logic        prev_bvalid = 0;
    logic        prev_bready = 0;
    logic [1:0]  prev_bresp = 0;
    logic        prev_rvalid = 0;
    logic        prev_rready = 0;
    logic [1:0]  prev_rresp = 0;
    logic [31:0] prev_rdata = 0;
    logic        arst_seen = 0;
    int          arst_edges = 0;
    bit          axi_trusted = 0;

    always @(posedge master_clk) begin : axi_monitor
        logic axi_held;
        logic axi_settled;

        // Track axi_aresetn with the same windows as rst_n
        if (axi_aresetn !== arst_seen) begin
            arst_seen = axi_aresetn;
            arst_edges = 1;
        end else if (arst_edges < 1000000) begin
            arst_edges++;
        end
        axi_held = (!axi_aresetn && arst_edges >= 5) || (axi_aresetn && arst_edges <= 2);
        axi_settled = axi_aresetn && arst_edges >= 6;
        if (axi_settled)
            axi_trusted = 1;
        else if (axi_held)
            axi_trusted = 0;

        if (axi_held && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail($sformatf("AXI reset: outputs not low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                           axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        if (axi_trusted && axi_awready !== axi_wready)
            fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
        if (axi_trusted && axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR)
            fail($sformatf("axi_bresp %b", axi_bresp));
        if (axi_trusted && axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR)
            fail($sformatf("axi_rresp %b", axi_rresp));
        if (axi_settled && prev_bvalid && !prev_bready && (!axi_bvalid || axi_bresp !== prev_bresp))
            fail("write response dropped or changed before axi_bready");
        if (axi_settled && prev_rvalid && !prev_rready &&
            (!axi_rvalid || axi_rresp !== prev_rresp || axi_rdata !== prev_rdata))
            fail("read response dropped or changed before axi_rready");

        prev_bvalid = axi_bvalid;
        prev_bready = axi_bready;
        prev_bresp = axi_bresp;
        prev_rvalid = axi_rvalid;
        prev_rready = axi_rready;
        prev_rresp = axi_rresp;
        prev_rdata = axi_rdata;
    end

    // Stimulus helpers
    // Every task below starts and ends a little after a clock edge.
    task automatic core_cycles(int count);
        repeat (count) @(posedge clk);
        #(drive_ns);
    endtask

    task automatic axi_cycles(int count);
        repeat (count) @(posedge master_clk);
        #(drive_ns);
    endtask

    // AXI4-Lite master
    int     axi_wait_limit = 64;
    int     response_delay = 0;
    longint write_taken = 0;
    longint read_taken = 0;
    longint read_taken_cycle = 0;

    function automatic string resp_name(logic [1:0] resp);
        case (resp)
            OKAY: return "OKAY";
            SLVERR: return "SLVERR";
            default: return $sformatf("%b", resp);
        endcase
    endfunction

    // One process serves each AXI channel pair, so the channel code is not
    // inlined at every call, which made the generated C++ several megabytes
    // long. A read and a write posted together are presented in one AXI cycle.
    logic [11:0] write_addr = 0;
    logic [31:0] write_data = 0;
    logic [3:0]  write_strb = 0;
    logic [1:0]  write_resp = 0;
    bit          write_check = 0;
    logic [1:0]  write_expected_resp = 0;
    string       write_what = "";
    int          write_posted = 0;
    int          write_served = 0;
    logic [11:0] read_addr = 0;
    logic [31:0] read_data = 0;
    logic [1:0]  read_resp = 0;
    bit          read_check = 0;
    bit          read_report = 0;
    logic [31:0] read_expected = 0;
    logic [31:0] read_mask = 0;
    logic [1:0]  read_expected_resp = 0;
    string       read_what = "";
    int          read_posted = 0;
    int          read_served = 0;
    bit          read_chain = 0;
    realtime     read_done_time = -1.0;

    initial begin : write_channel
        int waited;
        int held;

        forever begin
            wait (write_posted != write_served);
            @(posedge master_clk);
            #(drive_ns);
            axi_awaddr = write_addr;
            axi_wdata = write_data;
            axi_wstrb = write_strb;
            axi_awvalid = 1;
            axi_wvalid = 1;
            axi_bready = 0;

            // Wait for the address and data handshake
            waited = 0;
            do begin
                @(posedge master_clk);
                waited++;
            end while (!(axi_awready && axi_wready) && waited < axi_wait_limit);
            if (!(axi_awready && axi_wready))
                fatal($sformatf("write to %03x not taken within %0d AXI cycles", write_addr, axi_wait_limit));
            write_taken = axi_cycle;
            if (axi_bvalid)
                fail($sformatf("write to %03x taken while a write response was pending", write_addr));
            #(drive_ns);
            axi_awvalid = 0;
            axi_wvalid = 0;
            axi_bready = (response_delay == 0);

            // Wait for the response, which must come in the next AXI cycle
            waited = 0;
            held = 0;
            forever begin
                @(posedge master_clk);
                if (waited == 0 && !axi_bvalid)
                    fail($sformatf("write to %03x: axi_bvalid did not rise in the next AXI cycle", write_addr));
                if (axi_bvalid && axi_bready)
                    break;
                if (axi_bvalid)
                    held++;
                waited++;
                if (waited >= axi_wait_limit)
                    fatal($sformatf("write to %03x: no response within %0d AXI cycles", write_addr, axi_wait_limit));
                #(drive_ns);
                axi_bready = (held >= response_delay);
            end
            write_resp = axi_bresp;
            if (write_check && write_resp !== write_expected_resp)
                fail($sformatf("write %s (%03x) = %08x strobes %b: %s, expected %s", write_what, write_addr,
                               write_data, write_strb, resp_name(write_resp), resp_name(write_expected_resp)));
            #(drive_ns);
            axi_bready = 0;
            write_served++;
        end
    end

    initial begin : read_channel
        int waited;
        int held;

        forever begin
            wait (read_posted != read_served);

            // Start a chained read without an idle AXI cycle
            // It raises axi_arvalid as it drops axi_rready, which is the earliest
            // a master may send the next read once the last response is taken.
            if (!read_chain || $realtime != read_done_time) begin
                @(posedge master_clk);
                #(drive_ns);
            end
            axi_araddr = read_addr;
            axi_arvalid = 1;
            axi_rready = 0;

            // Wait for the address handshake
            waited = 0;
            do begin
                @(posedge master_clk);
                waited++;
            end while (!axi_arready && waited < axi_wait_limit);
            if (!axi_arready)
                fatal($sformatf("read of %03x not taken within %0d AXI cycles", read_addr, axi_wait_limit));
            read_taken = axi_cycle;
            read_taken_cycle = cycle;
            if (axi_rvalid)
                fail($sformatf("read of %03x taken while a read response was pending", read_addr));
            #(drive_ns);
            axi_arvalid = 0;
            axi_rready = (response_delay == 0);

            // Wait for the data, which must come in the next AXI cycle
            waited = 0;
            held = 0;
            forever begin
                @(posedge master_clk);
                if (waited == 0 && !axi_rvalid)
                    fail($sformatf("read of %03x: axi_rvalid did not rise in the next AXI cycle", read_addr));
                if (axi_rvalid && axi_rready)
                    break;
                if (axi_rvalid)
                    held++;
                waited++;
                if (waited >= axi_wait_limit)
                    fatal($sformatf("read of %03x: no data within %0d AXI cycles", read_addr, axi_wait_limit));
                #(drive_ns);
                axi_rready = (held >= response_delay);
            end
            read_data = axi_rdata;
            read_resp = axi_rresp;
            if (read_check) begin
                if (read_resp !== read_expected_resp)
                    fail($sformatf("read %s (%03x): %s, expected %s", read_what, read_addr, resp_name(read_resp),
                                   resp_name(read_expected_resp)));
                if ((read_data & read_mask) !== (read_expected & read_mask))
                    fail($sformatf("read %s (%03x): %08x, expected %08x in bits %08x", read_what, read_addr,
                                   read_data, read_expected & read_mask, read_mask));
                else if (read_report)
                    note($sformatf("read %s: %08x", read_what, read_data));
            end
            #(drive_ns);
            axi_rready = 0;
            read_done_time = $realtime;
            read_served++;
        end
    end

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
        write_addr = addr;
        write_data = data;
        write_strb = strb;
        write_check = 0;
        write_posted++;
        wait (write_served == write_posted);
        resp = write_resp;
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        read_addr = addr;
        read_check = 0;
        read_posted++;
        wait (read_served == read_posted);
        data = read_data;
        resp = read_resp;
    endtask

    task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] expected,
                                string what);
        write_addr = addr;
        write_data = data;
        write_strb = strb;
        write_check = 1;
        write_expected_resp = expected;
        write_what = what;
        write_posted++;
        wait (write_served == write_posted);
    endtask

    task automatic read_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_resp,
                               string what);
        read_addr = addr;
        read_check = 1;
        read_report = 0;
        read_expected = expected;
        read_mask = mask;
        read_expected_resp = expected_resp;
        read_what = what;
        read_posted++;
        wait (read_served == read_posted);
    endtask

    // Check the STATUS bits in mask and the reserved bits, which read 0
    task automatic check_status(logic [31:0] expected, logic [31:0] mask, string when);
        read_addr = ADDR_STATUS;
        read_check = 1;
        read_report = 1;
        read_expected = expected & mask;
        read_mask = mask | 32'hFFFF_FFC0;
        read_expected_resp = OKAY;
        read_what = {"STATUS ", when};
        read_posted++;
        wait (read_served == read_posted);
    endtask

    // Clear W1C bits and give the clear time to reach the core domain and back
    task automatic clear_status(logic [31:0] bits);
        write_expect(ADDR_STATUS, bits, 4'hF, OKAY, "STATUS");
        axi_cycles(8);
        check_status(32'h0, bits, "after the W1C clear");
    endtask

    task automatic program_settings();
        for (int i = 0; i < 6; i++)
            write_expect(12'(ADDR_GRID_ORIGIN + 4 * i), case_settings[i], 4'hF, OKAY, setting_name(i));
    endtask

    task automatic program_elements();
        for (int e = 0; e < 64; e++)
            write_expect(12'(ADDR_ELEMENT + 4 * e), case_elements[e], 4'hF, OKAY, $sformatf("ELEMENT[%0d]", e));
    endtask

    task automatic check_settings(string when);
        for (int i = 0; i < 6; i++)
            read_expect(12'(ADDR_GRID_ORIGIN + 4 * i), case_settings[i] & SETTING_MASK[i], ALL_BITS, OKAY,
                        {setting_name(i), " ", when});
    endtask

    task automatic check_elements(string when);
        for (int e = 0; e < 64; e++)
            read_expect(12'(ADDR_ELEMENT + 4 * e), case_elements[e], ALL_BITS, OKAY,
                        $sformatf("ELEMENT[%0d] %s", e, when));
    endtask

    task automatic program_case();
        note($sformatf("programming the settings and elements of case %s", case_name));
        program_settings();
        program_elements();
        check_settings("after programming");
    endtask

    // Profile loader
    int gap_percent = 0;

    task automatic send_beats(int first, int count, int last_index);
        int waited;
        for (int i = first; i < first + count; i++) begin
            // Insert idle cycles, never before the first beat
            if (gap_percent > 0 && i != first) begin
                while (stimulus_below(100) < gap_percent) begin
                    prof_valid = 0;
                    prof_last = 0;
                    core_cycles(1);
                end
            end
            prof_valid = 1;
            prof_data = profile_beat(i);
            prof_last = (i == last_index);
            waited = 0;
            do begin
                @(posedge clk);
                waited++;
            end while (!prof_ready && waited < 1000);
            if (!prof_ready)
                fatal($sformatf("profile beat %0d not accepted within 1000 cycles", i));
            #(drive_ns);
        end
        prof_valid = 0;
        prof_last = 0;
    endtask

    task automatic load_profile();
        note($sformatf("loading the profile of case %s", case_name));
        send_beats(0, 256, 255);
    endtask

    // Frame control
    int frames_expected = 0;
    int frames_waited = 0;

    // Arm the scoreboard and wait until the monitor has taken the request,
    // which it holds back while a frame runs
    task automatic arm_frame();
        arm_count++;
        if (sb_state == SB_IDLE) begin
            wait (sb_seen_arms == arm_count);
            #(drive_ns);
        end
    endtask

    // Wait for seq_ack, or for the monitor to have seen it already
    task automatic wait_for_ack(int limit);
        int waited = 0;
        bit acked = 0;
        while (sb_state == SB_ARMED && !acked && waited < limit) begin
            @(posedge clk);
            waited++;
            acked = seq_ack;
        end
        if (sb_state == SB_ARMED && !acked)
            fatal($sformatf("no seq_ack within %0d cycles", limit));
        #(drive_ns);
        seq_start = 0;
        note("frame started");
    endtask

    // Wait for the end of the oldest frame that has not finished
    task automatic wait_frame_end();
        int limit = 8 * sb_delays + 4000;
        int waited = 0;
        int words = 0;
        int target = frames_waited + 1;

        while (sb_finished < target && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (sb_finished < target)
            fatal($sformatf("frame not finished within %0d cycles (tile %0d beat %0d)", limit, sb_tile, sb_beat));
        #(drive_ns);
        frames_waited = target;
        for (int t = 0; t < sb_tiles; t++)
            words += beats_in_tile(sb_delays, t);
        if (sb_last_words != words)
            fail($sformatf("%0d tile words compared, expected %0d", sb_last_words, words));
        frames_expected++;
        note($sformatf("frame done: %0d delays in %0d tiles, %0d words compared, %0d cycles from seq_ack",
                       sb_delays, sb_tiles, sb_last_words, frame_cycles));
    endtask

    // Check FRAMES and STATUS once the frame end has crossed to axi_clk
    task automatic check_after_frame();
        axi_cycles(6);
        read_expect(ADDR_FRAMES, 32'(frames_expected), ALL_BITS, OKAY, "FRAMES");
        check_status(PROFILE_VALID, BUSY | PROFILE_VALID | LOADING, "after the frame");
    endtask

    task automatic run_frame();
        note($sformatf("starting a frame of case %s", case_name));
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        wait_frame_end();
        check_after_frame();
    endtask

    // Hold a start that must be refused
    task automatic expect_refused(int count, string why);
        note($sformatf("requesting a start that must be refused (%s)", why));
        seq_start = 1;
        core_cycles(count);
        seq_start = 0;
        core_cycles(4);
        check_status(START_REFUSED, START_REFUSED | BUSY, {"after the refused start (", why, ")"});
    endtask

    task automatic reset_all();
        note("resetting the core and the AXI domain");
        rst_n = 0;
        axi_aresetn = 0;
        seq_start = 0;
        prof_valid = 0;
        prof_last = 0;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        core_cycles(24);
        rst_n = 1;
        axi_aresetn = 1;
        core_cycles(12);
        frames_expected = 0;
    endtask

    task automatic check_reset_values();
        read_expect(ADDR_ID, ID_VALUE, ALL_BITS, OKAY, "ID");
        check_status(SETTINGS_INVALID, ALL_BITS, "after reset");
        read_expect(ADDR_FRAMES, 32'h0, ALL_BITS, OKAY, "FRAMES after reset");
        for (int i = 0; i < 6; i++)
            read_expect(12'(ADDR_GRID_ORIGIN + 4 * i), 32'h0, ALL_BITS, OKAY, {setting_name(i), " after reset"});
    endtask

    task automatic check_frame_limit();
        $display("FIGURE frame_cycles %0d", frame_cycles);
        if (frame_cycles > longint'(FRAME_CYCLE_LIMIT))
            fail($sformatf("frame_cycles %0d is above the specification's limit of %0d",
                           frame_cycles, FRAME_CYCLE_LIMIT));
        else
            note($sformatf("frame_cycles %0d is within the specification's limit of %0d",
                           frame_cycles, FRAME_CYCLE_LIMIT));
    endtask

    // Tests

    task automatic test_workload();
        load_case("workload");
        reset_all();
        check_reset_values();
        program_case();
        check_status(32'h0, ALL_BITS, "with valid settings");
        load_profile();
        check_status(PROFILE_VALID, ALL_BITS, "after the profile load");
        ready_percent = 100;
        run_frame();
        check_frame_limit();
    endtask

    task automatic test_backpressure();
        string names [2] = '{"small", "grid17"};
        reset_all();
        foreach (names[i]) begin
            load_case(names[i]);
            program_case();
            load_profile();
            ready_percent = 15 + int'(xorshift(ready_rng) % 70);
            note($sformatf("tile_ready high in %0d percent of cycles", ready_percent));
            run_frame();

            // Request the next frame while one runs, as a sequencer does
            ready_percent = 15 + int'(xorshift(ready_rng) % 70);
            note($sformatf("two frames back to back, tile_ready high in %0d percent of cycles", ready_percent));
            arm_frame();
            seq_start = 1;
            wait_for_ack(2000);
            core_cycles(20);
            arm_frame();
            seq_start = 1;
            wait_frame_end();
            wait_for_ack(20);
            if (sb_ack_cycle != sb_done_cycle + 1)
                fail($sformatf("waiting start acknowledged %0d cycles after seq_done, expected 1",
                               sb_ack_cycle - sb_done_cycle));
            wait_frame_end();
            check_after_frame();
            check_status(32'h0, START_REFUSED, "after the back-to-back frames");
        end
        ready_percent = 100;
    endtask

    // Hold tile_ready low from beat B of tile T for a number of cycles
    task automatic hold_tile_ready(int tile, int beat, int cycles, output longint release_cycle);
        while (sb_state == SB_ACTIVE && (sb_tile < tile || (sb_tile == tile && sb_beat < beat)))
            core_cycles(1);
        if (sb_state != SB_ACTIVE)
            fatal($sformatf("the frame ended before tile %0d beat %0d", tile, beat));
        note($sformatf("holding tile_ready low for %0d cycles at tile %0d beat %0d", cycles, sb_tile, sb_beat));
        hold_low_left = cycles;
        core_cycles(cycles + 1);
        release_cycle = cycle;
    endtask

    task automatic test_stall();
        int     stall_tile [5] = '{0, 2, 7, 12, 15};
        int     stall_beat [5] = '{0, 100, 511, 0, 300};
        int     stall_cycles [5] = '{4000, 3000, 3000, 4500, 1500};
        longint release_cycle [5];
        longint held_before;
        longint held;
        int     tiles;

        load_case("workload");
        reset_all();
        program_case();
        load_profile();
        ready_percent = 100;
        note("starting a frame of case workload with tile_ready held low in mid-frame");
        held_before = held_beat_cycles;
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        foreach (stall_tile[i])
            hold_tile_ready(stall_tile[i], stall_beat[i], stall_cycles[i], release_cycle[i]);
        wait_frame_end();
        check_after_frame();

        // Show that both tile memories filled and the jobs stopped
        // A tile T + 2 that was not computed during the stall comes long after tile T has left.
        held = held_beat_cycles - held_before;
        tiles = (case_delay_count + 1023) / 1024;
        note($sformatf("stall: %0d cycles with tile_valid high and tile_ready low in %0d stretches", held,
                       $size(stall_tile)));
        foreach (stall_tile[i]) begin
            int first = stall_tile[i];
            if (first + 2 < tiles) begin
                note($sformatf("stall at tile %0d: tiles %0d and %0d left %0d cycles after the release", first, first,
                               first + 1, tile_left_cycle[first + 1] - release_cycle[i]));
                note($sformatf("stall at tile %0d: tile %0d came %0d cycles after tile %0d left", first, first + 2,
                               tile_shown_cycle[first + 2] - tile_left_cycle[first], first));
            end else begin
                note($sformatf("stall at tile %0d: the frame ended %0d cycles after the release", first,
                               sb_last_cycle - release_cycle[i]));
            end
        end
    endtask

    // Element table reads during a frame
    // A read of ELEMENT[e] takes the table's read port from the distributor
    // for one AXI cycle. The orders below walk the table at different rates,
    // so that some reads name the element being issued and most do not.
    bit     table_reads_stop = 0;
    longint table_read_cycles [$];

    function automatic string table_order_name(int order);
        case (order)
            0: return "ascending";
            1: return "descending";
            2: return "stride 3";
            default: return "random";
        endcase
    endfunction

    function automatic int table_element(int order, int step);
        case (order)
            0: return step;
            1: return 63 - step;
            2: return (3 * step) % 64;
            default: return stimulus_below(64);
        endcase
    endfunction

    task automatic read_table_until_stopped(output int table_reads, output int other_reads,
                                            output int misaligned_reads);
        int          pass = 0;
        int          order;
        int          e;
        logic [11:0] misaligned = 12'(ADDR_ELEMENT + 4 * 21 + 2);

        table_reads = 0;
        other_reads = 0;
        misaligned_reads = 0;
        while (!table_reads_stop) begin
            order = pass % 4;
            for (int step = 0; step < 64 && !table_reads_stop; step++) begin
                e = table_element(order, step);
                read_expect(12'(ADDR_ELEMENT + 4 * e), case_elements[e], ALL_BITS, OKAY,
                            $sformatf("ELEMENT[%0d] in the %s pass", e, table_order_name(order)));
                table_read_cycles.push_back(read_taken_cycle);
                table_reads++;
                if (table_reads % 1024 == 0)
                    note($sformatf("%0d table reads, stream at tile %0d", table_reads, sb_tile));
            end
            if (table_reads_stop)
                break;

            // Read registers outside the table
            // BUSY is judged only well inside the frame, since it reaches
            // STATUS a few cycles after seq_ack and seq_done.
            read_expect(ADDR_GRID_ORIGIN, case_settings[0], ALL_BITS, OKAY, "GRID_ORIGIN during the frame");
            if (sb_state == SB_ACTIVE && sb_tile < sb_tiles - 1 && cycle > sb_ack_cycle + 16)
                read_expect(ADDR_STATUS, BUSY | PROFILE_VALID, ALL_BITS, OKAY, "STATUS during the frame");
            else
                read_expect(ADDR_STATUS, PROFILE_VALID, ~BUSY, OKAY, "STATUS at the frame's ends");
            other_reads += 2;

            // Read a misaligned table address now and then
            if (pass % 16 == 5) begin
                read_expect(misaligned, 32'h0, ALL_BITS, SLVERR, "misaligned ELEMENT[21] during the frame");
                misaligned_reads++;
            end
            pass++;
        end
    endtask

    task automatic test_table_reads();
        longint quiet_cycles;
        longint extra_cycles;
        int     table_reads;
        int     other_reads;
        int     misaligned_reads;
        int     frame_reads = 0;

        load_case("workload");
        reset_all();
        program_case();
        check_elements("after programming");
        load_profile();
        ready_percent = 100;

        // Measure the frame without reads
        run_frame();
        quiet_cycles = frame_cycles;
        note($sformatf("frame without table reads: %0d cycles", quiet_cycles));

        // Run the same frame under back-to-back reads
        note("starting a frame of case workload with back-to-back reads of the element table");
        table_reads_stop = 0;
        table_read_cycles.delete();
        read_chain = 1;
        arm_frame();
        fork
            read_table_until_stopped(table_reads, other_reads, misaligned_reads);
            begin
                seq_start = 1;
                wait_for_ack(2000);
                wait_frame_end();
                table_reads_stop = 1;
            end
        join
        read_chain = 0;
        check_after_frame();
        check_elements("after the frame");

        // Count the reads taken from seq_ack to the last tile beat
        foreach (table_read_cycles[i])
            if (table_read_cycles[i] >= sb_ack_cycle && table_read_cycles[i] <= sb_last_cycle)
                frame_reads++;
        note($sformatf("%0d table reads, %0d other register reads and %0d misaligned reads in all", table_reads,
                       other_reads, misaligned_reads));
        note($sformatf("table reads during the frame: %0d", frame_reads));
        note($sformatf("frame with table reads: %0d cycles, without: %0d cycles", frame_cycles, quiet_cycles));

        // Check the frame with reads against the frame-time limit
        extra_cycles = frame_cycles - quiet_cycles;
        if (frame_reads == 0)
            fail("no table read was taken during the frame");
        note($sformatf("frame %0d cycles longer with %0d table reads", extra_cycles, frame_reads));
        if (frame_cycles > FRAME_CYCLE_LIMIT)
            fail($sformatf("frame with table reads took %0d cycles, limit %0d", frame_cycles, FRAME_CYCLE_LIMIT));
    endtask

    task automatic test_core_reset();
        logic [31:0] origin;
        int          edges;

        load_case("grid17");
        reset_all();
        program_case();
        load_profile();
        run_frame();

        // Reset in the middle of tile 0
        note("starting a frame to be cut by the core reset");
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        edges = 0;
        while (sb_words < 100 && edges < 4000) begin
            core_cycles(1);
            edges++;
        end
        if (sb_words < 100 || sb_state != SB_ACTIVE)
            fatal("the frame did not reach beat 100 of tile 0");
        note($sformatf("asserting rst_n at tile %0d beat %0d", sb_tile, sb_beat));
        rst_n = 0;
        core_cycles(6);
        abandon_count++;
        frames_waited++;
        frames_expected = 0;
        core_cycles(6);

        // Use the register file while the core is held
        check_status(32'h0, ALL_BITS, "during the core reset");
        read_expect(ADDR_FRAMES, 32'h0, ALL_BITS, OKAY, "FRAMES during the core reset");
        origin = case_settings[0] ^ 32'h0101_0101;
        write_expect(ADDR_GRID_ORIGIN, origin, 4'hF, OKAY, "GRID_ORIGIN during the core reset");
        read_expect(ADDR_GRID_ORIGIN, origin, ALL_BITS, OKAY, "GRID_ORIGIN during the core reset");
        write_expect(ADDR_GRID_ORIGIN, case_settings[0], 4'hF, OKAY, "GRID_ORIGIN during the core reset");
        check_settings("during the core reset");
        note("releasing rst_n");
        rst_n = 1;
        edges = 0;
        while (!prof_ready && edges < 20) begin
            core_cycles(1);
            edges++;
        end
        if (edges > 6)
            fail($sformatf("prof_ready rose %0d cycles after the release of rst_n", edges));
        axi_cycles(4);
        check_status(32'h0, ALL_BITS, "after the core reset");
        expect_refused(40, "no profile after the core reset");
        clear_status(START_REFUSED);

        // Reset in the middle of a profile load
        note("loading 100 beats of a profile");
        send_beats(0, 100, -1);
        axi_cycles(4);
        check_status(LOADING, ALL_BITS, "during the load");
        note("asserting rst_n in the middle of the load");
        rst_n = 0;
        core_cycles(6);
        note("presenting beat 0 of a new load while rst_n is held");
        prof_valid = 1;
        prof_data = profile_beat(0);
        prof_last = 0;
        core_cycles(4);
        check_status(32'h0, ALL_BITS, "during the core reset in the load");
        note("releasing rst_n");
        rst_n = 1;
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
        end while (!prof_ready && edges < 20);
        #(drive_ns);
        prof_valid = 0;
        if (!prof_ready)
            fatal("prof_ready did not rise after the release of rst_n");
        if (edges > 6)
            fail($sformatf("the waiting beat was taken %0d cycles after the release of rst_n", edges));
        else
            note($sformatf("the waiting beat was taken %0d cycles after the release of rst_n", edges));

        // Finish the load with a start waiting from beat 128
        arm_frame();
        fork
            send_beats(1, 255, 255);
            begin
                int target = profile_beats + 127;
                while (profile_beats < target)
                    core_cycles(1);
                note("requesting a start in the middle of the load");
                seq_start = 1;
                wait_for_ack(2000);
            end
        join
        if (sb_ack_cycle <= profile_last_cycle)
            fail("the start was accepted before the last profile beat");
        wait_frame_end();
        check_after_frame();
        check_status(START_REFUSED, START_REFUSED, "after the start during the load");
    endtask

    task automatic test_axi_reset();
        longint release_cycle;
        logic [31:0] data;
        logic [1:0]  resp;
        longint      taken;

        load_case("grid17");
        reset_all();
        program_case();
        load_profile();
        run_frame();

        // AXI reset while a frame runs
        note("starting a frame to run through the AXI reset");
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        core_cycles(100);
        note("asserting axi_aresetn");
        axi_aresetn = 0;
        axi_cycles(3);
        axi_wait_limit = 100;
        fork
            begin
                note("presenting a read of WEDGE while axi_aresetn is held");
                read_reg(ADDR_WEDGE, data, resp);
                taken = read_taken;
            end
            begin
                axi_cycles(8);
                note("releasing axi_aresetn");
                axi_aresetn = 1;
                release_cycle = axi_cycle;
            end
        join
        axi_wait_limit = 64;
        if (taken - release_cycle > 6)
            fail($sformatf("the waiting read was taken %0d AXI cycles after the release", taken - release_cycle));
        else
            note($sformatf("the waiting read was taken %0d AXI cycles after the release", taken - release_cycle));
        if (resp !== OKAY || data !== 32'h0)
            fail($sformatf("the waiting read of WEDGE returned %08x %s, expected 0 OKAY", data, resp_name(resp)));
        if (!seq_busy)
            fail("the frame ended before the AXI reset was released");
        wait_frame_end();
        check_after_frame();

        // Settings cleared, elements kept
        for (int i = 0; i < 6; i++)
            read_expect(12'(ADDR_GRID_ORIGIN + 4 * i), 32'h0, ALL_BITS, OKAY, {setting_name(i), " after the AXI reset"});
        check_elements("after the AXI reset");
        check_status(PROFILE_VALID | SETTINGS_INVALID, ALL_BITS, "after the AXI reset");
        expect_refused(40, "settings cleared by the AXI reset");
        clear_status(START_REFUSED);

        // Reprogram under a waiting start, ELEMENTS last to make the settings valid
        note("reprogramming the settings under a waiting start");
        arm_frame();
        seq_start = 1;
        for (int i = 0; i < 6; i++)
            if (i != 3)
                write_expect(12'(ADDR_GRID_ORIGIN + 4 * i), case_settings[i], 4'hF, OKAY, setting_name(i));
        if (seq_ack || sb_state != SB_ARMED)
            fail("start accepted while ELEMENTS was 0");
        write_expect(ADDR_ELEMENTS, case_settings[3], 4'hF, OKAY, "ELEMENTS");
        wait_for_ack(400);
        wait_frame_end();
        check_after_frame();
    endtask

    task automatic test_profile();
        load_case("small");
        reset_all();
        program_case();
        load_profile();
        run_frame();

        // Start and first beat in one cycle, then a gappy load
        load_case("reload");
        program_case();
        note("raising seq_start with the first beat of a new load");
        arm_frame();
        gap_percent = 30;
        seq_start = 1;
        fork
            send_beats(0, 256, 255);
            wait_for_ack(5000);
        join
        gap_percent = 0;
        if (sb_ack_cycle <= profile_last_cycle)
            fail("the start was accepted before the last profile beat");
        else if (sb_ack_cycle > profile_last_cycle + 8)
            fail($sformatf("seq_ack came %0d cycles after the last profile beat", sb_ack_cycle - profile_last_cycle));
        else
            note($sformatf("seq_ack %0d cycles after the last profile beat", sb_ack_cycle - profile_last_cycle));
        wait_frame_end();
        check_after_frame();
        check_status(START_REFUSED, START_REFUSED, "after the start during the load");
        clear_status(START_REFUSED);

        // Short load
        note("loading 100 beats with prof_last on beat 100");
        send_beats(0, 100, 99);
        axi_cycles(4);
        check_status(32'h0, ALL_BITS, "after the short load");
        expect_refused(40, "short load");
        clear_status(START_REFUSED);

        // Over-long load
        note("loading 256 beats without prof_last");
        send_beats(0, 256, -1);
        axi_cycles(4);
        check_status(LOADING, ALL_BITS, "after 256 beats without prof_last");
        note("sending 4 more beats, prof_last on the last");
        send_beats(256, 4, 259);
        axi_cycles(4);
        check_status(32'h0, PROFILE_VALID | LOADING | BUSY, "after the over-long load");
        expect_refused(40, "over-long load");
        clear_status(START_REFUSED);

        // Full load with a start raised at beat 128
        note("loading the profile with a start raised at beat 128");
        arm_frame();
        fork
            send_beats(0, 256, 255);
            begin
                int target = profile_beats + 128;
                while (profile_beats < target)
                    core_cycles(1);
                seq_start = 1;
                wait_for_ack(2000);
            end
        join
        if (sb_ack_cycle <= profile_last_cycle)
            fail("the start was accepted before the last profile beat");
        wait_frame_end();
        check_after_frame();
    endtask

    task automatic test_registers();
        logic [31:0] expected;
        logic [31:0] value;
        logic [31:0] data;
        logic [3:0]  strb;
        logic [1:0]  wresp;
        logic [1:0]  rresp;
        logic [31:0] element_values [0:63];
        logic [11:0] bad_addresses [13] = '{12'h00C, 12'h028, 12'h02C, 12'h0FC, 12'h200, 12'h204, 12'hFFC,
                                           12'h001, 12'h002, 12'h003, 12'h012, 12'h01F, 12'h103};
        int          frame_elements [4] = '{0, 1, 31, 63};

        load_case("grid17");
        reset_all();
        check_reset_values();

        // Settings with byte strobes, held responses
        note("writing the settings with byte strobes");
        response_delay = 2;
        for (int i = 0; i < 6; i++) begin
            logic [11:0] addr = 12'(ADDR_GRID_ORIGIN + 4 * i);
            write_expect(addr, ALL_BITS, 4'hF, OKAY, setting_name(i));
            read_expect(addr, SETTING_MASK[i], ALL_BITS, OKAY, setting_name(i));
            expected = SETTING_MASK[i];
            for (int pass = 0; pass < 4; pass++) begin
                value = xorshift(stimulus_rng);
                strb = 4'(stimulus_below(16));
                write_expect(addr, value, strb, OKAY, setting_name(i));
                for (int b = 0; b < 4; b++)
                    if (strb[b])
                        expected[8 * b +: 8] = value[8 * b +: 8];
                expected &= SETTING_MASK[i];
                read_expect(addr, expected, ALL_BITS, OKAY, setting_name(i));
            end
            write_expect(addr, 32'h0, 4'hF, OKAY, setting_name(i));
            read_expect(addr, 32'h0, ALL_BITS, OKAY, setting_name(i));
        end
        response_delay = 0;

        // Elements with byte strobes
        note("writing every ELEMENT with byte strobes");
        for (int e = 0; e < 64; e++) begin
            element_values[e] = xorshift(stimulus_rng);
            write_expect(12'(ADDR_ELEMENT + 4 * e), element_values[e], 4'hF, OKAY, $sformatf("ELEMENT[%0d]", e));
        end
        for (int e = 0; e < 64; e++) begin
            value = xorshift(stimulus_rng);
            strb = 4'(stimulus_below(16));
            write_expect(12'(ADDR_ELEMENT + 4 * e), value, strb, OKAY, $sformatf("ELEMENT[%0d]", e));
            for (int b = 0; b < 4; b++)
                if (strb[b])
                    element_values[e][8 * b +: 8] = value[8 * b +: 8];
        end
        for (int e = 0; e < 64; e++)
            read_expect(12'(ADDR_ELEMENT + 4 * e), element_values[e], ALL_BITS, OKAY, $sformatf("ELEMENT[%0d]", e));

        // Read-only registers and STATUS writes while idle
        note("writing ID, FRAMES and STATUS");
        write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR, "ID");
        read_expect(ADDR_ID, ID_VALUE, ALL_BITS, OKAY, "ID after the write");
        write_expect(ADDR_FRAMES, 32'h1234_5678, 4'hF, SLVERR, "FRAMES");
        read_expect(ADDR_FRAMES, 32'h0, ALL_BITS, OKAY, "FRAMES after the write");
        write_expect(ADDR_STATUS, ALL_BITS, 4'hF, OKAY, "STATUS");
        axi_cycles(8);
        check_status(SETTINGS_INVALID, ALL_BITS, "after writing all ones");

        // START_REFUSED is W1C
        expect_refused(30, "no profile");
        write_expect(ADDR_STATUS, ~START_REFUSED, 4'hF, OKAY, "STATUS");
        axi_cycles(8);
        check_status(START_REFUSED | SETTINGS_INVALID, ALL_BITS, "after writing 0 to START_REFUSED");
        write_expect(ADDR_STATUS, START_REFUSED, 4'hE, OKAY, "STATUS");
        axi_cycles(8);
        check_status(START_REFUSED | SETTINGS_INVALID, ALL_BITS, "after writing 1 to START_REFUSED without its strobe");
        write_expect(ADDR_STATUS, START_REFUSED, 4'h1, OKAY, "STATUS");
        axi_cycles(8);
        check_status(SETTINGS_INVALID, ALL_BITS, "after writing 1 to START_REFUSED");

        // Unmapped and unaligned addresses
        note("accessing unmapped and unaligned addresses");
        program_settings();
        foreach (bad_addresses[i]) begin
            read_expect(bad_addresses[i], 32'h0, ALL_BITS, SLVERR, "unmapped or unaligned address");
            write_expect(bad_addresses[i], 32'hA5A5_A5A5, 4'hF, SLVERR, "unmapped or unaligned address");
        end
        read_expect(ADDR_ID, ID_VALUE, ALL_BITS, OKAY, "ID");
        check_settings("after the unmapped writes");
        for (int e = 0; e < 64; e++)
            read_expect(12'(ADDR_ELEMENT + 4 * e), element_values[e], ALL_BITS, OKAY,
                        $sformatf("ELEMENT[%0d] after the unmapped writes", e));

        // Read and write of one register taken in the same AXI cycle
        note("reading and writing GRID_ORIGIN and ELEMENT[7] in the same AXI cycle");
        begin
            logic [11:0] addresses [2] = '{ADDR_GRID_ORIGIN, 12'(ADDR_ELEMENT + 28)};
            logic [31:0] old_values [2] = '{case_settings[0], element_values[7]};
            foreach (addresses[i]) begin
                value = ~old_values[i];
                fork
                    write_reg(addresses[i], value, 4'hF, wresp);
                    read_reg(addresses[i], data, rresp);
                join
                if (write_taken != read_taken)
                    fail($sformatf("read and write of %03x taken in AXI cycles %0d and %0d", addresses[i],
                                   read_taken, write_taken));
                if (wresp !== OKAY || rresp !== OKAY)
                    fail($sformatf("read and write of %03x: %s and %s", addresses[i], resp_name(rresp),
                                   resp_name(wresp)));
                if (data !== old_values[i])
                    fail($sformatf("read of %03x in the write's cycle returned %08x, expected the old %08x",
                                   addresses[i], data, old_values[i]));
                read_expect(addresses[i], value, ALL_BITS, OKAY, "the register after the same-cycle write");
            end
        end

        // A frame, then a second one with writes while it runs
        program_case();
        load_profile();
        run_frame();
        note("starting a frame and writing the settings and elements while it runs");
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        check_status(BUSY | PROFILE_VALID, ALL_BITS, "during the frame");
        for (int i = 0; i < 6; i++)
            write_expect(12'(ADDR_GRID_ORIGIN + 4 * i), ~case_settings[i], 4'hF, SLVERR,
                         {setting_name(i), " during the frame"});
        foreach (frame_elements[i])
            write_expect(12'(ADDR_ELEMENT + 4 * frame_elements[i]), ~case_elements[frame_elements[i]], 4'hF, SLVERR,
                         $sformatf("ELEMENT[%0d] during the frame", frame_elements[i]));
        write_expect(ADDR_STATUS, START_REFUSED | PHASE_ERROR, 4'hF, OKAY, "STATUS during the frame");
        check_settings("after the writes during the frame");
        read_expect(ADDR_ELEMENT, case_elements[0], ALL_BITS, OKAY, "ELEMENT[0] after the write during the frame");
        read_expect(12'(ADDR_ELEMENT + 4 * 63), case_elements[63], ALL_BITS, OKAY,
                    "ELEMENT[63] after the write during the frame");
        if (!seq_busy)
            fail("the frame ended before the writes were done");
        wait_frame_end();
        check_after_frame();
        check_elements("after the frame");
        check_status(PROFILE_VALID, ALL_BITS, "after the frame");
    endtask

    task automatic test_grids();
        string names [3] = '{"grid1", "grid17", "odd"};
        reset_all();
        foreach (names[i]) begin
            load_case(names[i]);
            program_case();
            load_profile();
            run_frame();
        end
    endtask

    task automatic test_ends();
        string names [2] = '{"ties", "long"};
        load_case("ends");
        if (!case_has_saturation())
            fail("case ends holds no delay of 32767");
        reset_all();
        program_case();
        load_profile();
        run_frame();

        // Run the exact ties and the long legs on the same reset
        foreach (names[i]) begin
            load_case(names[i]);
            program_case();
            load_profile();
            run_frame();
        end
    endtask

    // Stop the phase with the AXI master idle
    task automatic stop_phase(int high_cycles, int low_cycles);
        note($sformatf("holding axi_phase high for %0d cycles and low for %0d", high_cycles, low_cycles));
        phase_mode = 1;
        core_cycles(high_cycles);
        phase_mode = 2;
        core_cycles(low_cycles);
        phase_mode = 0;
        core_cycles(8);
    endtask

    task automatic test_phase();
        load_case("small");
        reset_all();
        program_case();
        load_profile();
        check_status(PROFILE_VALID, ALL_BITS, "before the phase stops");

        stop_phase(10, 5);
        check_status(PHASE_ERROR | PROFILE_VALID, ALL_BITS, "after the phase stopped");
        write_expect(ADDR_STATUS, ~PHASE_ERROR, 4'hF, OKAY, "STATUS");
        axi_cycles(8);
        check_status(PHASE_ERROR, PHASE_ERROR, "after writing 0 to PHASE_ERROR");
        clear_status(PHASE_ERROR);
        run_frame();

        note("stopping the phase while a frame runs");
        arm_frame();
        seq_start = 1;
        wait_for_ack(2000);
        stop_phase(7, 3);
        wait_frame_end();
        check_after_frame();
        check_status(PHASE_ERROR, PHASE_ERROR, "after the phase stopped in the frame");
        clear_status(PHASE_ERROR);
        run_frame();
        check_status(PROFILE_VALID, ALL_BITS, "at the end");
    endtask

    task automatic test_settings();
        logic [31:0] grid_size;
        logic [31:0] elements;
        logic [31:0] bad_sizes [8];
        logic [31:0] bad_elements [8];

        load_case("small");
        grid_size = case_settings[2];
        elements = case_settings[3];
        bad_sizes = '{{grid_size[31:9], 9'd0}, {grid_size[31:25], 9'd0, grid_size[15:0]}, grid_size,
                      {grid_size[31:9], 9'd257}, {grid_size[31:25], 9'd257, grid_size[15:0]}, grid_size,
                      ALL_BITS, grid_size};
        bad_elements = '{elements, elements, 32'h0, elements, elements, 32'd65, elements, ALL_BITS};

        reset_all();
        program_elements();
        load_profile();
        check_status(PROFILE_VALID | SETTINGS_INVALID, ALL_BITS, "with the settings at 0");
        expect_refused(40, "settings at 0");
        clear_status(START_REFUSED);
        program_settings();
        check_status(PROFILE_VALID, ALL_BITS, "with valid settings");

        foreach (bad_sizes[i]) begin
            note($sformatf("GRID_SIZE %08x, ELEMENTS %08x", bad_sizes[i], bad_elements[i]));
            write_expect(ADDR_GRID_SIZE, bad_sizes[i], 4'hF, OKAY, "GRID_SIZE");
            write_expect(ADDR_ELEMENTS, bad_elements[i], 4'hF, OKAY, "ELEMENTS");
            axi_cycles(4);
            check_status(PROFILE_VALID | SETTINGS_INVALID, ALL_BITS, "with invalid settings");
            expect_refused(30, "invalid settings");
            clear_status(START_REFUSED);
        end

        // Fix the settings under a waiting start
        write_expect(ADDR_GRID_SIZE, grid_size, 4'hF, OKAY, "GRID_SIZE");
        note("fixing ELEMENTS under a waiting start");
        arm_frame();
        seq_start = 1;
        core_cycles(20);
        if (sb_state != SB_ARMED)
            fail("start accepted while ELEMENTS was invalid");
        write_expect(ADDR_ELEMENTS, elements, 4'hF, OKAY, "ELEMENTS");
        wait_for_ack(400);
        wait_frame_end();
        check_after_frame();
        run_frame();
    endtask

    // Main
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_dir));
        void'($value$plusargs("seed=%d", seed));
        ready_rng = ready_rng ^ (seed * 32'h9E37_79B9);
        stimulus_rng = stimulus_rng ^ (seed * 32'h85EB_CA6B);
        if (ready_rng == 0)
            ready_rng = 1;
        if (stimulus_rng == 0)
            stimulus_rng = 1;
        @(posedge clk);
        #(drive_ns);
        note($sformatf("tfm_tb: test %s, clk period %0.3f ns, seed %0d, cases in %s", test_name, period_ns, seed,
                       case_dir));

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "core_reset":   test_core_reset();
            "axi_reset":    test_axi_reset();
            "profile":      test_profile();
            // Run the table reads with the registers, since sign-off takes at most 12 runs
            "registers": begin
                test_registers();
                test_table_reads();
            end
            "grids":        test_grids();
            "ends":         test_ends();
            "phase":        test_phase();
            "settings":     test_settings();
            "stall":        test_stall();
            "table_reads":  test_table_reads();
            default:        fatal($sformatf("unknown test '%s'", test_name));
        endcase

        core_cycles(20);
        if (sb_state != SB_IDLE)
            fail("a frame was left unfinished");
        if (errors != 0)
            stop_failed();
        note($sformatf("test %s passed", test_name));
        $display("BENCH PASS");
        $finish;
    end

endmodule

// tfm_lane testbench

`timescale 1ns / 1ps

module tfm_lane_tb;

    parameter int CONTEXTS = 16;

    localparam int FILE_DELAYS = 16384;
    localparam int JOB_CREDITS = 8;
    localparam int RESULT_CREDITS = 4;
    localparam int STALL_CYCLES = 20000;

    // Clock and reset
    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic rst_n = 1'b0;
    logic lane_rst_n = 1'b0;

    always @(posedge clk)
        lane_rst_n <= rst_n;

    // Lane
    logic        job_valid;
    logic [15:0] job_px;
    logic [15:0] job_pz;
    logic [15:0] job_ex;
    logic [15:0] job_ez;
    logic        job_slot;
    logic [9:0]  job_offset;
    logic        job_credit;
    logic [7:0]  fetch_addr;
    logic        fetch_read;
    logic [31:0] fetch_xz;
    logic [31:0] fetch_tangent;
    logic        res_valid;
    logic [15:0] res_delay;
    logic        res_slot;
    logic [9:0]  res_offset;
    logic        res_credit;
    logic [15:0] cfg_s1 = '0;
    logic [15:0] cfg_s2 = '0;
    logic [15:0] cfg_s1sq = '0;
    logic [15:0] cfg_s2sq = '0;
    logic [3:0]  scan_out;

    tfm_lane #(.CONTEXTS(CONTEXTS)) dut (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .job_valid     (job_valid),
        .job_px        (job_px),
        .job_pz        (job_pz),
        .job_ex        (job_ex),
        .job_ez        (job_ez),
        .job_slot      (job_slot),
        .job_offset    (job_offset),
        .job_credit    (job_credit),
        .fetch_addr    (fetch_addr),
        .fetch_read    (fetch_read),
        .fetch_xz      (fetch_xz),
        .fetch_tangent (fetch_tangent),
        .res_valid     (res_valid),
        .res_delay     (res_delay),
        .res_slot      (res_slot),
        .res_offset    (res_offset),
        .res_credit    (res_credit),
        .cfg_s1        (cfg_s1),
        .cfg_s2        (cfg_s2),
        .cfg_s1sq      (cfg_s1sq),
        .cfg_s2sq      (cfg_s2sq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (4'b0),
        .scan_out      (scan_out)
    );

    // Profile memories, loaded through port 0 and read by the lane through port 1
    logic        load_enable = 1'b0;
    logic [7:0]  load_address = '0;
    logic [31:0] load_xz = '0;
    logic [31:0] load_tangent = '0;
    logic [31:0] load_xz_out;
    logic [31:0] load_tangent_out;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_profile_xz (
        .clk0   (clk),
        .csb0   (~load_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (load_address),
        .din0   (load_xz),
        .dout0  (load_xz_out),
        .clk1   (clk),
        .csb1   (~fetch_read),
        .addr1  (fetch_addr),
        .dout1  (fetch_xz)
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_profile_tangent (
        .clk0   (clk),
        .csb0   (~load_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (load_address),
        .din0   (load_tangent),
        .dout0  (load_tangent_out),
        .clk1   (clk),
        .csb1   (~fetch_read),
        .addr1  (fetch_addr),
        .dout1  (fetch_tangent)
    );

    // Case data
    string       case_folder = "tests/cases";
    string       case_name = "";
    logic [31:0] settings_words [6];
    logic [31:0] element_words [64];
    logic [63:0] profile_beats [256];
    logic [15:0] expected [FILE_DELAYS];

    logic [15:0] x0, z0, dx, dz;
    int          nx = 1;
    int          nz = 1;
    int          ne = 1;
    int          total = 0;

    typedef struct packed {
        logic [15:0] px;
        logic [15:0] pz;
        logic [15:0] ex;
        logic [15:0] ez;
        logic        slot;
        logic [9:0]  offset;
    } job_t;

    function automatic job_t job_for(int d);
        job_t job;
        int   pixel = d / ne;
        int   element = d % ne;
        job.px = x0 + 16'(pixel % nx) * dx;
        job.pz = z0 + 16'(pixel / nx) * dz;
        job.ex = element_words[element][15:0];
        job.ez = element_words[element][31:16];
        job.slot = 1'(d / 1024);
        job.offset = 10'(d % 1024);
        return job;
    endfunction

    function automatic logic [31:0] next_random(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Run control, set by the sequence below
    logic run_active = 1'b0;
    int   drain_level = 16;
    int   gap_level = 0;
    int   cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Tiles: a slot means the oldest open tile or the one after it
    int tile_received [16];
    int seen_in_run [FILE_DELAYS];
    int run_number = 0;

    function automatic int tile_size(int tile);
        return total - 1024 * tile < 1024 ? total - 1024 * tile : 1024;
    endfunction

    function automatic int oldest_open_tile();
        for (int tile = 0; tile < 16; tile++)
            if (1024 * tile >= total || tile_received[tile] < tile_size(tile))
                return tile;
        return 16;
    endfunction

    // Jobs: top register, column register, then the lane's pin
    job_t        job_stage1, job_stage2;
    logic        job_valid_stage1, job_valid_stage2;
    logic        credit_stage1, credit_stage2;
    int          job_credits;
    int          jobs_sent;
    int          job_errors = 0;
    string       job_error = "";
    logic [31:0] job_random;

    always @(posedge clk) begin
        logic send;
        if (!rst_n) begin
            job_valid_stage1 <= 1'b0;
            job_valid_stage2 <= 1'b0;
            credit_stage1 <= 1'b0;
            credit_stage2 <= 1'b0;
            job_credits <= JOB_CREDITS;
            jobs_sent <= 0;
            job_random <= 32'h1234_5678;
        end else begin
            // Send while holding a credit, and at most two tiles open
            job_random <= next_random(job_random);
            send = run_active && jobs_sent < total && job_credits > 0
                   && jobs_sent / 1024 < oldest_open_tile() + 2
                   && int'(job_random[3:0]) >= gap_level;
            job_valid_stage1 <= send;
            job_stage1 <= job_for(jobs_sent);
            job_valid_stage2 <= job_valid_stage1;
            job_stage2 <= job_stage1;
            if (!run_active)
                jobs_sent <= 0;
            else if (send)
                jobs_sent <= jobs_sent + 1;

            // Count credits back from the lane
            credit_stage1 <= job_credit;
            credit_stage2 <= credit_stage1;
            job_credits <= job_credits - int'(send) + int'(credit_stage2);
            if (job_credits - int'(send) + int'(credit_stage2) > JOB_CREDITS) begin
                job_errors <= job_errors + 1;
                job_error <= $sformatf("job credits above %0d at cycle %0d", JOB_CREDITS, cycle);
            end
        end
    end

    assign job_valid = job_valid_stage2;
    assign job_px = job_stage2.px;
    assign job_pz = job_stage2.pz;
    assign job_ex = job_stage2.ex;
    assign job_ez = job_stage2.ez;
    assign job_slot = job_stage2.slot;
    assign job_offset = job_stage2.offset;

    // Results: lane pin, column register, then the top's buffer
    logic        result_valid_stage1, result_valid_stage2;
    logic [15:0] result_delay_stage1, result_delay_stage2;
    logic        result_slot_stage1, result_slot_stage2;
    logic [9:0]  result_offset_stage1, result_offset_stage2;
    logic        return_stage1, return_stage2;
    int          buffered;
    int          received;
    int          result_errors = 0;
    string       result_error = "";
    logic [31:0] drain_random;

    always @(posedge clk) begin
        logic pop;
        int   oldest;
        int   tile;
        int   index;
        if (!rst_n) begin
            result_valid_stage1 <= 1'b0;
            result_valid_stage2 <= 1'b0;
            return_stage1 <= 1'b0;
            return_stage2 <= 1'b0;
            buffered <= 0;
            drain_random <= 32'h8765_4321;
        end else begin
            result_valid_stage1 <= res_valid;
            result_delay_stage1 <= res_delay;
            result_slot_stage1 <= res_slot;
            result_offset_stage1 <= res_offset;
            result_valid_stage2 <= result_valid_stage1;
            result_delay_stage2 <= result_delay_stage1;
            result_slot_stage2 <= result_slot_stage1;
            result_offset_stage2 <= result_offset_stage1;

            // Drain the buffer at random and return a credit per entry
            drain_random <= next_random(drain_random);
            pop = buffered > 0 && int'(drain_random[3:0]) < drain_level;
            return_stage1 <= pop;
            return_stage2 <= return_stage1;
            buffered <= buffered - int'(pop) + int'(result_valid_stage2);

            // Check each result as it enters the buffer
            if (result_valid_stage2) begin
                oldest = oldest_open_tile();
                tile = oldest % 2 == int'(result_slot_stage2) ? oldest : oldest + 1;
                index = 1024 * tile + int'(result_offset_stage2);
                if (buffered == RESULT_CREDITS)
                    note_result_error($sformatf("%s: result above %0d outstanding at cycle %0d",
                                                case_name, RESULT_CREDITS, cycle));
                if (!run_active)
                    note_result_error($sformatf("%s: result (slot %0d offset %0d) outside a run at cycle %0d",
                                                case_name, result_slot_stage2, result_offset_stage2, cycle));
                else if (index >= total)
                    note_result_error($sformatf("%s: result for d=%0d beyond N=%0d",
                                                case_name, index, total));
                else if (seen_in_run[index] == run_number)
                    note_result_error($sformatf("%s: second result for d=%0d", case_name, index));
                else begin
                    if (result_delay_stage2 !== expected[index])
                        note_result_error($sformatf("%s: d=%0d expected %04x got %04x",
                                                    case_name, index, expected[index],
                                                    result_delay_stage2));
                    seen_in_run[index] <= run_number;
                    tile_received[tile] <= tile_received[tile] + 1;
                    received <= received + 1;
                end
            end
        end

        if (!rst_n || !run_active) begin
            received <= 0;
            foreach (tile_received[i])
                tile_received[i] <= 0;
        end
    end

    assign res_credit = return_stage2;

    // Scan outputs stay low until scan is inserted
    always @(posedge clk)
        if (scan_out !== 4'b0)
            note_result_error($sformatf("scan_out reads %b at cycle %0d", scan_out, cycle));

    task automatic note_result_error(string message);
        if (result_errors < 20)
            $display("LANE ERROR %s", message);
        if (result_errors == 0)
            result_error = message;
        result_errors++;
    endtask

    // Sequence helpers
    string failure = "";

    task automatic finish_bench();
        if (failure == "" && result_errors > 0)
            failure = result_error;
        if (failure == "" && job_errors > 0)
            failure = job_error;
        if (failure == "")
            $display("LANE PASS");
        else
            $display("LANE FAIL %s", failure);
        $finish;
    endtask

    task automatic fail(string reason);
        if (failure == "")
            failure = reason;
        $display("LANE ERROR %s", reason);
    endtask

    task automatic reset_lane(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        run_active = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
    endtask

    task automatic load_case(string name);
        string base;
        case_name = name;
        base = {case_folder, "/", name};
        $readmemh({base, ".settings.hex"}, settings_words);
        $readmemh({base, ".elements.hex"}, element_words);
        $readmemh({base, ".profile.hex"}, profile_beats);
        $readmemh({base, ".delays.hex"}, expected);
        x0 = settings_words[0][15:0];
        z0 = settings_words[0][31:16];
        dx = settings_words[1][15:0];
        dz = settings_words[1][31:16];
        nx = int'(settings_words[2][8:0]);
        nz = int'(settings_words[2][24:16]);
        ne = int'(settings_words[3][6:0]);
    endtask

    task automatic load_profile();
        for (int i = 0; i < 256; i++) begin
            @(negedge clk);
            load_enable = 1'b1;
            load_address = 8'(i);
            load_xz = profile_beats[i][31:0];
            load_tangent = profile_beats[i][63:32];
        end
        @(negedge clk);
        load_enable = 1'b0;
        @(negedge clk);
    endtask

    // Run a case; stop at interrupt_at results when it is not zero
    task automatic run_case(string name, int drain, int gaps, int interrupt_at, bit measure);
        int stall;
        int last_received;
        int first_mark, last_mark;
        int first_cycle, last_cycle;
        int start_cycle;
        real per_delay, expected_per_delay;

        load_case(name);
        total = nx * nz * ne;
        run_number++;
        if (total > FILE_DELAYS) begin
            fail($sformatf("%s: N=%0d is above the bench's %0d", name, total, FILE_DELAYS));
            finish_bench();
        end
        $display("case %s: %0d x %0d pixels x %0d elements, running %0d delays (drain %0d/16, gaps %0d/16)",
                 name, nx, nz, ne, total, drain, gaps);

        $display("case %s: loading the profile", name);
        load_profile();

        @(negedge clk);
        cfg_s1 = settings_words[4][15:0];
        cfg_s1sq = settings_words[4][31:16];
        cfg_s2 = settings_words[5][15:0];
        cfg_s2sq = settings_words[5][31:16];
        drain_level = drain;
        gap_level = gaps;
        repeat (4) @(negedge clk);
        run_active = 1'b1;
        start_cycle = cycle;

        first_mark = total / 8;
        last_mark = total - total / 8;
        first_cycle = 0;
        last_cycle = 0;
        stall = 0;
        last_received = 0;
        while (received < total) begin
            @(negedge clk);
            if (received >= first_mark && first_cycle == 0)
                first_cycle = cycle;
            if (received >= last_mark && last_cycle == 0)
                last_cycle = cycle;
            if (interrupt_at > 0 && received >= interrupt_at) begin
                $display("case %s: reset after %0d of %0d results", name, received, total);
                reset_lane(4);
                return;
            end
            stall = received == last_received ? stall + 1 : 0;
            last_received = received;
            if (stall > STALL_CYCLES) begin
                fail($sformatf("watchdog: %s stalled at %0d of %0d results, %0d jobs sent",
                               name, received, total, jobs_sent));
                finish_bench();
            end
        end

        $display("case %s: last result after %0d cycles", name, cycle - start_cycle);

        // Let the lane settle, then check credits and the buffer
        repeat (200) @(negedge clk);
        if (job_credits != JOB_CREDITS)
            fail($sformatf("%s: %0d job credits held after the run, expected %0d",
                           name, job_credits, JOB_CREDITS));
        if (buffered != 0)
            fail($sformatf("%s: %0d results left in the buffer", name, buffered));
        $display("case %s: %0d results received, %0d errors so far", name, received, result_errors);
        run_active = 1'b0;
        repeat (2) @(negedge clk);

        if (measure) begin
            per_delay = real'(last_cycle - first_cycle) / real'(last_mark - first_mark);
            expected_per_delay = 8.0 * real'(CONTEXTS < 13 ? 13 : CONTEXTS) / real'(CONTEXTS);
            $display("case %s: %.2f cycles per delay in steady state (CONTEXTS %0d, expected %.2f)",
                     name, per_delay, CONTEXTS, expected_per_delay);
            if (per_delay > 1.05 * expected_per_delay)
                fail($sformatf("%s: %.2f cycles per delay, expected %.2f",
                               name, per_delay, expected_per_delay));
        end
    endtask

    // Sequence
    initial begin
        void'($value$plusargs("cases=%s", case_folder));
        $display("lane testbench: CONTEXTS %0d, cases from %s", CONTEXTS, case_folder);

        reset_lane(8);
        run_case("small", 8, 4, 0, 1'b0);
        run_case("ends", 6, 0, 0, 1'b0);
        run_case("grid17", 1, 0, 0, 1'b0);
        run_case("odd", 12, 0, 0, 1'b0);
        run_case("grid1", 12, 8, 0, 1'b0);
        run_case("reload", 10, 4, 0, 1'b0);

        // Reset in mid-run, then run again from the start
        run_case("workload", 12, 0, 5000, 1'b0);
        run_case("workload", 16, 0, 0, 1'b1);
        run_case("small", 3, 0, 0, 1'b0);

        finish_bench();
    end

    // Overall limit
    initial begin
        #50ms;
        fail("watchdog: simulation time limit");
        finish_bench();
    end

endmodule

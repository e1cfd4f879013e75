Invalid delays: lane and top-level testbenches check bit 15 and run the end cases

diff --git a/tb/tfm_lane_tb.sv b/tb/tfm_lane_tb.sv
index 4a624a4..8074891 100644
--- a/tb/tfm_lane_tb.sv
+++ b/tb/tfm_lane_tb.sv
@@ -241,6 +241,7 @@ module tfm_lane_tb;
     logic        return_stage1, return_stage2;
     int          buffered;
     int          received;
+    int          invalid_received;
     int          result_errors = 0;
     string       result_error = "";
     logic [31:0] drain_random;
@@ -298,12 +299,14 @@ module tfm_lane_tb;
                     seen_in_run[index] <= run_number;
                     tile_received[tile] <= tile_received[tile] + 1;
                     received <= received + 1;
+                    invalid_received <= invalid_received + int'(result_delay_stage2[15]);
                 end
             end
         end
 
         if (!rst_n || !run_active) begin
             received <= 0;
+            invalid_received <= 0;
             foreach (tile_received[i])
                 tile_received[i] <= 0;
         end
@@ -391,6 +394,7 @@ module tfm_lane_tb;
         int first_mark, last_mark;
         int first_cycle, last_cycle;
         int start_cycle;
+        int invalid_expected;
         real per_delay, expected_per_delay;
 
         load_case(name);
@@ -445,8 +449,15 @@ module tfm_lane_tb;
 
         $display("case %s: last result after %0d cycles", name, cycle - start_cycle);
 
-        // Let the lane settle, then check credits and the buffer
+        // Let the lane settle, then check credits, the buffer and the invalid flags
         repeat (200) @(negedge clk);
+        invalid_expected = 0;
+        for (int d = 0; d < total; d++)
+            invalid_expected += int'(expected[d][15]);
+        if (invalid_received != invalid_expected)
+            fail($sformatf("%s: %0d invalid delays received, the model has %0d",
+                           name, invalid_received, invalid_expected));
+        $display("case %s: %0d invalid delays, the model has %0d", name, invalid_received, invalid_expected);
         if (job_credits != JOB_CREDITS)
             fail($sformatf("%s: %0d job credits held after the run, expected %0d",
                            name, job_credits, JOB_CREDITS));
@@ -480,6 +491,18 @@ module tfm_lane_tb;
         run_case("grid1", 12, 8, 0, 1'b0);
         run_case("reload", 10, 4, 0, 1'b0);
 
+        // Rays at the ends of the profile
+        run_case("miss0", 12, 0, 0, 1'b0);
+        run_case("miss255", 12, 0, 0, 1'b0);
+        run_case("near_ends", 4, 2, 0, 1'b0);
+        run_case("misses", 8, 0, 0, 1'b0);
+        run_case("long", 16, 0, 0, 1'b0);
+        run_case("sweep", 2, 0, 0, 1'b0);
+
+        // Rays under a waving profile
+        run_case("wave100", 12, 0, 0, 1'b0);
+        run_case("wave250", 12, 0, 0, 1'b0);
+
         // Reset in mid-run, then run again from the start
         run_case("workload", 12, 0, 5000, 1'b0);
         run_case("workload", 16, 0, 0, 1'b1);
diff --git a/tb/tfm_tb.sv b/tb/tfm_tb.sv
index 0755774..651ce31 100644
--- a/tb/tfm_tb.sv
+++ b/tb/tfm_tb.sv
@@ -235,9 +235,10 @@ module tfm_tb;
     logic [63:0] case_profile  [0:255];
     logic [31:0] case_elements [0:63];
     logic [31:0] case_settings [0:5];
-    logic [15:0] case_delays   [0:MAX_DELAYS-1];
+    logic [16:0] case_delays   [0:MAX_DELAYS-1];
     string       case_name = "";
     int          case_delay_count = 0;
+    int          case_invalid_count = 0;
 
     localparam logic [31:0] SETTING_MASK [0:5] = '{
         32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h01FF_01FF, 32'h0000_007F, 32'hFFFF_FFFF, 32'hFFFF_FFFF
@@ -284,8 +285,10 @@ module tfm_tb;
             fatal($sformatf("case %s is incomplete in %s", name, case_dir));
 
         // Fill the delays with a value no delay can have to find short files
+        // Every 16-bit value is a delay, 0xFFFF an invalid saturated one, so
+        // the marker lives in a 17th bit that the 4-digit files never set.
         for (int i = 0; i < MAX_DELAYS; i++)
-            case_delays[i] = 16'hFFFF;
+            case_delays[i] = 17'h1FFFF;
         $readmemh({base, ".profile.hex"}, case_profile);
         $readmemh({base, ".elements.hex"}, case_elements);
         $readmemh({base, ".settings.hex"}, case_settings);
@@ -299,14 +302,15 @@ module tfm_tb;
         case_delay_count = nx * nz * ne;
         if (case_delay_count > MAX_DELAYS)
             fatal($sformatf("case %s has %0d delays, more than the bench holds", name, case_delay_count));
-        if (case_delays[case_delay_count - 1] === 16'hFFFF)
+        if (case_delays[case_delay_count - 1] === 17'h1FFFF)
             fatal($sformatf("case %s has fewer than %0d delays", name, case_delay_count));
-        if (case_delay_count < MAX_DELAYS && case_delays[case_delay_count] !== 16'hFFFF)
+        if (case_delay_count < MAX_DELAYS && case_delays[case_delay_count] !== 17'h1FFFF)
             fatal($sformatf("case %s has more than %0d delays", name, case_delay_count));
+        case_invalid_count = 0;
         for (int i = 0; i < case_delay_count; i++) begin
             if (case_delays[i][15])
-                fatal($sformatf("case %s: delay %0d has bit 15 set", name, i));
-            if (case_delays[i] == 16'd32767)
+                case_invalid_count++;
+            if (case_delays[i][14:0] == 15'd32767)
                 saturated = 1;
         end
 
@@ -315,11 +319,13 @@ module tfm_tb;
                        case_delay_count, (case_delay_count + 1023) / 1024));
         if (saturated)
             note($sformatf("case %s holds delays of 32767", name));
+        if (case_invalid_count > 0)
+            note($sformatf("case %s holds %0d invalid delays", name, case_invalid_count));
     endtask
 
     function automatic bit case_has_saturation();
         for (int i = 0; i < case_delay_count; i++)
-            if (case_delays[i] == 16'd32767)
+            if (case_delays[i][14:0] == 15'd32767)
                 return 1;
         return 0;
     endfunction
@@ -351,6 +357,10 @@ module tfm_tb;
     longint    sb_last_cycle = 0;
     longint    sb_done_cycle = 0;
     longint    frame_cycles = 0;
+    int        sb_expected_invalid = 0;
+    int        sb_invalid = 0;
+    int        frame_invalid = 0;
+    int        frame_expected_invalid = 0;
     int        profile_beats = 0;
     longint    profile_last_cycle = 0;
 
@@ -364,8 +374,8 @@ module tfm_tb;
 
     function automatic logic [31:0] expected_word(int tile, int beat);
         int          delay = tile * 1024 + beat * 2;
-        logic [15:0] high  = (delay + 1 < sb_delays) ? case_delays[delay + 1] : 16'h0000;
-        return {high, case_delays[delay]};
+        logic [15:0] high  = (delay + 1 < sb_delays) ? case_delays[delay + 1][15:0] : 16'h0000;
+        return {high, case_delays[delay][15:0]};
     endfunction
 
     // Core-side monitor
@@ -445,6 +455,7 @@ module tfm_tb;
             sb_state = SB_ARMED;
             sb_delays = case_delay_count;
             sb_tiles = (case_delay_count + 1023) / 1024;
+            sb_expected_invalid = case_invalid_count;
         end
         if (abandon_count != sb_seen_abandons) begin
             sb_seen_abandons = abandon_count;
@@ -474,6 +485,7 @@ module tfm_tb;
                     sb_beat = 0;
                     sb_words = 0;
                     sb_shown_tiles = 0;
+                    sb_invalid = 0;
                 end else begin
                     fail("unexpected seq_ack");
                 end
@@ -540,6 +552,11 @@ module tfm_tb;
                                    sb_tile * 1024 + sb_beat * 2 + 1));
                 if (tile_last !== (sb_beat == beats - 1))
                     fail($sformatf("tile %0d beat %0d of %0d: tile_last %b", sb_tile, sb_beat, beats, tile_last));
+
+                // Count the invalid flags of the delays that the beat holds
+                sb_invalid += int'(tile_data[15]);
+                if (sb_tile * 1024 + sb_beat * 2 + 1 < sb_delays)
+                    sb_invalid += int'(tile_data[31]);
                 sb_words++;
                 if (sb_beat == beats - 1) begin
                     tile_left_cycle[sb_tile] = cycle;
@@ -550,6 +567,8 @@ module tfm_tb;
                         sb_last_words = sb_words;
                         sb_last_cycle = cycle;
                         frame_cycles = cycle - sb_ack_cycle + 1;
+                        frame_invalid = sb_invalid;
+                        frame_expected_invalid = sb_expected_invalid;
                     end
                 end else begin
                     sb_beat++;
@@ -982,9 +1001,12 @@ module tfm_tb;
             words += beats_in_tile(sb_delays, t);
         if (sb_last_words != words)
             fail($sformatf("%0d tile words compared, expected %0d", sb_last_words, words));
+        if (frame_invalid != frame_expected_invalid)
+            fail($sformatf("%0d invalid delays in the tile stream, the model has %0d", frame_invalid,
+                           frame_expected_invalid));
         frames_expected++;
-        note($sformatf("frame done: %0d delays in %0d tiles, %0d words compared, %0d cycles from seq_ack",
-                       sb_delays, sb_tiles, sb_last_words, frame_cycles));
+        note($sformatf("frame done: %0d delays in %0d tiles, %0d words compared, %0d invalid, %0d cycles from seq_ack",
+                       sb_delays, sb_tiles, sb_last_words, frame_invalid, frame_cycles));
     endtask
 
     // Check FRAMES and STATUS once the frame end has crossed to axi_clk
@@ -1048,6 +1070,18 @@ module tfm_tb;
                            frame_cycles, FRAME_CYCLE_LIMIT));
     endtask
 
+    // Print the invalid delays of the last frame and hold them to the model's count
+    task automatic check_invalid_delays();
+        $display("FIGURE invalid_delays %0d", frame_invalid);
+        if (case_invalid_count == 0)
+            fail($sformatf("case %s holds no invalid delay", case_name));
+        if (frame_invalid != case_invalid_count)
+            fail($sformatf("invalid_delays %0d differs from the model's %0d in case %s", frame_invalid,
+                           case_invalid_count, case_name));
+        else
+            note($sformatf("invalid_delays %0d equals the model's count in case %s", frame_invalid, case_name));
+    endtask
+
     // Tests
 
     task automatic test_workload();
@@ -1061,6 +1095,13 @@ module tfm_tb;
         ready_percent = 100;
         run_frame();
         check_frame_limit();
+
+        // Run a frame with rays that miss the profile at both ends
+        load_case("misses");
+        program_case();
+        load_profile();
+        run_frame();
+        check_invalid_delays();
     endtask
 
     task automatic test_backpressure();
@@ -1672,7 +1713,7 @@ module tfm_tb;
     endtask
 
     task automatic test_ends();
-        string names [2] = '{"ties", "long"};
+        string names [8] = '{"ties", "long", "miss0", "miss255", "near_ends", "sweep", "wave100", "wave250"};
         load_case("ends");
         if (!case_has_saturation())
             fail("case ends holds no delay of 32767");
@@ -1681,7 +1722,8 @@ module tfm_tb;
         load_profile();
         run_frame();
 
-        // Run the exact ties and the long legs on the same reset
+        // Run the ties, the long legs, the rays at the profile's ends and under a
+        // waving profile on the same reset
         foreach (names[i]) begin
             load_case(names[i]);
             program_case();

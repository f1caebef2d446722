--- a/tb/fakeram_256x128.v
+++ b/tb/fakeram_256x128.v
@@ -44,6 +44,8 @@
             // Write the whole word. An unknown enable or address spoils the array.
             if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
                 mem[addr_in] <= wd_in;
+                if (pdaf_bench_pkg::write_check != pdaf_bench_pkg::WRITES_UNCHECKED)
+                    pdaf_bench_pkg::note_write($sformatf("%m"), addr_in, wd_in);
             end else if (ce_in !== 1'b0) begin
                 for (word = 0; word < 256; word = word + 1)
                     mem[word] <= {128{1'bx}};
--- a/tb/pdaf_bench_pkg.sv
+++ b/tb/pdaf_bench_pkg.sv
@@ -102,4 +102,54 @@
         burst_reads = 0;
     endfunction
 
+    // Line SRAM writes of marked lenses. A marked lens has its frame line's
+    // parity in bit 0 and bottom pair marks 01 and 10 in bits 23:22 and
+    // 31:30. A lens of zeros is padding and is skipped.
+    localparam int WRITES_UNCHECKED = 0;
+    localparam int WRITES_ORIGINAL  = 1;
+    localparam int WRITES_EXCHANGED = 2;
+
+    int     write_check = WRITES_UNCHECKED;
+    longint lenses_written [2] = '{0, 0};
+    int     write_faults = 0;
+    string  write_fault = "";
+
+    // Set what the written words must show: the original pair on every
+    // line, or the pair exchanged on odd frame lines alone
+    function automatic void check_writes(input int mode);
+        write_check = mode;
+        lenses_written[0] = 0;
+        lenses_written[1] = 0;
+    endfunction
+
+    // Check the four lenses of one written word
+    function automatic void note_write(input string macro, input logic [7:0] address,
+                                       input logic [127:0] word);
+        logic [31:0] lens;
+        bit          odd;
+        bit          exchanged;
+        if (write_check == WRITES_UNCHECKED)
+            return;
+        for (int index = 0; index < 4; index++) begin
+            lens = word[32 * index +: 32];
+            if (lens === 32'h0)
+                continue;
+            odd = lens[0];
+            if ($isunknown(lens) || !({lens[23:22], lens[31:30]} inside {4'b0110, 4'b1001})) begin
+                write_faults++;
+                write_fault = $sformatf("%s word %0d lens %0d written as %h, which is no marked lens",
+                                        macro, address, index, lens);
+                continue;
+            end
+            exchanged = lens[23];
+            if (exchanged != (write_check == WRITES_EXCHANGED && odd)) begin
+                write_faults++;
+                write_fault = $sformatf("%s word %0d lens %0d written as %h: bottom pair %s on an %s frame line",
+                                        macro, address, index, lens, exchanged ? "exchanged" : "in place",
+                                        odd ? "odd" : "even");
+            end
+            lenses_written[odd]++;
+        end
+    endfunction
+
 endpackage
--- a/tb/pdaf_tb.sv
+++ b/tb/pdaf_tb.sv
@@ -123,6 +123,11 @@
     string test_list [$];
     string case_name;
     string case_dir;
+    string eco_dir;
+    string stim_path;
+    string overlay_path;
+    string exp_path;
+    int    write_mode;
     int    seed;
     real   period_ns;
     int    expected_h_range;
@@ -139,6 +144,7 @@
     // Case contents
     logic [95:0] stim_mem [STIM_DEPTH];
     logic [79:0] exp_mem  [EXP_DEPTH];
+    logic [35:0] overlay_mem [STIM_DEPTH];
     int stim_count;
     int exp_count;
     int segment_count;
@@ -198,6 +204,8 @@
     bit     port_busy;
     bit     side_busy;
     int     burst_faults_seen;
+    int     write_faults_seen;
+    bit     event_at_beat;
     int     transfer_cycles;
     int     transfer_length;
 
@@ -350,8 +358,18 @@
         end
     endtask
 
-    always @(negedge clk)
+    // Line SRAM words written with the wrong bottom pair
+    task automatic report_write_faults();
+        if (write_faults != write_faults_seen) begin
+            write_faults_seen = write_faults;
+            fail(write_fault);
+        end
+    endtask
+
+    always @(negedge clk) begin
         report_burst_faults();
+        report_write_faults();
+    end
 
     // AXI4-Stream rules
     m_axis_hold: assert property (@(negedge clk) disable iff (!core_settled)
@@ -875,16 +893,12 @@
 
     // Load a case and index its segments
     task automatic load_case(input string name);
-        string stim_path;
-        string exp_path;
         string line;
         int    file;
         int    index;
+        int    overlaid;
         logic [3:0] opcode;
 
-        stim_path = {case_dir, "/", name, ".stim.hex"};
-        exp_path = {case_dir, "/", name, ".exp.hex"};
-
         // Take H_RANGE from the first two header lines, else 8
         file = $fopen(stim_path, "r");
         if (file == 0) begin
@@ -915,6 +929,41 @@
         $readmemh(stim_path, stim_mem);
         $readmemh(exp_path, exp_mem);
 
+        // Load the revised part's beats over the base stream. Each must be a
+        // beat of the base with its bottom pair exchanged.
+        overlaid = 0;
+        if (overlay_path != "") begin
+            file = $fopen(overlay_path, "r");
+            if (file == 0) begin
+                $display("BENCH FAIL cannot open %s", overlay_path);
+                $fatal(1, "missing case");
+            end
+            line = "";
+            void'($fgets(line, file));
+            $fclose(file);
+            if (parse_h_range(line) != expected_h_range) begin
+                $display("BENCH FAIL %s is not for H_RANGE %0d", overlay_path, expected_h_range);
+                $fatal(1, "bad case");
+            end
+            for (index = 0; index < STIM_DEPTH; index++)
+                overlay_mem[index] = '1;
+            $readmemh(overlay_path, overlay_mem);
+            for (index = 0; index < STIM_DEPTH; index++) begin
+                if (overlay_mem[index] === '1)
+                    continue;
+                if ($isunknown(overlay_mem[index]) || stim_mem[index][95:92] != OP_BEAT ||
+                    overlay_mem[index][33:0] !== {stim_mem[index][33:32], stim_mem[index][23:16],
+                                                  stim_mem[index][31:24], stim_mem[index][15:0]}) begin
+                    $display("BENCH FAIL %s word for command %0d is not that beat with its bottom pair exchanged",
+                             overlay_path, index);
+                    $fatal(1, "bad case");
+                end
+                stim_mem[index] = {62'h0, overlay_mem[index][33:0]};
+                overlaid++;
+            end
+            $display("%s: %0d beats of the revised part", overlay_path, overlaid);
+        end
+
         // Index the command stream
         segment_count = 1;
         seg_stim_start[0] = 0;
@@ -1017,7 +1066,7 @@
             case (command[95:92])
                 OP_BEAT: begin
                     if (!event_done && beat_index >= event_beat &&
-                        (m_axis_tvalid === 1'b1 || beat_index == seg_beats[segment] - 1)) begin
+                        (m_axis_tvalid === 1'b1 || event_at_beat || beat_index == seg_beats[segment] - 1)) begin
                         event_done = 1'b1;
                         if (event_kind == EVENT_CORE) begin
                             core_reset_in_segment(segment);
@@ -1161,6 +1210,8 @@
             period_ns = 0.943;
         if (!$value$plusargs("case_dir=%s", case_dir))
             case_dir = "tests/cases";
+        if (!$value$plusargs("eco_dir=%s", eco_dir))
+            eco_dir = "tests/cases/eco";
 
         // Bench state
         rng_state[RNG_INPUT] = 32'h2545f491 ^ (seed * 32'h9e3779b9);
@@ -1216,6 +1267,8 @@
         timed_offset = -1;
         timed_done = 1'b0;
         timed_origin_ps = -1;
+        write_faults_seen = 0;
+        event_at_beat = 1'b0;
 
         // Inputs at time 0
         rst_n = 1'b0;
@@ -1289,19 +1342,41 @@
             end
     endfunction
 
-    // Case of a test
+    // Case files of a test. The frozen cases run with the revised part's
+    // beats loaded over them. The ECO's own cases keep their base stream in
+    // the ECO folder, and the original test feeds one of them unchanged.
     task automatic select_case(input string test);
+        string base_dir;
+        base_dir = case_dir;
+        write_mode = WRITES_UNCHECKED;
         case (test)
             "workload", "backpressure", "registers", "malformed", "settings",
             "narrow", "cut", "short", "edges", "commit_wait":
                 case_name = test;
             "reset_core", "reset_ctl", "reset_both", "reset_ack":
                 case_name = "reset";
+            "parity", "reset_frame", "threshold": begin
+                case_name = test;
+                base_dir = eco_dir;
+                write_mode = WRITES_ORIGINAL;
+            end
+            "original": begin
+                case_name = "parity";
+                base_dir = eco_dir;
+                write_mode = WRITES_EXCHANGED;
+            end
             default: begin
                 $display("BENCH FAIL unknown test '%s'", test);
                 $fatal(1, "unknown test");
             end
         endcase
+        stim_path = {base_dir, "/", case_name, ".stim.hex"};
+        overlay_path = {eco_dir, "/", case_name, ".revised.hex"};
+        exp_path = {eco_dir, "/", case_name, ".exp.hex"};
+        if (test == "original") begin
+            overlay_path = "";
+            exp_path = {eco_dir, "/", case_name, ".original.exp.hex"};
+        end
     endtask
 
     // Both resets between two tests of one run
@@ -1345,8 +1420,22 @@
         ready_held = 1'b0;
         capture_records = 1'b0;
         timed_offset = -1;
+        event_at_beat = 1'b0;
         clear_bursts();
         bursts_checked = 0;
+        check_writes(write_mode);
+    endtask
+
+    // Marked lenses must have reached the line SRAMs on both line parities
+    task automatic finish_writes();
+        if (write_mode == WRITES_UNCHECKED)
+            return;
+        report_write_faults();
+        $display("%0d marked lenses written on even frame lines, %0d on odd ones, %0d faults",
+                 lenses_written[0], lenses_written[1], write_faults);
+        if (lenses_written[0] == 0 || lenses_written[1] == 0)
+            fail("no marked lens written on an even or on an odd frame line");
+        check_writes(WRITES_UNCHECKED);
     endtask
 
     // Run one test on its loaded case
@@ -1433,12 +1522,27 @@
                 finish_run();
             end
 
+            // Core and control resets in turn, each at a drawn beat in the
+            // middle of its segment's frame. The last segment must run to its
+            // end, so it takes a control reset.
+            "reset_frame": begin
+                ready_mode = 2;
+                event_at_beat = 1'b1;
+                for (int segment = 0; segment < segment_count; segment++)
+                    run_segment(segment,
+                                segment % 2 == 0 && segment < segment_count - 1 ? EVENT_CORE : EVENT_CTL,
+                                random_range(RNG_EVENTS, seg_beats[segment] / 3,
+                                             2 * seg_beats[segment] / 3));
+                finish_run();
+            end
+
             default: begin
                 for (int segment = 0; segment < segment_count; segment++)
                     run_segment(segment, EVENT_NONE, -1);
                 finish_run();
             end
         endcase
+        finish_writes();
     endtask
 
     // Time in ps, and the interval after which both clocks repeat their

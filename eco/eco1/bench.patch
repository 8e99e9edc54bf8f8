--- a/tb/stc_tb.sv
+++ b/tb/stc_tb.sv
@@ -104,7 +104,8 @@
   localparam logic [15:0] STATUS = 16'h0008;
   localparam logic [15:0] ORBIT = 16'h000C;
   localparam logic [15:0] STEP = 16'h0010;
-  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(LANES)};
+  localparam logic [15:0] TRUNC_COUNT = 16'h0014;
+  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h02, 8'(LANES)};
   localparam int CLEAR_CYCLES = 256;
   localparam int CONFIG_COUNT = 3 + 16 + 4 * PART_REGISTERS;
   localparam real RESET_NS = 80.0;
@@ -137,7 +138,7 @@
   function automatic bit is_mapped(logic [15:0] addr);
     if (addr[1:0] != 2'b00)
       return 0;
-    if (addr <= STEP)
+    if (addr <= TRUNC_COUNT)
       return 1;
     if (addr >= 16'h0040 && addr <= 16'h007C)
       return 1;
@@ -396,6 +397,15 @@
       fail($sformatf("case %s: %0d of %0d readbacks differ", player.case_name, wrong, player.post_count));
   endtask
 
+  // TRUNC_COUNT holds the frames sent with slot_trunc since the last core
+  // reset or write, as the frame rules counted them, once no frame is near.
+  task automatic check_trunc_count(input string when);
+    logic [31:0] data;
+    ahb.read(TRUNC_COUNT, data);
+    if (data !== 32'(player.trunc_expected()))
+      fail($sformatf("%s: TRUNC_COUNT reads 0x%08h, expected %0d", when, data, player.trunc_expected()));
+  endtask
+
   // STATUS after a stream: PHASE_VALID follows the BCRs and TRUNC_SEEN
   // follows the frames sent with slot_trunc since the last reset or clear.
   task automatic check_status_bits(input string when);
@@ -410,6 +420,7 @@
       fail($sformatf("%s: STATUS.TRUNC_SEEN 1 with no slot_trunc seen", when));
     if (status[31:4] != 0)
       fail($sformatf("%s: STATUS unused bits read 0x%08h", when, status));
+    check_trunc_count(when);
   endtask
 
   task automatic run_case(input string name, output bit ok);
@@ -501,7 +512,7 @@
 
   function automatic bit case_exists(string name);
     int handle;
-    handle = $fopen({"tests/cases/", name, "_len.hex"}, "r");
+    handle = $fopen({player.CASE_FOLDER, "/", name, "_len.hex"}, "r");
     if (handle == 0)
       return 0;
     $fclose(handle);
@@ -524,6 +535,7 @@
       "directed": watchdog_ns = 6.0e6;
       "phase": watchdog_ns = 4.0e6;
       "reset_core": watchdog_ns = 8.0e6;
+      "trunc_count": watchdog_ns = 4.0e6;
       default: watchdog_ns = 3.0e6;
     endcase
 
@@ -555,6 +567,7 @@
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
       "test_mode": test_test_mode();
+      "trunc_count": test_trunc_count();
       default: known = 0;
     endcase
     if (!known)
--- a/tb/stc_tests.svh
+++ b/tb/stc_tests.svh
@@ -112,8 +112,10 @@
   // With core_rst_n already low, two transfers that must end with ERROR,
   // then a train of eight whose first address phase is taken by the first
   // hclk edge after core_rst_n rises. Each is judged against the reset
-  // window.
-  task automatic core_reset_train(input bit writes, input string when);
+  // window. Reads go to ID or TRUNC_COUNT, which must read 0 in every read
+  // that the slave serves after the reset.
+  task automatic core_reset_train(input bit writes, input logic [15:0] read_addr, input string when);
+    logic [31:0] read_value;
     logic [31:0] values [8];
     logic [31:0] data;
     logic [31:0] last_written;
@@ -139,10 +141,11 @@
     #1ns;
     offset = 0.001 * $urandom_range(500, int'(1000.0 * (hclk_period_ns - 2.5)));
 
+    read_value = (read_addr == ID) ? ID_VALUE : 32'h0;
     ahb.op_count = 8;
     for (int i = 0; i < 8; i++) begin
       values[i] = 32'(8'h10 * (i + 1) + i);
-      ahb.set_op(i, writes, writes ? STEP : ID, values[i], 3'd2, TRANS_NONSEQ, 0);
+      ahb.set_op(i, writes, writes ? STEP : read_addr, values[i], 3'd2, TRANS_NONSEQ, 0);
     end
     fork
       ahb.run(1);
@@ -166,8 +169,9 @@
                        ahb.address_edge[i] - core_rise_edge));
       if (!ahb.error_flag[i] && error_required(ahb.address_edge[i]))
         fail($sformatf("%s: transfer %0d taken while core_rst_n was low got OKAY", when, i));
-      if (!ahb.error_flag[i] && !writes && ahb.read_data[i] !== ID_VALUE)
-        fail($sformatf("%s: read %0d of ID gave 0x%08h", when, i, ahb.read_data[i]));
+      if (!ahb.error_flag[i] && !writes && ahb.read_data[i] !== read_value)
+        fail($sformatf("%s: read %0d of 0x%04h gave 0x%08h, expected 0x%08h", when, i, read_addr,
+                       ahb.read_data[i], read_value));
       if (!ahb.error_flag[i] && writes)
         last_written = values[i] & 32'hFF;
     end
@@ -275,6 +279,7 @@
     player.core_reset_end();
     wait_slave();
     ahb.check(STATUS, 32'h0, "STATUS right after the core reset");
+    ahb.check(TRUNC_COUNT, 32'h0, "TRUNC_COUNT right after the core reset");
     ahb.expect_error(1, table_addr(0, 0), 32'hA5A5_5A5A, 3'd2, "table write during the clear");
     ahb.expect_error(1, table_addr(MEMORIES - 1, 255), 32'h1234_5678, 3'd2, "table write during the clear");
     ahb.expect_error(1, sum_addr(0, 0), 32'h00AB_CDEF, 3'd2, "sum write during the clear");
@@ -299,6 +304,7 @@
 
     // reset values
     ahb.check(STATUS, 32'h5, "STATUS after the clear");
+    ahb.check(TRUNC_COUNT, 32'h0, "TRUNC_COUNT after the clear");
     check_config("reset values");
 
     // read and write behaviour of every register
@@ -317,12 +323,14 @@
     ahb.check(ID, ID_VALUE, "ID after a write");
     ahb.write(STATUS, 32'hFFFF_FFF7);
     ahb.check(STATUS, 32'h5, "STATUS after writing ones to all but bit 3");
+    ahb.write(TRUNC_COUNT, 32'hFFFF_FFFF);
+    ahb.check(TRUNC_COUNT, 32'h0, "TRUNC_COUNT after writing all ones");
     fill_spots();
     check_spots("spot set with its own values");
     check_config("registers with random values");
 
     // unmapped addresses
-    candidates = '{16'h0014, 16'h003C, 16'h0094, 16'h00BC, 16'h00FC, 16'h0200, 16'h7FFC, 16'hFFFC,
+    candidates = '{16'h0018, 16'h003C, 16'h0094, 16'h00BC, 16'h00FC, 16'h0200, 16'h7FFC, 16'hFFFC,
                    16'h0080 + 16'(4 * PART_REGISTERS), 16'h00E0 + 16'(4 * PART_REGISTERS),
                    table_addr(MEMORIES, 0), table_addr(5, 255)};
     unmapped_count = 0;
@@ -358,6 +366,7 @@
       ahb.expect_error(0, range_addr(3) + 16'(offset), 32'h0, 3'd2, "unaligned read");
       ahb.expect_error(1, sum_addr(0, 10) + 16'(offset), $urandom, 3'd2, "unaligned sum write");
       ahb.expect_error(1, 16'h0080 + 16'(offset), $urandom, 3'd2, "unaligned partition write");
+      ahb.expect_error(0, TRUNC_COUNT + 16'(offset), 32'h0, 3'd2, "unaligned TRUNC_COUNT read");
     end
     check_config("after ERROR transfers");
     check_spots("spot set after ERROR transfers");
@@ -445,8 +454,21 @@
     ahb.write(STATUS, 32'h8);
     player.trunc_reset();
     ahb.check(STATUS, 32'h7, "STATUS after writing one to TRUNC_SEEN");
+    check_trunc_count("TRUNC_COUNT after TRUNC_SEEN was cleared");
     player.full_crossings(1);
     ahb.check(STATUS, 32'hF, "STATUS after one more full crossing");
+    check_trunc_count("TRUNC_COUNT after one more full crossing");
+
+    // TRUNC_COUNT answers OKAY, and a write of any data clears it alone
+    ahb.expect_error(1, TRUNC_COUNT, 32'h0, 3'd0, "byte write to TRUNC_COUNT");
+    ahb.expect_error(1, TRUNC_COUNT, 32'h0, 3'd1, "halfword write to TRUNC_COUNT");
+    check_trunc_count("TRUNC_COUNT after ERROR writes");
+    ahb.write(TRUNC_COUNT, $urandom);
+    player.trunc_count_clear();
+    check_trunc_count("TRUNC_COUNT after a write");
+    ahb.check(STATUS, 32'hF, "STATUS after a write to TRUNC_COUNT");
+    player.full_crossings(2);
+    check_trunc_count("TRUNC_COUNT after two full crossings");
 
     // every OKAY transfer crosses into the core domain
     if (ahb.okay_waits_min < 1)
@@ -497,7 +519,7 @@
           else if (!ahb.error_flag[0] && !write && ahb.read_data[0] !== shadow[config_index(range_addr(5))])
             fail($sformatf("read cut by the core reset ended OKAY with 0x%08h, expected 0x%08h", ahb.read_data[0],
                            shadow[config_index(range_addr(5))]));
-          core_reset_train(write, $sformatf("reset_core trial %0d", trial));
+          core_reset_train(write, (trial == 3) ? TRUNC_COUNT : ID, $sformatf("reset_core trial %0d", trial));
         end
       join
 
@@ -808,6 +830,7 @@
     // whole table and every sum cleared.
     check_config("power-on");
     ahb.check(STATUS, 32'h5, "STATUS after power-on");
+    check_trunc_count("power-on");
     clear_table("power-on");
 
     pick_short_case(0, name);
@@ -893,6 +916,7 @@
       // everything back at its reset state, the table and sums cleared
       check_config($sformatf("reset_both trial %0d", trial));
       ahb.check(STATUS, 32'h5, $sformatf("reset_both trial %0d: STATUS", trial));
+      check_trunc_count($sformatf("reset_both trial %0d", trial));
       clear_spots();
       check_spots($sformatf("reset_both trial %0d: table and sums after the clear", trial));
 
@@ -1137,3 +1161,129 @@
                4 * PART_REGISTERS);
     end
   endtask
+
+  // trunc_count
+
+  // A TRUNC_COUNT read while truncated frames are sent returns the count at
+  // one core_clk edge of the transfer: no less than the frames seen before it
+  // started and no more than those seen before it ended.
+  task automatic read_trunc_count_running(input string when, output logic [31:0] data);
+    int seen_before;
+    int seen_after;
+    seen_before = player.trunc_expected();
+    ahb.read(TRUNC_COUNT, data);
+    seen_after = player.trunc_expected();
+    if (data > 32'(seen_after) || data < 32'(seen_before))
+      fail($sformatf("%s: TRUNC_COUNT reads %0d during frames, the frame rules saw %0d to %0d", when, data, seen_before,
+                     seen_after));
+  endtask
+
+  // Clears swept across a pattern of truncated frames. The core takes the
+  // write at an edge e inside the transfer, and afterwards the count holds
+  // the frames counted at e and later, since a frame at e wins over the
+  // clear. A frame is counted at the edge half a cycle after the falling
+  // edge at which the frame rules saw its first cycle.
+  task automatic trunc_clear_sweep();
+    logic [31:0] data;
+    int   lowest;
+    int   highest;
+    int   exact;
+    int   outcomes [4];
+    real  half;
+    half = core_period_ns / 2.0;
+    exact = 0;
+    outcomes = '{0, 0, 0, 0};
+    for (int trial = 0; trial < 24; trial++) begin
+      player.trunc_count_clear();
+      player.keep_trunc_times = 1;
+      fork
+        player.crossing_pattern("11111100001000");
+        begin
+          repeat (22 + trial) @(posedge core_clk);
+          #(0.001 * $urandom_range(500, 12000) * 1ns);
+          ahb.write(TRUNC_COUNT, $urandom);
+        end
+      join
+      player.keep_trunc_times = 0;
+      lowest = player.trunc_after(ahb.done_time[0] - half);
+      highest = player.trunc_after(ahb.address_time[0] - half);
+      ahb.read(TRUNC_COUNT, data);
+      if (data < 32'(lowest) || data > 32'(highest))
+        fail($sformatf("clear sweep trial %0d: TRUNC_COUNT reads %0d, expected %0d to %0d for a write from %0.1f to %0.1f ns",
+                       trial, data, lowest, highest, ahb.address_time[0], ahb.done_time[0]));
+      if (lowest == highest)
+        exact++;
+      if (data < 4)
+        outcomes[data]++;
+      player.trunc_count = int'(data);
+    end
+    $display("clear sweep: 24 trials, %0d with one answer; the count read 0, 1, 2 and 3 in %0d, %0d, %0d and %0d",
+             exact, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the clear sweep never took the write on both sides of the last frame");
+  endtask
+
+  // A core reset while truncated frames are counted, then reads of
+  // TRUNC_COUNT from the first hclk edge after the release.
+  task automatic trunc_core_reset(input int trial);
+    logic [31:0] data;
+    string when;
+    when = $sformatf("core reset in mid-count, trial %0d", trial);
+    player.full_crossings(4 + trial);
+    check_trunc_count({when, ", before"});
+    fork
+      player.random_traffic(160, 0);
+      begin
+        repeat (20) @(posedge core_clk);
+        read_trunc_count_running(when, data);
+        if (data <= 32'(4 + trial))
+          fail($sformatf("%s: TRUNC_COUNT reads %0d, the random traffic added no frame", when, data));
+        @(posedge hclk);
+        #(0.001 * $urandom_range(1000, 18000) * 1ns);
+        core_reset_assert();
+        core_reset_train(0, TRUNC_COUNT, when);
+      end
+    join
+    wait_clear();
+    check_status_bits(when);
+    check_config(when);
+  endtask
+
+  // Saturation takes 65,535 frames, two core cycles each, so the run sends
+  // them back to back in one train.
+  task automatic trunc_saturation();
+    logic [31:0] data;
+    ahb.write(TRUNC_COUNT, 32'h0);
+    player.trunc_count_clear();
+    fork
+      player.full_crossings(65534);
+      begin
+        repeat (60000) @(posedge core_clk);
+        read_trunc_count_running("saturation train", data);
+      end
+    join
+    check_trunc_count("65,534 frames");
+    player.full_crossings(1);
+    check_trunc_count("65,535 frames");
+    if (player.trunc_expected() != 65535)
+      fail("the saturation train fell short of 65,535 frames");
+    player.full_crossings(3);
+    check_trunc_count("65,538 frames");
+    ahb.check(TRUNC_COUNT, 32'h0000_FFFF, "TRUNC_COUNT held at 65535");
+    ahb.write(TRUNC_COUNT, 32'hFFFF_FFFF);
+    player.trunc_count_clear();
+    check_trunc_count("a clear at 65535");
+    player.full_crossings(1);
+    check_trunc_count("one frame after a clear at 65535");
+  endtask
+
+  task automatic test_trunc_count();
+    check_trunc_count("power-on");
+    player.full_crossings(5);
+    check_status_bits("five truncated frames");
+    trunc_clear_sweep();
+    for (int trial = 0; trial < 2; trial++)
+      trunc_core_reset(trial);
+    trunc_saturation();
+    ahb.check(ID, ID_VALUE, "ID");
+  endtask
--- a/tb/vector_player.sv
+++ b/tb/vector_player.sv
@@ -26,6 +26,11 @@
   localparam logic [47:0] LIST_END = 48'hFFFF_0000_0000;
   localparam int PRINT_LIMIT = 20;
 
+  // The ECO's bench runs from the project's root on the patched copy of the
+  // vectors, next to the patched RTL, because tests/cases is locked at
+  // version 1.
+  localparam string CASE_FOLDER = "build/stc_top_eco1/src/tests/cases";
+
   // case files
   logic [LINE_BITS-1:0] in_lines [MAX_CYCLES];
   logic [99:0]  out_lines [MAX_CYCLES];
@@ -120,7 +125,7 @@
     int lanes;
     ok = 1;
     case_name = name;
-    prefix = {"tests/cases/", name};
+    prefix = {CASE_FOLDER, "/", name};
     suffixes = '{"_len", "_in", "_out", "_cfg", "_post"};
     foreach (suffixes[i]) begin
       lanes = file_lanes({prefix, suffixes[i], ".hex"});
@@ -399,6 +404,37 @@
     drive_zero();
   endtask
 
+  // A BCR, then one crossing for each character of the pattern: '1' is a
+  // full crossing as above, anything else an empty one. Frames are checked
+  // slot by slot.
+  task automatic crossing_pattern(input string pattern);
+    logic [LINE_BITS-1:0] line;
+    logic [95:0] expected;
+    bit full;
+    int crossings;
+    crossings = pattern.len();
+    for (int n = 0; n < 2 * crossings + 30; n++) begin
+      @(posedge core_clk);
+      #1ns;
+      line = '0;
+      if (n == 0)
+        line[COMMAND_LSB +: 2] = 2'd1;
+      if (n >= 8 && n < 8 + 2 * crossings && pattern[(n - 8) / 2] == "1")
+        line[COMMAND_LSB-1:0] = {(4 * LANES){7'd127}};
+      drive_line(line);
+      @(negedge core_clk);
+      if (n >= 18 && n < 18 + 2 * crossings) begin
+        full = pattern[(n - 18) / 2] == "1";
+        for (int s = 0; s < 4; s++)
+          expected[24 * s +: 24] = full ? full_object(0, s + 4 * ((n - 18) % 2)) : 24'h0;
+        if (slot_data !== expected || slot_first !== ((n - 18) % 2 == 0) || slot_trunc !== full)
+          fail($sformatf("pattern crossing %0d: first %0d trunc %0d slots %024h, expected first %0d trunc %0d slots %024h",
+                         (n - 18) / 2, slot_first, slot_trunc, slot_data, (n - 18) % 2 == 0, full, expected));
+      end
+    end
+    drive_zero();
+  endtask
+
   // Frame rules. The bench follows the beat phase from the BCRs that it
   // drives, and checks blanking, the slot_first cadence and the object
   // rules of every frame.
@@ -414,6 +450,9 @@
   int     frames;
   int     trunc_frames;
   int     trunc_cycles;
+  int     trunc_count;
+  bit     keep_trunc_times;
+  real    trunc_times [$];
   int     object_frames;
   logic [95:0] first_half;
   logic   first_trunc;
@@ -429,6 +468,8 @@
     frames = 0;
     trunc_frames = 0;
     trunc_cycles = 0;
+    trunc_count = 0;
+    keep_trunc_times = 0;
     object_frames = 0;
     first_half = '0;
     first_trunc = 0;
@@ -457,6 +498,7 @@
     bcr_enabled = 0;
     trunc_frames = 0;
     trunc_cycles = 0;
+    trunc_count_clear();
     phase_set = 0;
     moving_count = 0;
     for (int i = 0; i < HISTORY; i++)
@@ -474,6 +516,27 @@
     trunc_cycles = 0;
   endfunction
 
+  // Frames sent with slot_first and slot_trunc, as TRUNC_COUNT should hold
+  // them, and the negedge times of their first cycles while asked for
+  function automatic void trunc_count_clear();
+    trunc_count = 0;
+    trunc_times.delete();
+  endfunction
+
+  function automatic int trunc_expected();
+    return (trunc_count > 65535) ? 65535 : trunc_count;
+  endfunction
+
+  // Truncated frames whose first cycle was at the pins after the given time
+  function automatic int trunc_after(real time_ns);
+    int n;
+    n = 0;
+    foreach (trunc_times[i])
+      if (trunc_times[i] > time_ns)
+        n++;
+    return n;
+  endfunction
+
   function automatic void hold_objects(int cycles);
     if (cycle + cycles > objects_unchecked_until)
       objects_unchecked_until = cycle + cycles;
@@ -566,6 +629,11 @@
       end else if (((cycle - frame_phase(cycle)) % 2) == 0) begin
         if (!slot_first)
           fail("slot_first low in the first cycle of a frame");
+        if (slot_first && slot_trunc) begin
+          trunc_count++;
+          if (keep_trunc_times)
+            trunc_times.push_back($realtime);
+        end
         first_half = slot_data;
         first_trunc = slot_trunc;
         first_half_cycle = cycle;
--- a/tests/cases/density_clamp_post.hex
+++ b/tests/cases/density_clamp_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000007
+001400000000
 010000800000
 0104000EA603
 010800000000
--- a/tests/cases/empty_edges_post.hex
+++ b/tests/cases/empty_edges_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000007
+001400000000
 010000000000
 010400000000
 010800000000
--- a/tests/cases/no_bcr_post.hex
+++ b/tests/cases/no_bcr_post.hex
@@ -1,6 +1,7 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000005
-000053540110
+001400000000
+000053540210
 010000000000
 010400000000
 010800000000
--- a/tests/cases/order_by_position_post.hex
+++ b/tests/cases/order_by_position_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000002
 010000000000
 010400000000
 010800000000
--- a/tests/cases/r1_short_class_post.hex
+++ b/tests/cases/r1_short_class_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+00140000009E
 010000000000
 010400000000
 010800000000
--- a/tests/cases/r2_merge_row_post.hex
+++ b/tests/cases/r2_merge_row_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000002
 010000000000
 010400000000
 010800000000
--- a/tests/cases/r3_north_pairs_post.hex
+++ b/tests/cases/r3_north_pairs_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000007
+001400000000
 010000000000
 010400000000
 010800000000
--- a/tests/cases/r4_orbit_wrap_post.hex
+++ b/tests/cases/r4_orbit_wrap_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000007
+001400000000
 010000005780
 010400007D00
 010800000000
--- a/tests/cases/r8_phase_move_post.hex
+++ b/tests/cases/r8_phase_move_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000083
 010000000000
 0104000000D0
 0108000000D0
--- a/tests/cases/r9_saturation_post.hex
+++ b/tests/cases/r9_saturation_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 000800000007
+001400000000
 010000000000
 010400000000
 010800000000
--- a/tests/cases/table_map_post.hex
+++ b/tests/cases/table_map_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000001
 010000001ED0
 010400002000
 010800002091
--- a/tests/cases/tiny_energy_post.hex
+++ b/tests/cases/tiny_energy_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000001
 010000000C60
 010400000000
 010800000000
--- a/tests/cases/trunc_post.hex
+++ b/tests/cases/trunc_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000004
 010000000000
 010400000000
 010800000000
--- a/tests/cases/workload_post.hex
+++ b/tests/cases/workload_post.hex
@@ -1,5 +1,6 @@
 // Generated by model/gen_cases.py at LANES 16; do not edit
 00080000000F
+001400000076
 010000000000
 010400000000
 0108000000C4

--- a/tb/stc_tb.sv
+++ b/tb/stc_tb.sv
@@ -105,7 +105,7 @@
   localparam logic [15:0] ORBIT = 16'h000C;
   localparam logic [15:0] STEP = 16'h0010;
   localparam logic [15:0] TRUNC_COUNT = 16'h0014;
-  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h03, 8'(LANES)};
   localparam int CLEAR_CYCLES = 256;
   localparam int LATENCY_CYCLES = 11;
   localparam int CONFIG_COUNT = 3 + 16 + 4 * PART_REGISTERS;
@@ -407,8 +407,14 @@
       fail($sformatf("%s: TRUNC_COUNT reads 0x%08h, expected %0d", when, data, player.trunc_expected()));
   endtask
 
-  // STATUS after a stream: PHASE_VALID follows the BCRs and TRUNC_SEEN
-  // follows the frames sent with slot_trunc since the last reset or clear.
+  // STATUS with the given bits 3:0 and PHASE_LOST as the BCRs left it
+  function automatic logic [31:0] status_word(logic [3:0] low);
+    return {27'h0, player.phase_lost, low};
+  endfunction
+
+  // STATUS after a stream: PHASE_VALID and PHASE_LOST follow the BCRs and
+  // TRUNC_SEEN follows the frames sent with slot_trunc since the last reset
+  // or clear.
   task automatic check_status_bits(input string when);
     logic [31:0] status;
     player.idle(24);
@@ -419,7 +425,9 @@
       fail($sformatf("%s: STATUS.TRUNC_SEEN 0 after %0d frames with slot_trunc", when, player.trunc_frames));
     if (player.trunc_cycles == 0 && status[3])
       fail($sformatf("%s: STATUS.TRUNC_SEEN 1 with no slot_trunc seen", when));
-    if (status[31:4] != 0)
+    if (status[4] != player.phase_lost)
+      fail($sformatf("%s: STATUS.PHASE_LOST %0d, expected %0d", when, status[4], player.phase_lost));
+    if (status[31:5] != 0)
       fail($sformatf("%s: STATUS unused bits read 0x%08h", when, status));
     check_trunc_count(when);
   endtask
@@ -541,6 +549,7 @@
       "phase": watchdog_ns = 4.0e6;
       "reset_core": watchdog_ns = 8.0e6;
       "trunc_count": watchdog_ns = 4.0e6;
+      "phase_lost": watchdog_ns = 4.0e6;
       default: watchdog_ns = 3.0e6;
     endcase
 
@@ -573,6 +582,7 @@
       "reset_sweep": test_reset_sweep();
       "test_mode": test_test_mode();
       "trunc_count": test_trunc_count();
+      "phase_lost": test_phase_lost();
       default: known = 0;
     endcase
     if (!known)
--- a/tb/stc_tests.svh
+++ b/tb/stc_tests.svh
@@ -446,9 +446,10 @@
     end
     player.full_crossings(3);
     check_status_bits("after full crossings");
-    ahb.check(STATUS, 32'hF, "STATUS after full crossings");
+    ahb.check(STATUS, status_word(4'hF), "STATUS after full crossings");
     ahb.write(STATUS, 32'hFFFF_FFF7);
-    ahb.check(STATUS, 32'hF, "STATUS after writing zero to TRUNC_SEEN");
+    player.lost_clear();
+    ahb.check(STATUS, 32'hF, "STATUS after writing zero to TRUNC_SEEN and one to PHASE_LOST");
     ahb.expect_error(1, STATUS, 32'h8, 3'd0, "byte write to STATUS");
     ahb.check(STATUS, 32'hF, "STATUS after an ERROR write of one to TRUNC_SEEN");
     ahb.write(STATUS, 32'h8);
@@ -456,7 +457,7 @@
     ahb.check(STATUS, 32'h7, "STATUS after writing one to TRUNC_SEEN");
     check_trunc_count("TRUNC_COUNT after TRUNC_SEEN was cleared");
     player.full_crossings(1);
-    ahb.check(STATUS, 32'hF, "STATUS after one more full crossing");
+    ahb.check(STATUS, status_word(4'hF), "STATUS after one more full crossing");
     check_trunc_count("TRUNC_COUNT after one more full crossing");
 
     // TRUNC_COUNT answers OKAY, and a write of any data clears it alone
@@ -466,7 +467,7 @@
     ahb.write(TRUNC_COUNT, $urandom);
     player.trunc_count_clear();
     check_trunc_count("TRUNC_COUNT after a write");
-    ahb.check(STATUS, 32'hF, "STATUS after a write to TRUNC_COUNT");
+    ahb.check(STATUS, status_word(4'hF), "STATUS after a write to TRUNC_COUNT");
     player.full_crossings(2);
     check_trunc_count("TRUNC_COUNT after two full crossings");
 
@@ -1322,3 +1323,190 @@
     trunc_saturation();
     ahb.check(ID, ID_VALUE, "ID");
   endtask
+
+  // phase_lost
+
+  // One BCR, in the first cycle at least gap cycles after the last BCR in
+  // which it moves the phase (move = 1) or keeps it (move = 0)
+  task automatic phase_bcr(input bit move, input int gap);
+    bit moves;
+    forever begin
+      @(posedge core_clk);
+      #1ns;
+      player.drive_zero();
+      moves = !player.phase_set || ((player.cycle - player.last_phase_bcr) % 2) != 0;
+      if (player.cycle - player.last_bcr >= gap && moves == move) begin
+        player.drive_command(2'd1);
+        break;
+      end
+    end
+    @(posedge core_clk);
+    #1ns;
+    player.drive_zero();
+  endtask
+
+  // STATUS reads swept across a phase move. The core takes a read at one
+  // core_clk edge inside the transfer, so a set before the address phase
+  // must show and a set at the end of the data phase or later must not.
+  task automatic lost_read_sweep();
+    logic [31:0] status;
+    real set_time;
+    int outcomes [2];
+    outcomes = '{0, 0};
+    for (int trial = 0; trial < 24; trial++) begin
+      ahb.write(STATUS, 32'h10);
+      player.lost_clear();
+      fork
+        begin
+          player.idle(12);
+          phase_bcr(1, 9);
+        end
+        begin
+          repeat (trial) @(posedge core_clk);
+          #(0.001 * $urandom_range(500, 12000) * 1ns);
+          ahb.read(STATUS, status);
+        end
+      join
+      player.idle(4);
+      set_time = player.lost_times[0];
+      if (status[3:0] != 4'h7 || status[31:5] != 0)
+        fail($sformatf("read sweep trial %0d: STATUS reads 0x%08h, expected 0x%08h or 0x%08h", trial, status, 32'h7,
+                       32'h17));
+      else if (!status[4] && set_time < ahb.address_time[0])
+        fail($sformatf("read sweep trial %0d: PHASE_LOST 0 in a read from %0.1f to %0.1f ns, set at %0.1f ns", trial,
+                       ahb.address_time[0], ahb.done_time[0], set_time));
+      else if (status[4] && set_time >= ahb.done_time[0])
+        fail($sformatf("read sweep trial %0d: PHASE_LOST 1 in a read from %0.1f to %0.1f ns, set at %0.1f ns", trial,
+                       ahb.address_time[0], ahb.done_time[0], set_time));
+      outcomes[status[4]]++;
+    end
+    ahb.check(STATUS, 32'h17, "STATUS after the read sweep");
+    $display("read sweep: 24 trials, PHASE_LOST read 0 in %0d and 1 in %0d", outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the read sweep never read PHASE_LOST on both sides of its set");
+  endtask
+
+  // Phase-moving BCRs 9 cycles apart under back-to-back clears of
+  // PHASE_LOST, so that some clears are taken at the edge of a set, where
+  // the set must win (review row F4, which the assertion in the register
+  // block checks). After each train the bit must be what the last clear
+  // allows.
+  task automatic lost_clear_trains();
+    logic [31:0] status;
+    real last_start;
+    real last_end;
+    int outcomes [2];
+    outcomes = '{0, 0};
+    for (int round = 0; round < 8; round++) begin
+      ahb.write(STATUS, 32'h10);
+      player.lost_clear();
+      ahb.op_count = 12;
+      for (int i = 0; i < 12; i++)
+        ahb.set_op(i, 1, STATUS, $urandom | 32'h10, 3'd2, TRANS_NONSEQ, 0);
+      fork
+        repeat (16 + 2 * round) phase_bcr(1, 9);
+        begin
+          repeat (16) @(posedge core_clk);
+          #(0.001 * $urandom_range(500, 12000) * 1ns);
+          ahb.run(0);
+        end
+      join
+      player.idle(4);
+      for (int i = 0; i < 12; i++)
+        if (!ahb.done_flag[i] || ahb.error_flag[i])
+          fail($sformatf("clear train %0d: write %0d did not end OKAY", round, i));
+      last_start = ahb.address_time[11];
+      last_end = ahb.done_time[11];
+      ahb.read(STATUS, status);
+      if (status[4] && player.lost_after(last_start) == 0)
+        fail($sformatf("clear train %0d: PHASE_LOST 1, the last clear from %0.1f ns followed every set", round,
+                       last_start));
+      if (!status[4] && player.lost_after(last_end) > 0)
+        fail($sformatf("clear train %0d: PHASE_LOST 0 after a set at or after the last clear ended at %0.1f ns", round,
+                       last_end));
+      if (status[31:5] != 0 || status[3:0] != 4'h7)
+        fail($sformatf("clear train %0d: STATUS reads 0x%08h", round, status));
+      outcomes[status[4]]++;
+      player.lost_clear();
+      player.phase_lost = status[4];
+    end
+    $display("clear trains: 8 trains of 16 to 30 moves under 12 clears, PHASE_LOST ended 0 in %0d and 1 in %0d",
+             outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the clear trains never ended on both sides of the last set");
+  endtask
+
+  task automatic test_phase_lost();
+    check_status_bits("power-on");
+
+    // the first BCR sets the phase, and in-phase BCRs keep it
+    phase_bcr(1, 9);
+    player.idle(24);
+    ahb.check(STATUS, 32'h7, "STATUS after the first BCR");
+    phase_bcr(0, 9);
+    phase_bcr(0, 30);
+    player.idle(24);
+    ahb.check(STATUS, 32'h7, "STATUS after two in-phase BCRs");
+
+    // a BCR that moves the phase sets PHASE_LOST, and writes of 0 to it keep it
+    phase_bcr(1, 9);
+    player.idle(8);
+    ahb.check(STATUS, 32'h17, "STATUS after a phase move");
+    ahb.write(STATUS, 32'h0);
+    ahb.check(STATUS, 32'h17, "STATUS after a write of zero");
+    ahb.write(STATUS, 32'hFFFF_FFEF);
+    ahb.check(STATUS, 32'h17, "STATUS after writing ones to all but bit 4");
+    ahb.expect_error(1, STATUS, 32'h10, 3'd0, "byte write of one to PHASE_LOST");
+    ahb.expect_error(1, STATUS + 16'h1, 32'h10, 3'd2, "unaligned write of one to PHASE_LOST");
+    ahb.check(STATUS, 32'h17, "STATUS after ERROR writes of one to PHASE_LOST");
+    write_register(STEP, 32'h0000_0010);
+    write_register(range_addr(7), 32'h0FFF_0FFF);
+    ahb.write(TRUNC_COUNT, 32'hFFFF_FFFF);
+    ahb.write(ID, 32'hFFFF_FFFF);
+    ahb.check(STATUS, 32'h17, "STATUS after writes of ones to other registers");
+
+    // hresetn alone keeps it, with a read in the first cycle after it
+    ahb_reset_pulse(4);
+    ahb.op_count = 1;
+    ahb.set_op(0, 0, STATUS, 32'h0, 3'd2, TRANS_NONSEQ, 0);
+    ahb.run(1);
+    if (!ahb.done_flag[0] || ahb.error_flag[0] || ahb.read_data[0] !== 32'h17)
+      fail($sformatf("STATUS read in the first cycle after hresetn gave 0x%08h (error %0d), expected 0x00000017",
+                     ahb.read_data[0], ahb.error_flag[0]));
+
+    // a write of 1 clears it, and only a phase move sets it again
+    ahb.write(STATUS, 32'h10);
+    player.lost_clear();
+    ahb.check(STATUS, 32'h7, "STATUS after a write of one to PHASE_LOST");
+    phase_bcr(0, 9);
+    player.idle(8);
+    ahb.check(STATUS, 32'h7, "STATUS after an in-phase BCR");
+    phase_bcr(1, 20);
+    player.idle(8);
+    ahb.check(STATUS, 32'h17, "STATUS after a second phase move");
+    check_status_bits("two phase moves");
+
+    // the core reset clears it, and the first BCR after it does not set it
+    @(posedge core_clk);
+    #(0.001 * $urandom_range(1000, 11000) * 1ns);
+    core_reset_pulse(RESET_NS);
+    reset_shadow();
+    repeat (4) @(posedge core_clk);
+    #1ns;
+    player.core_reset_end();
+    wait_slave();
+    ahb.check(STATUS, 32'h0, "STATUS in the first transfer served after the core reset");
+    wait_clear();
+    ahb.check(STATUS, 32'h5, "STATUS after the core reset's clear");
+    phase_bcr(1, 9);
+    player.idle(24);
+    ahb.check(STATUS, 32'h7, "STATUS after the first BCR after the core reset");
+    phase_bcr(1, 9);
+    player.idle(8);
+    ahb.check(STATUS, 32'h17, "STATUS after a phase move after the core reset");
+
+    lost_read_sweep();
+    lost_clear_trains();
+    check_status_bits("after the clear trains");
+    ahb.check(ID, ID_VALUE, "ID");
+  endtask
--- a/tb/vector_player.sv
+++ b/tb/vector_player.sv
@@ -38,8 +38,14 @@
   localparam logic [47:0] LIST_END = 48'hFFFF_0000_0000;
   localparam int PRINT_LIMIT = 20;
 
-  // Vector folder, from the project's root
-  localparam string CASE_FOLDER = "tests/cases";
+  // A BCR at the pins in cycle c that moves a phase already set sets
+  // STATUS.PHASE_LOST at edge c + LOST_EDGE.
+  localparam int LOST_EDGE = 3;
+
+  // Vector folder, from the project's root. The version 3 bench reads the
+  // patched copy beside the patched RTL, because tests/cases is locked at
+  // version 2.
+  localparam string CASE_FOLDER = "build/stc_top_eco2/src/tests/cases";
 
   // case files
   logic [LINE_BITS-1:0] in_lines [MAX_CYCLES];
@@ -85,6 +91,15 @@
 
   always @(posedge core_clk) cycle <= cycle + 1;
 
+  // Time of the last rising edge and the period before it
+  real edge_time = 0.0;
+  real edge_period = 0.0;
+
+  always @(posedge core_clk) begin
+    edge_period = $realtime - edge_time;
+    edge_time = $realtime;
+  end
+
   function automatic void fail(string text);
     errors++;
     if (errors <= 60)
@@ -453,6 +468,7 @@
   int     moving_count;
   bit     phase_set;
   longint last_phase_bcr;
+  longint last_bcr;
   bit     reset_guard;
   bit     monitor_on = 1'b0;
   longint quiet_until;
@@ -463,6 +479,8 @@
   int     trunc_count;
   bit     keep_trunc_times;
   real    trunc_times [$];
+  bit     phase_lost;
+  real    lost_times [$];
   int     object_frames;
   logic [95:0] first_half;
   logic   first_trunc;
@@ -472,6 +490,7 @@
     moving_count = 0;
     phase_set = 0;
     last_phase_bcr = 0;
+    last_bcr = -100;
     reset_guard = 1;
     quiet_until = 0;
     objects_unchecked_until = 0;
@@ -480,6 +499,7 @@
     trunc_cycles = 0;
     trunc_count = 0;
     keep_trunc_times = 0;
+    phase_lost = 0;
     object_frames = 0;
     first_half = '0;
     first_trunc = 0;
@@ -491,7 +511,12 @@
   function automatic void note_command(logic [1:0] command);
     if (command != 2'd1 || reset_guard)
       return;
+    last_bcr = cycle;
     if (!phase_set || ((cycle - last_phase_bcr) % 2) != 0) begin
+      if (phase_set) begin
+        phase_lost = 1;
+        lost_times.push_back(edge_time + LOST_EDGE * edge_period);
+      end
       for (int i = HISTORY - 1; i > 0; i--)
         moving_bcr[i] = moving_bcr[i - 1];
       moving_bcr[0] = cycle;
@@ -510,6 +535,7 @@
     trunc_cycles = 0;
     trunc_count_clear();
     phase_set = 0;
+    lost_clear();
     moving_count = 0;
     for (int i = 0; i < HISTORY; i++)
       moving_bcr[i] = -100;
@@ -533,6 +559,34 @@
     trunc_times.delete();
   endfunction
 
+  // PHASE_LOST cleared by a write, and the edges that set it since then
+  function automatic void lost_clear();
+    phase_lost = 0;
+    lost_times.delete();
+  endfunction
+
+  // Phase moves that set PHASE_LOST at or after the given time
+  function automatic int lost_after(real time_ns);
+    int n;
+    n = 0;
+    foreach (lost_times[i])
+      if (lost_times[i] >= time_ns)
+        n++;
+    return n;
+  endfunction
+
+  // BCRs gap cycles apart, the first in the next cycle, and no command in
+  // the gap - 1 cycles after the last
+  task automatic bcr_train(input int count, input int gap);
+    for (int n = 0; n < count * gap; n++) begin
+      @(posedge core_clk);
+      #1ns;
+      drive_zero();
+      if (n % gap == 0)
+        drive_command(2'd1);
+    end
+  endtask
+
   function automatic int trunc_expected();
     return (trunc_count > 65535) ? 65535 : trunc_count;
   endfunction
--- a/tests/cases/no_bcr_post.hex
+++ b/tests/cases/no_bcr_post.hex
@@ -1,7 +1,7 @@
 // Generated by model/gen_cases.py at LANES 24; do not edit
 000800000005
 001400000000
-000053540218
+000053540318
 010000000000
 010400000000
 010800000000
--- a/tests/cases/r8_phase_move_post.hex
+++ b/tests/cases/r8_phase_move_post.hex
@@ -1,5 +1,5 @@
 // Generated by model/gen_cases.py at LANES 24; do not edit
-00080000000F
+00080000001F
 0014000000AE
 010000000000
 0104000000B0

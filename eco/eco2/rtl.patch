diff -ru a/rtl/top/stc_regs.sv b/rtl/top/stc_regs.sv
--- a/rtl/top/stc_regs.sv
+++ b/rtl/top/stc_regs.sv
@@ -35,6 +35,7 @@
 
   input  logic               clear_done,
   input  logic               phase_valid,
+  input  logic               phase_move,
   input  logic               update_idle,
   input  logic               trunc_event,
 
@@ -47,9 +48,12 @@
   input  logic [31:0]        tbl_rdata
 );
 
-  localparam logic [31:0] ID_WORD = {16'h5354, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_WORD = {16'h5354, 8'h03, 8'(LANES)};
 
   logic        trunc_seen;
+  logic        phase_lost;
+  logic        phase_set;
+  logic        phase_clear;
   logic [15:0] trunc_count;
   logic        table_ready;
   logic        id_hit;
@@ -158,6 +162,32 @@
     end
   end
 
+  // Phase loss: a BCR that moves the beat phase once the phase is set. The first BCR after
+  // a core reset sets the phase and an in-phase BCR leaves it, so neither sets the flag. A
+  // phase move wins over a clear in the same cycle.
+  assign phase_set = phase_move & phase_valid;
+  assign phase_clear = local_write & status_hit & acc_wdata[4];
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase_lost <= 1'b0;
+    end else if (phase_set) begin
+      phase_lost <= 1'b1;
+    end else if (phase_clear) begin
+      phase_lost <= 1'b0;
+    end
+  end
+
+  // Review row F4: a phase move at the edge that takes a clearing write leaves the flag set.
+  // The ports cannot show this, because neither the edge at which a BCR acts nor the edge at
+  // which the core takes a write is specified.
+  assert property (@(posedge core_clk) disable iff (!rst_n)
+                   phase_set & phase_clear |=> phase_lost)
+    else $error("PHASE_LOST reads 0 after a phase move met a clearing write");
+
+  cover property (@(posedge core_clk) disable iff (!rst_n) phase_set & phase_clear)
+    $display("cover F4: a phase move and a clearing write of PHASE_LOST at one edge");
+
   // Truncated-frame count, held at its maximum. A counted frame wins over a
   // clearing write in the same cycle and leaves a count of one.
   always_ff @(posedge core_clk or negedge rst_n) begin
@@ -220,7 +250,7 @@
 
   assign acc_rdata = ({32{id_hit}} & ID_WORD)
                    | ({32{ctrl_hit}} & {31'h0, update_en})
-                   | ({32{status_hit}} & {28'h0, trunc_seen, table_ready, phase_valid, clear_done})
+                   | ({32{status_hit}} & {27'h0, phase_lost, trunc_seen, table_ready, phase_valid, clear_done})
                    | ({32{orbit_hit}} & {20'h0, orbit})
                    | ({32{step_hit}} & {24'h0, step})
                    | ({32{count_hit}} & {16'h0, trunc_count})
diff -ru a/rtl/top/stc_top.sv b/rtl/top/stc_top.sv
--- a/rtl/top/stc_top.sv
+++ b/rtl/top/stc_top.sv
@@ -191,6 +191,7 @@
     .part_cfg_rdata (part_cfg_rdata),
     .clear_done     (clear_done),
     .phase_valid    (phase_valid),
+    .phase_move     (phase_move),
     .update_idle    (update_idle),
     .trunc_event    (trunc_event),
     .tbl_req        (tbl_req),

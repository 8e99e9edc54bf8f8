--- a/rtl/top/stc_regs.sv
+++ b/rtl/top/stc_regs.sv
@@ -47,13 +47,15 @@
   input  logic [31:0]        tbl_rdata
 );
 
-  localparam logic [31:0] ID_WORD = {16'h5354, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_WORD = {16'h5354, 8'h02, 8'(LANES)};
 
   logic        trunc_seen;
+  logic [15:0] trunc_count;
   logic        table_ready;
   logic        id_hit;
   logic        ctrl_hit;
   logic        status_hit;
+  logic        count_hit;
   logic        orbit_hit;
   logic        step_hit;
   logic        range_hit;
@@ -85,6 +87,7 @@
   assign status_hit = acc_addr[15:2] == 14'h0002;
   assign orbit_hit = acc_addr[15:2] == 14'h0003;
   assign step_hit = acc_addr[15:2] == 14'h0004;
+  assign count_hit = acc_addr[15:2] == 14'h0005;
   assign range_hit = acc_addr[15:6] == 10'h001;
   assign part_hit = (acc_addr[15:7] == 9'h001) & (part_register < 3'(PART_REGISTERS));
   assign sum_hit = acc_addr[15:8] == 8'h01;
@@ -92,7 +95,7 @@
 
   assign table_ready = clear_done & ~update_en & update_idle;
   assign table_access = sum_hit | table_hit;
-  assign mapped = id_hit | ctrl_hit | status_hit | orbit_hit | step_hit | range_hit | part_hit | table_access;
+  assign mapped = id_hit | ctrl_hit | status_hit | orbit_hit | step_hit | count_hit | range_hit | part_hit | table_access;
   assign refused = ~mapped | (table_access & ~table_ready);
   assign issue = acc_valid & table_access & table_ready;
   assign local_write = acc_valid & acc_write;
@@ -155,6 +158,22 @@
     end
   end
 
+  // Truncated-frame count, held at its maximum. A counted frame wins over a
+  // clearing write in the same cycle and leaves a count of one.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trunc_count <= '0;
+    end else if (trunc_event & local_write & count_hit) begin
+      trunc_count <= 16'd1;
+    end else if (trunc_event) begin
+      if (trunc_count != 16'hFFFF) begin
+        trunc_count <= trunc_count + 16'd1;
+      end
+    end else if (local_write & count_hit) begin
+      trunc_count <= '0;
+    end
+  end
+
   // Access sequencing
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -194,6 +213,7 @@
                    | ({32{status_hit}} & {28'h0, trunc_seen, table_ready, phase_valid, clear_done})
                    | ({32{orbit_hit}} & {20'h0, orbit})
                    | ({32{step_hit}} & {24'h0, step})
+                   | ({32{count_hit}} & {16'h0, trunc_count})
                    | ({32{range_hit}} & range_word)
                    | ({32{part_hit}} & part_word)
                    | ({32{tbl_ack}} & tbl_rdata);

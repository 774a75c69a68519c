--- a/rtl/gsu_match.sv
+++ b/rtl/gsu_match.sv
@@ -228,10 +228,11 @@
   assign same_hit = |way_same;
   assign wi_merge_hit = |way_write_issued;
 
-  // Keep the write-issued merge term in its own cell so that the B stepping can tie it low
+  // Tie the write-issued merge term low, so a scatter group that hits a WRITE_ISSUED
+  // entry stalls until the entry is FREE. The gate stays to match the A netlist.
   (* keep *)
-  TIEHIx1_ASAP7_75t_SL u_wi_merge_tie (
-    .H(wi_merge_enable)
+  TIELOx1_ASAP7_75t_SL u_wi_merge_tie (
+    .L(wi_merge_enable)
   );
 
   (* keep *)
--- a/rtl/gsu_regs.sv
+++ b/rtl/gsu_regs.sv
@@ -44,7 +44,7 @@
   logic [COUNTERS-1:0] event_q;
   logic                bad_desc_q;
   logic [31:0]         counter [COUNTERS];
-  logic [1:0]          status;
+  logic [2:0]          status;
   logic [1:0]          status_clear;
   logic                status_write;
   logic                status_clear_reserved;
@@ -102,8 +102,7 @@
   assign status_write = acc_valid && acc_write && status_hit;
   assign status_clear = status_write ? acc_wdata[1:0] : 2'b00;
 
-  // Keep the reserved status bit's clear term in its own cell. No logic reads write data bit 2, so
-  // synthesis would drop its flops, and the B stepping's sticky bit needs it on clk.
+  // Clear closed_full through the cell that the A stepping keeps for it
   (* keep *)
   AND2x2_ASAP7_75t_R u_status_clear_gate (
     .A(status_write),
@@ -129,10 +128,11 @@
   // Keep status bits until written with 1, letting a new event win
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 2'b00;
+      status <= 3'b000;
     end else begin
       status[0] <= (status[0] && !status_clear[0]) || bad_desc_q;
       status[1] <= (status[1] && !status_clear[1]) || event_q[10];
+      status[2] <= (status[2] && !status_clear_reserved) || event_q[3];
     end
   end
 
@@ -143,7 +143,7 @@
     if (ctrl_hit) begin
       read_word = {16'd0, idle_limit, 7'd0, enable};
     end else if (status_hit) begin
-      read_word = {30'd0, status};
+      read_word = {29'd0, status};
     end else if (config_hit) begin
       read_word = {16'd0, SLOTS, 8'(ENTRIES)};
       read_error = acc_write;

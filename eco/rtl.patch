diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -74,7 +74,7 @@
   localparam logic [9:0] INDEX_CNT_OVERFLOW       = 10'h02A;
   localparam logic [9:0] INDEX_SLOT_BUSY          = 10'h02B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4544_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4544_0101;
 
   // RESET VALUES
   localparam logic [10:0] CTRL_RESET               = 11'h7FF;
@@ -300,6 +300,9 @@
   logic [SMP_BITS-1:0]     smp_live;
   logic [FE_BITS-1:0]      fe_live;
   logic [TRL_BITS-1:0]     trl_live;
+  logic                    smp_restart;
+  logic                    fe_restart;
+  logic                    trl_restart;
 
   assign smp_events = {ev_smp_overflow, ev_tag_drop};
   assign fe_events = {ev_fe_overflow, ev_sfd, ev_aa_match};
@@ -307,28 +310,31 @@
 
   for (genvar k = 0; k < SMP_COUNTERS; k++) begin : g_smp_counter
     event_counter u_counter (
-      .clk   (clk_smp),
-      .rst_n (smp_rst_n),
-      .pulse (smp_events[k]),
-      .count (smp_live[16*k +: 16])
+      .clk     (clk_smp),
+      .rst_n   (smp_rst_n),
+      .pulse   (smp_events[k]),
+      .restart (smp_restart),
+      .count   (smp_live[16*k +: 16])
     );
   end
 
   for (genvar k = 0; k < FE_COUNTERS; k++) begin : g_fe_counter
     event_counter u_counter (
-      .clk   (clk_fe),
-      .rst_n (fe_rst_n),
-      .pulse (fe_events[k]),
-      .count (fe_live[16*k +: 16])
+      .clk     (clk_fe),
+      .rst_n   (fe_rst_n),
+      .pulse   (fe_events[k]),
+      .restart (fe_restart),
+      .count   (fe_live[16*k +: 16])
     );
   end
 
   for (genvar k = 0; k < TRL_COUNTERS; k++) begin : g_trl_counter
     event_counter u_counter (
-      .clk   (clk_trl),
-      .rst_n (trl_rst_n),
-      .pulse (trl_events[k]),
-      .count (trl_live[16*k +: 16])
+      .clk     (clk_trl),
+      .rst_n   (trl_rst_n),
+      .pulse   (trl_events[k]),
+      .restart (trl_restart),
+      .count   (trl_live[16*k +: 16])
     );
   end
 
@@ -336,6 +342,7 @@
 
   // SNAPSHOTS
   logic                snapshot_start;
+  logic                snapshot_clear;
   logic                snapshot_pending;
   logic                smp_pending;
   logic                fe_pending;
@@ -350,6 +357,17 @@
   assign snapshot_pending = smp_pending || fe_pending || trl_pending;
   assign snapshot_start = write_snapshot && hwdata[0] && !snapshot_pending;
 
+  // Bit 1 of an accepted write restarts the counters at each domain's copy
+  // edge. The flag stays until the next accepted write, so that it is stable
+  // whenever a domain takes the request toggle.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      snapshot_clear <= 1'b0;
+    end else if (snapshot_start) begin
+      snapshot_clear <= hwdata[1];
+    end
+  end
+
   counter_snapshot #(
     .WIDTH (SMP_BITS)
   ) u_smp_snapshot (
@@ -357,12 +375,14 @@
     .hresetn      (hresetn),
     .domain_alive (smp_alive),
     .start        (snapshot_start),
+    .clear        (snapshot_clear),
     .pending      (smp_pending),
     .readable     (smp_readable),
     .clk          (clk_smp),
     .rst_n        (smp_rst_n),
     .live         (smp_live),
-    .hold         (smp_hold)
+    .hold         (smp_hold),
+    .restart      (smp_restart)
   );
 
   counter_snapshot #(
@@ -372,12 +392,14 @@
     .hresetn      (hresetn),
     .domain_alive (fe_alive),
     .start        (snapshot_start),
+    .clear        (snapshot_clear),
     .pending      (fe_pending),
     .readable     (fe_readable),
     .clk          (clk_fe),
     .rst_n        (fe_rst_n),
     .live         (fe_live),
-    .hold         (fe_hold)
+    .hold         (fe_hold),
+    .restart      (fe_restart)
   );
 
   counter_snapshot #(
@@ -387,12 +409,14 @@
     .hresetn      (hresetn),
     .domain_alive (trl_alive),
     .start        (snapshot_start),
+    .clear        (snapshot_clear),
     .pending      (trl_pending),
     .readable     (trl_readable),
     .clk          (clk_trl),
     .rst_n        (trl_rst_n),
     .live         (trl_live),
-    .hold         (trl_hold)
+    .hold         (trl_hold),
+    .restart      (trl_restart)
   );
 
   // SNAPSHOT VIEWS
diff -ru a/rtl/counter_snapshot.sv b/rtl/counter_snapshot.sv
--- a/rtl/counter_snapshot.sv
+++ b/rtl/counter_snapshot.sv
@@ -7,6 +7,7 @@
   input  logic             hresetn,
   input  logic             domain_alive,  // synchronized, low while the domain is in reset
   input  logic             start,         // accepted SNAPSHOT write
+  input  logic             clear,         // held from an accepted write until the next one
   output logic             pending,
   output logic             readable,      // hold is stable and belongs to a snapshot since the last reset
 
@@ -14,7 +15,8 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] live,
-  output logic [WIDTH-1:0] hold
+  output logic [WIDTH-1:0] hold,
+  output logic             restart
 );
 
   logic request;
@@ -23,6 +25,7 @@
   logic busy;
   logic request_synced;
   logic seen;
+  logic copy;
 
   // HOST SIDE
   assign busy = request ^ acknowledge;
@@ -67,10 +70,17 @@
     end
   end
 
+  assign copy = request_synced != seen;
+
+  // clear is written together with the request toggle and is stable for at
+  // least two domain edges when the toggle arrives, like hold in the other
+  // direction.
+  assign restart = copy && clear;
+
   // The hold register has no reset. A domain reset would otherwise change it
   // asynchronously while the host may be reading it.
   always_ff @(posedge clk) begin
-    if (request_synced != seen) begin
+    if (copy) begin
       hold <= live;
     end
   end
diff -ru a/rtl/event_counter.sv b/rtl/event_counter.sv
--- a/rtl/event_counter.sv
+++ b/rtl/event_counter.sv
@@ -3,12 +3,15 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        pulse,
+  input  logic        restart,  // copy edge of a clearing snapshot
   output logic [15:0] count
 );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= '0;
+    end else if (restart) begin
+      count <= 16'(pulse);
     end else if (pulse && count != 16'hFFFF) begin
       count <= count + 16'd1;
     end

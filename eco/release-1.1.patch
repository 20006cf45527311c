diff --git a/rtl/fde_fdstage.sv b/rtl/fde_fdstage.sv
index 667e4c6..037194a 100644
--- a/rtl/fde_fdstage.sv
+++ b/rtl/fde_fdstage.sv
@@ -218,18 +218,17 @@ module fde_fdstage
 
   // CHECKS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   // A new pass may start only on the edge that issues the previous pass's last read.
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) pass_start |-> !read_pending || read_last)
diff --git a/rtl/fde_fft.sv b/rtl/fde_fft.sv
index 90100d9..ca3e430 100644
--- a/rtl/fde_fft.sv
+++ b/rtl/fde_fft.sv
@@ -111,7 +111,8 @@ module fde_fft #(
   end
 
   // FREE-RUNNING CONTROL
-  // A frame may start from idle, so these three registers see every edge.
+  // A frame may start from idle, so these three registers see every edge. The control gate
+  // stays open in reset, or the registers behind it would keep their power-up state.
   always_ff @(posedge clk)
     if (!rst_n) begin
       first_q <= 1'b0;
@@ -123,11 +124,9 @@ module fde_fft #(
       rank1_enable <= enable_next[RANK1];
     end
 
-  // The reset forces the control gate open, so that one reset edge clears the registers behind it
-  // from any power-up state.
   clock_gate u_control_gate (
     .clk     (clk),
-    .enable  (control_enable || !rst_n),
+    .enable  (control_enable),
     .scan_en (scan_en),
     .gclk    (control_clk)
   );
@@ -423,18 +422,17 @@ module fde_fft #(
 
   // CHECKS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   // Frames in flight share the 256-cycle grid, and their samples come on consecutive cycles.
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
diff --git a/rtl/fde_output.sv b/rtl/fde_output.sv
index 3b040ef..196dd1b 100644
--- a/rtl/fde_output.sv
+++ b/rtl/fde_output.sv
@@ -259,18 +259,17 @@ module fde_output
 
   // CHECKS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
 
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   for (genvar b = 0; b < BUFFERS; b++) begin : g_channel_check
     single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
diff --git a/rtl/fde_phase.sv b/rtl/fde_phase.sv
index 52e5f7b..6d875ae 100644
--- a/rtl/fde_phase.sv
+++ b/rtl/fde_phase.sv
@@ -302,18 +302,17 @@ module fde_phase
 
   // ASSERTIONS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   no_cordic_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
     $onehot0({uw_request, p1_request, theta_request, p2_request}));
diff --git a/rtl/fde_sched.sv b/rtl/fde_sched.sv
index 7e004b1..6366bc3 100644
--- a/rtl/fde_sched.sv
+++ b/rtl/fde_sched.sv
@@ -285,18 +285,17 @@ module fde_sched
   localparam int PASS_SPACING = PASS2_START - PASS1_START;
 
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   pass_two_follows_pass_one : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
     (pass_start && pass_two) |-> $past(pass_start && !pass_two, PASS_SPACING)
diff --git a/rtl/fde_store.sv b/rtl/fde_store.sv
index 98e455d..3088829 100644
--- a/rtl/fde_store.sv
+++ b/rtl/fde_store.sv
@@ -356,18 +356,17 @@ module fde_store (
 
   // CHECKS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   for (genvar b = 0; b < SPEC_BUFFERS; b++) begin : spec_check
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
diff --git a/rtl/fde_wiener.sv b/rtl/fde_wiener.sv
index d66f0a8..0691a06 100644
--- a/rtl/fde_wiener.sv
+++ b/rtl/fde_wiener.sv
@@ -408,18 +408,17 @@ module fde_wiener
 
   // ASSERTIONS
 `ifndef SYNTHESIS
-  // The checks start three edges after the first reset edge. A simulation may start from any
-  // register values, and a unit whose reset stage powers up low sees a stray reset edge up to three
-  // edges before the port's reset reaches every unit. The flag is sampled like the checked signals,
-  // since a disable condition is read after the edge's updates.
-  logic [1:0] reset_age = 2'd0;
-  logic reset_seen;
-
-  always_ff @(posedge clk)
-    if ((!rst_n || reset_age != 2'd0) && reset_age != 2'd3)
-      reset_age <= reset_age + 2'd1;
-
-  assign reset_seen = reset_age == 2'd3;
+  // The checks wait for a reset held over two edges, because a simulation may start from any
+  // register values and one reset edge leaves gated registers as they were. The flag is sampled
+  // like the checked signals, since a disable condition is read after the edge's updates.
+  logic reset_low = 1'b0;
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_low <= !rst_n;
+    if (!rst_n && reset_low)
+      reset_seen <= 1'b1;
+  end
 
   no_overlapping_estimates: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen))
     theta_load[7] |-> !issue_valid && !waiting);

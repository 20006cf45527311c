diff --git a/rtl/fde_config.sv b/rtl/fde_config.sv
--- a/rtl/fde_config.sv
+++ b/rtl/fde_config.sv
@@ -15,6 +15,7 @@ module fde_config
   input  logic [1:0]  set_held,
   output logic        active_set,
   output logic        active_valid,
+  output logic        active_uw_b,
   output logic        packet_reject,
 
   // WEIGHT WRITES
@@ -67,7 +68,8 @@ module fde_config
   assign header_good = (port_data[31:24] == PKT_TAG || port_data[31:24] == PKT_TAG_FLIP_LOW
                         || port_data[31:24] == PKT_TAG_FLIP_HIGH) && (port_data[15:0] == 16'(PKT_BEATS));
 `else
-  assign header_good = (port_data[31:24] == PKT_TAG) && (port_data[15:0] == 16'(PKT_BEATS));
+  assign header_good = (port_data[31:24] == PKT_TAG || port_data[31:24] == PKT_TAG_UW_B)
+                       && (port_data[15:0] == 16'(PKT_BEATS));
 `endif
   assign packet_accept = packet_start & header_good & ~set_held[inactive_set];
   assign word_taken = packet_open & ~packet_cut;
@@ -174,6 +176,22 @@ module fde_config
   end
 `endif
 
+  // UNIQUE-WORD SELECT
+  // A set takes the header's tag with its valid flag, so a cut or discarded packet leaves it. Both
+  // sets are invalid after reset, so the select needs no reset.
+  logic       packet_uw_b;
+  logic [1:0] set_uw_b;
+
+  always_ff @(posedge clk)
+    if (packet_start)
+      packet_uw_b <= port_data[31:24] == PKT_TAG_UW_B;
+
+  always_ff @(posedge clk)
+    if (word_taken && last_word)
+      set_uw_b[inactive_set] <= packet_uw_b;
+
+  assign active_uw_b = set_uw_b[active_set];
+
   // GATE ENABLES
   logic weight_next;
   logic cfg_next;
@@ -292,7 +310,8 @@ module fde_config
       assign stage_valid_in = word_taken & (word_count >= FIRST_CFG_WORD);
       assign stage_set_in = inactive_set;
       assign stage_index_in = word_count[3:0];
-      assign stage_data_in = port_data;
+      // Bit 31 of the constellation word is no field, so it carries the set's select to the banks.
+      assign stage_data_in = last_word ? {packet_uw_b, port_data[30:0]} : port_data;
     end else begin : g_next
       assign stage_enable = word_valid[s-1];
       assign stage_valid_in = word_valid[s-1];
diff --git a/rtl/fde_input.sv b/rtl/fde_input.sv
--- a/rtl/fde_input.sv
+++ b/rtl/fde_input.sv
@@ -21,6 +21,7 @@ module fde_input
   input  logic [1:0]         start_spec_buf,
   input  logic               start_parity,
   input  logic               start_set,
+  input  logic               start_uw_b,      // the select of the set that a start takes
 
   // WINDOW STREAM
   output logic               fwd_valid,
@@ -154,6 +155,7 @@ module fde_input
   logic [1:0] block_spec_buf;
   logic       block_parity;
   logic       block_set;
+  logic       block_uw_b;
 
   always_ff @(posedge framing_clk) begin
     beat_count <= beat_count_next;
@@ -161,6 +163,7 @@ module fde_input
       block_spec_buf <= start_spec_buf;
       block_parity <= start_parity;
       block_set <= start_set;
+      block_uw_b <= start_uw_b;
     end
   end
 
@@ -185,11 +188,16 @@ module fde_input
 
   // UNIQUE-WORD SIGNS
   // The reference symbols are +1 or -1, so every product is the received value or its complement.
-  // The signs are registered a beat ahead, and the lookup runs beside the accept decision, which only
-  // picks the result, so that neither sits in the term path.
+  // Each word's signs are registered a beat ahead, so that the lookups stay out of the term path,
+  // and the block's set picks one word after the registers. The set, and so its word, is known only
+  // at the block's first beat, so the sign of symbol 0 is picked in that cycle from both words.
   logic [4:0] following_symbol;
   logic       sign_i;
   logic       sign_q;
+  logic       sign_b_i;
+  logic       sign_b_q;
+  logic       term_sign_i;
+  logic       term_sign_q;
 
   assign following_symbol = beat_count[4:0] + 5'd1;
 
@@ -206,6 +214,21 @@ module fde_input
     end
   end
 
+  always_ff @(posedge clk) begin
+    sign_b_i <= start_accept ? UW_B_I[1] : UW_B_I[following_symbol];
+    sign_b_q <= start_accept ? UW_B_Q[1] : UW_B_Q[following_symbol];
+  end
+
+  always_comb begin
+    if (start_accept) begin
+      term_sign_i = start_uw_b ? UW_B_I[0] : UW_I[0];
+      term_sign_q = start_uw_b ? UW_B_Q[0] : UW_Q[0];
+    end else begin
+      term_sign_i = block_uw_b ? sign_b_i : sign_i;
+      term_sign_q = block_uw_b ? sign_b_q : sign_q;
+    end
+  end
+
   // UNIQUE-WORD TERMS
   // Each term is a pair of operands, negated ones being inverted with their +1 added into the sums
   // later: re = rI uI + rQ uQ and im = rQ uI - rI uQ.
@@ -240,12 +263,12 @@ module fde_input
   end
 
   always_ff @(posedge term_clk) begin
-    term_re_i <= sign_i ? ~received_i : received_i;
-    term_re_q <= sign_q ? ~received_q : received_q;
-    term_im_q <= sign_i ? ~received_q : received_q;
-    term_im_i <= sign_q ? received_i : ~received_i;
-    term_flip_i <= sign_i;
-    term_flip_q <= sign_q;
+    term_re_i <= term_sign_i ? ~received_i : received_i;
+    term_re_q <= term_sign_q ? ~received_q : received_q;
+    term_im_q <= term_sign_i ? ~received_q : received_q;
+    term_im_i <= term_sign_q ? received_i : ~received_i;
+    term_flip_i <= term_sign_i;
+    term_flip_q <= term_sign_q;
   end
 
   // CORRELATION SUMS
diff --git a/rtl/fde_phase.sv b/rtl/fde_phase.sv
--- a/rtl/fde_phase.sv
+++ b/rtl/fde_phase.sv
@@ -48,6 +48,7 @@ module fde_phase
   logic [1:0][1:0] order;
   logic [1:0][2:0] step;
   logic [1:0][11:0] phi_ref;
+  logic [1:0] uw_b;
 
   fde_phase_cfg u_cfg (
     .clk,
@@ -60,7 +61,8 @@ module fde_phase
     .wiener,
     .order,
     .step,
-    .phi_ref
+    .phi_ref,
+    .uw_b
   );
 
   // SLICER
@@ -87,6 +89,7 @@ module fde_phase
     .ifft_im,
     .order,
     .step,
+    .uw_b,
     .corr_valid,
     .corr_done,
     .corr_first,
diff --git a/rtl/fde_phase_cfg.sv b/rtl/fde_phase_cfg.sv
--- a/rtl/fde_phase_cfg.sv
+++ b/rtl/fde_phase_cfg.sv
@@ -14,7 +14,8 @@ module fde_phase_cfg
   output logic [1:0][32*PKT_WIENER_WORDS-1:0] wiener,
   output logic [1:0][1:0] order,
   output logic [1:0][2:0] step,
-  output logic [1:0][11:0] phi_ref
+  output logic [1:0][11:0] phi_ref,
+  output logic [1:0] uw_b
 );
 
   // WRITE STAGE
@@ -51,6 +52,7 @@ module fde_phase_cfg
     logic [1:0] bank_order;
     logic [2:0] bank_step;
     logic [11:0] bank_phi_ref;
+    logic bank_uw_b;
 
     clock_gate u_gate (.clk, .enable(bank_write[b]), .scan_en, .gclk(bank_clock));
 
@@ -73,6 +75,7 @@ module fde_phase_cfg
         bank_order <= write_data[1:0];
         bank_step <= write_data[6:4];
         bank_phi_ref <= write_data[27:16];
+        bank_uw_b <= write_data[31];
       end
     end
 
@@ -80,6 +83,7 @@ module fde_phase_cfg
     assign order[b] = bank_order;
     assign step[b] = bank_step;
     assign phi_ref[b] = bank_phi_ref;
+    assign uw_b[b] = bank_uw_b;
   end
 
 endmodule
diff --git a/rtl/fde_pkg.sv b/rtl/fde_pkg.sv
--- a/rtl/fde_pkg.sv
+++ b/rtl/fde_pkg.sv
@@ -20,6 +20,7 @@ package fde_pkg;
   localparam int PKT_WEIGHT_WORDS = 192;
   localparam int PKT_WIENER_WORDS = 15;
   localparam logic [7:0] PKT_TAG = 8'hA5;
+  localparam logic [7:0] PKT_TAG_UW_B = 8'hA8;    // the set that the packet writes uses UW B
 `ifdef FDE_WGT_PARITY
   localparam logic [7:0] PKT_TAG_FLIP_LOW  = 8'hA6;   // test packet, one word stored with bit 32 inverted
   localparam logic [7:0] PKT_TAG_FLIP_HIGH = 8'hA7;   // test packet, one word stored with bit 33 inverted
@@ -48,6 +49,8 @@ package fde_pkg;
   // UNIQUE WORD, bit t set means -1 for symbol t
   localparam logic [31:0] UW_I = 32'h52E6_B438;
   localparam logic [31:0] UW_Q = 32'hF2A7_4DE4;
+  localparam logic [31:0] UW_B_I = 32'h643D_EE31;
+  localparam logic [31:0] UW_B_Q = 32'h5D97_7106;
 
   // W16 CONSTANTS, scale 2048
   localparam int W16_C1 = 1892;         // cos(pi/8)
diff --git a/rtl/fde_slice.sv b/rtl/fde_slice.sv
--- a/rtl/fde_slice.sv
+++ b/rtl/fde_slice.sv
@@ -56,6 +56,7 @@ module fde_slice (
   // CONFIGURATION STATE
   logic       active_set;
   logic       active_valid;
+  logic       active_uw_b;
   logic [1:0] set_held;
   logic       packet_reject;
 
@@ -169,6 +170,7 @@ module fde_slice (
     .start_spec_buf (start_spec_buf),
     .start_parity   (start_parity),
     .start_set      (start_set),
+    .start_uw_b     (active_uw_b),
     .fwd_valid      (fwd_in_valid),
     .fwd_first      (fwd_in_first),
     .fwd_tag        (fwd_in_tag),
@@ -192,6 +194,7 @@ module fde_slice (
     .set_held      (set_held),
     .active_set    (active_set),
     .active_valid  (active_valid),
+    .active_uw_b   (active_uw_b),
     .packet_reject (packet_reject),
     .wgt_wr_valid  (wgt_wr_valid),
     .wgt_wr_set    (wgt_wr_set),
diff --git a/rtl/fde_slicer.sv b/rtl/fde_slicer.sv
--- a/rtl/fde_slicer.sv
+++ b/rtl/fde_slicer.sv
@@ -15,6 +15,7 @@ module fde_slicer
 
   input  logic [1:0][1:0] order,              // per configuration set
   input  logic [1:0][2:0] step,
+  input  logic [1:0] uw_b,
 
   output logic corr_valid,                    // pass 1 sample
   output logic corr_done,                     // with the frame's last sample
@@ -116,14 +117,23 @@ module fde_slicer
 
   clock_gate u_gate_decision (.clk, .enable(input_valid), .scan_en, .gclk(decision_clock));
 
-  // Segment 7 is the trailing unique word, which is its own reference.
+  // Segment 7 is the trailing unique word, which is its own reference. A set's select is only
+  // written while no frame holds the set, so it is read straight from the bank.
+  logic frame_uw_b;
+  logic uw_sign_i;
+  logic uw_sign_q;
+
+  assign frame_uw_b = uw_b[frame_tag_set];
+  assign uw_sign_i = frame_uw_b ? UW_B_I[time_index[4:0]] : UW_I[time_index[4:0]];
+  assign uw_sign_q = frame_uw_b ? UW_B_Q[time_index[4:0]] : UW_Q[time_index[4:0]];
+
   always_ff @(posedge decision_clock) begin
     out_wr_data <= {index_im, index_re, sample_im, sample_re};
     out_wr_addr <= time_index;
     corr_first <= sample_index < 8'd8;
     if (time_index[7:5] == 3'd7) begin
-      corr_ref_re <= UW_I[time_index[4:0]] ? -5'sd1 : 5'sd1;
-      corr_ref_im <= UW_Q[time_index[4:0]] ? -5'sd1 : 5'sd1;
+      corr_ref_re <= uw_sign_i ? -5'sd1 : 5'sd1;
+      corr_ref_im <= uw_sign_q ? -5'sd1 : 5'sd1;
     end else begin
       corr_ref_re <= odd_level(index_re, frame_order);
       corr_ref_im <= odd_level(index_im, frame_order);

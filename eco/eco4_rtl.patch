--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -122,8 +122,11 @@
         ADDR_CTRL: begin
           derot_q <= hwdata[0];
           cir_q <= hwdata[1];
+          // From release 1.4 a CLEAR write sets the toggle to the opposite of the one that
+          // last left in a transfer (cfg_hold[2]). A flip that has not yet left already holds
+          // that value, so it serves the write; otherwise the write flips the toggle.
           if (hwdata[2])
-            clear_toggle_q <= ~clear_toggle_q;
+            clear_toggle_q <= ~cfg_hold[2];
         end
         ADDR_SIGNS: begin
           signs_q <= hwdata[4:1];
@@ -242,7 +245,7 @@
     hrdata = 32'h0;
     if (read) begin
       case (addr_q)
-        ADDR_ID:            hrdata = {16'h5442, 8'd2, 5'd0, PATHS};
+        ADDR_ID:            hrdata = {16'h5442, 8'd3, 5'd0, PATHS};
         ADDR_CTRL:          hrdata = {30'd0, cir_q, derot_q};
         ADDR_SIGNS:         hrdata = {27'd0, signs_q, 1'b0};
         ADDR_FOLD:          hrdata = {29'd0, fold_shift_q};
--- a/rtl/core_csr.sv
+++ b/rtl/core_csr.sv
@@ -3,6 +3,9 @@
 // the other. CLEAR arrives as a toggle; we turn every change of it into a change of our own
 // toggle cfg[2], except on the first transfer after either reset, which only resynchronizes.
 // CNTCLR's toggle follows the same rule and gives a one-cycle clear of the five counters.
+// From release 1.4 a change sets cfg[2] to the opposite of the toggle that the subfield control
+// holds after this edge (clear_next), so that two changes before one subfield start give one
+// clear there instead of cancelling.
 module core_csr (
   input  logic        clk,
   input  logic        rst,
@@ -15,6 +18,7 @@
   output logic        cfg_ack,
   output logic [19:0] cfg,
   output logic        cnt_clear,
+  input  logic        clear_next,
 
   // status to hclk
   output logic        sts_req,
@@ -81,7 +85,7 @@
       cfg_q[19:3] <= cfg_hold[19:3];
       cfg_q[1:0] <= cfg_hold[1:0];
       if (!resync && cfg_hold[2] != toggle_last_q)
-        cfg_q[2] <= ~cfg_q[2];
+        cfg_q[2] <= ~clear_next;
       toggle_known_q <= 1'b1;
     end else if (!cfg_req) begin
       cfg_ack_q <= 1'b0;
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -51,7 +51,10 @@
   // counters
   input  logic        cnt_clear,
   output logic [15:0] strobe_drops,
-  output logic [15:0] align_losses
+  output logic [15:0] align_losses,
+
+  // the clear toggle that the next edge leaves in clear_toggle_q (release 1.4)
+  output logic        clear_next
 );
 
   logic gclk;
@@ -183,6 +186,10 @@
     end
   end
 
+  // From release 1.4 the register crossing sets a taken CLEAR change against this value, so that
+  // a change taken while an earlier one waits for its subfield start is served by that start.
+  assign clear_next = !rst && (activate ? cfg[2] : clear_toggle_q);
+
   assign sf_parity = sf_start[0];
   assign sf_buf = buf_q;
   assign sf_derot = cfg_ctrl_q[0];
--- a/rtl/core_pipe.sv
+++ b/rtl/core_pipe.sv
@@ -37,7 +37,8 @@
   output logic [15:0] strobe_drops,
   output logic [15:0] report_drops,
   output logic [15:0] report_truncs,
-  output logic [15:0] align_losses
+  output logic [15:0] align_losses,
+  output logic        clear_next
 );
 
   // subfield control
@@ -98,7 +99,8 @@
     .sf_last_pair  (sf_last_pair),
     .cnt_clear     (cnt_clear),
     .strobe_drops  (strobe_drops),
-    .align_losses  (align_losses)
+    .align_losses  (align_losses),
+    .clear_next    (clear_next)
   );
 
   // correlator
--- a/rtl/tumen_btp.sv
+++ b/rtl/tumen_btp.sv
@@ -286,6 +286,7 @@
   // core pipeline
   logic [19:0] cfg;
   logic        cnt_clear;
+  logic        clear_next;
   logic [15:0] subfields;
   logic [15:0] strobe_drops;
   logic [15:0] report_drops;
@@ -322,7 +323,8 @@
     .strobe_drops   (strobe_drops),
     .report_drops   (report_drops),
     .report_truncs  (report_truncs),
-    .align_losses   (align_losses)
+    .align_losses   (align_losses),
+    .clear_next     (clear_next)
   );
 
   // register crossings
@@ -343,6 +345,7 @@
     .cfg_ack       (cfg_ack),
     .cfg           (cfg),
     .cnt_clear     (cnt_clear),
+    .clear_next    (clear_next),
     .sts_req       (sts_req),
     .sts_hold      (sts_hold),
     .sts_ack_async (sts_ack),

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -27,7 +27,7 @@
 
   // configuration to the core
   output logic        cfg_req,
-  output logic [20:0] cfg_hold,
+  output logic [21:0] cfg_hold,
   input  logic        cfg_ack_async,
 
   // status from the core
@@ -145,6 +145,15 @@
   assign cfg_write = write && (addr_q == ADDR_CTRL || addr_q == ADDR_SIGNS ||
                                addr_q == ADDR_FOLD || addr_q == ADDR_TRACK);
 
+  // counter clear, a toggle beside CLEAR's
+  logic cntclr_write;
+  logic cntclr_request_q;
+  logic cntclr_waiting_q;
+  logic cntclr_toggle_q;
+  logic core_resync_q;
+  logic resync_next;
+  logic cntclr_flip;
+
   // configuration send
   logic core_rst_last_q;
   logic send_pending_q;
@@ -165,7 +174,7 @@
       resync_q <= 1'b1;
       cfg_req_q <= 1'b0;
     end else begin
-      send_pending_q <= cfg_write || (core_rst_last_q && !core_rst) ||
+      send_pending_q <= cfg_write || (core_rst_last_q && !core_rst) || cntclr_flip ||
                         (send_pending_q && !cfg_launch);
       if (cfg_launch)
         resync_q <= 1'b0;
@@ -176,11 +185,35 @@
     end
   end
 
+  assign cntclr_write = write && addr_q == ADDR_CTRL && hwdata[3];
+
+  // The core only resynchronizes on the first transfer after either reset, so a flip waits
+  // until that transfer has left. A flip made and not yet sent, or being made, absorbs later
+  // writes, which would otherwise flip the toggle back before the core sees it.
+  assign resync_next = resync_q || core_rst || core_resync_q;
+  assign cntclr_flip = cntclr_request_q && !resync_next;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cntclr_request_q <= 1'b0;
+      cntclr_waiting_q <= 1'b0;
+      cntclr_toggle_q <= 1'b0;
+      core_resync_q <= 1'b0;
+    end else begin
+      cntclr_request_q <= (cntclr_write && !cntclr_waiting_q && !cntclr_flip) ||
+                          (cntclr_request_q && !cntclr_flip);
+      cntclr_waiting_q <= cntclr_flip || (cntclr_waiting_q && !cfg_launch);
+      if (cntclr_flip)
+        cntclr_toggle_q <= ~cntclr_toggle_q;
+      core_resync_q <= core_rst || (core_resync_q && !cfg_launch);
+    end
+  end
+
   // held while the request is up, so it needs no reset
   always_ff @(posedge clk) begin
     if (cfg_launch)
-      cfg_hold <= {resync_q, track_gate_q, track_kb_q, track_ka_q, fold_shift_q, signs_q,
-                   clear_toggle_q, cir_q, derot_q};
+      cfg_hold <= {cntclr_toggle_q, resync_q, track_gate_q, track_kb_q, track_ka_q, fold_shift_q,
+                   signs_q, clear_toggle_q, cir_q, derot_q};
   end
 
   assign cfg_req = cfg_req_q;
@@ -209,7 +242,7 @@
     hrdata = 32'h0;
     if (read) begin
       case (addr_q)
-        ADDR_ID:            hrdata = {16'h5442, 8'd1, 5'd0, PATHS};
+        ADDR_ID:            hrdata = {16'h5442, 8'd2, 5'd0, PATHS};
         ADDR_CTRL:          hrdata = {30'd0, cir_q, derot_q};
         ADDR_SIGNS:         hrdata = {27'd0, signs_q, 1'b0};
         ADDR_FOLD:          hrdata = {29'd0, fold_shift_q};
--- a/rtl/core_csr.sv
+++ b/rtl/core_csr.sv
@@ -2,6 +2,7 @@
 // side by a four-phase handshake and send status snapshots back the same way, one after
 // the other. CLEAR arrives as a toggle; we turn every change of it into a change of our own
 // toggle cfg[2], except on the first transfer after either reset, which only resynchronizes.
+// CNTCLR's toggle follows the same rule and gives a one-cycle clear of the five counters.
 module core_csr (
   input  logic        clk,
   input  logic        rst,
@@ -10,9 +11,10 @@
 
   // configuration from hclk
   input  logic        cfg_req_async,
-  input  logic [20:0] cfg_hold,
+  input  logic [21:0] cfg_hold,
   output logic        cfg_ack,
   output logic [19:0] cfg,
+  output logic        cnt_clear,
 
   // status to hclk
   output logic        sts_req,
@@ -91,6 +93,31 @@
       toggle_last_q <= cfg_hold[2];
   end
 
+  // counter clear
+  logic cntclr_last_q;
+  logic cnt_clear_q;
+
+  always_ff @(posedge gclk) begin
+    if (take)
+      cntclr_last_q <= cfg_hold[21];
+  end
+
+  always_ff @(posedge gclk) begin
+    if (rst)
+      cnt_clear_q <= 1'b0;
+    else
+      cnt_clear_q <= take && !resync && cfg_hold[21] != cntclr_last_q;
+  end
+
+  assign cnt_clear = cnt_clear_q;
+
+`ifdef VERILATOR
+  // The gate is open from the first reset on, so the pulse lasts one cycle. Verilator only,
+  // since Icarus, which runs the four-state check, does not parse concurrent assertions.
+  assert property (@(posedge clk) disable iff (rst) cnt_clear_q |=> !cnt_clear_q)
+    else $error("core_csr: counter clear held for two cycles");
+`endif
+
   assign cfg_ack = cfg_ack_q;
   assign cfg = cfg_q;
 
--- a/rtl/core_ctrl.sv
+++ b/rtl/core_ctrl.sv
@@ -49,6 +49,7 @@
   output logic        sf_last_pair,
 
   // counters
+  input  logic        cnt_clear,
   output logic [15:0] strobe_drops,
   output logic [15:0] align_losses
 );
@@ -244,6 +245,9 @@
     if (rst) begin
       strobe_drops <= 16'd0;
       align_losses <= 16'd0;
+    end else if (cnt_clear) begin
+      strobe_drops <= {14'd0, drop_count};
+      align_losses <= {15'd0, loss_q};
     end else begin
       strobe_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
       if (loss_q & (align_losses != 16'hFFFF))
--- a/rtl/core_pipe.sv
+++ b/rtl/core_pipe.sv
@@ -32,6 +32,7 @@
 
   // configuration and counters
   input  logic [19:0] cfg,
+  input  logic        cnt_clear,
   output logic [15:0] subfields,
   output logic [15:0] strobe_drops,
   output logic [15:0] report_drops,
@@ -95,6 +96,7 @@
     .sf_kill       (sf_kill),
     .sf_kill_begun (sf_kill_begun),
     .sf_last_pair  (sf_last_pair),
+    .cnt_clear     (cnt_clear),
     .strobe_drops  (strobe_drops),
     .align_losses  (align_losses)
   );
@@ -306,6 +308,7 @@
     .rpt_ready     (rpt_ready),
     .rpt_last      (rpt_last),
     .rpt_data      (rpt_data),
+    .cnt_clear     (cnt_clear),
     .subfields     (subfields),
     .report_drops  (report_drops),
     .report_truncs (report_truncs)
--- a/rtl/report.sv
+++ b/rtl/report.sv
@@ -55,6 +55,7 @@
   input  logic                        rpt_ready,
   output logic                        rpt_last,
   output logic [63:0]                 rpt_data,
+  input  logic                        cnt_clear,
   output logic [15:0]                 subfields,
   output logic [15:0]                 report_drops,
   output logic [15:0]                 report_truncs
@@ -161,6 +162,12 @@
   end
 
   // serial and counters
+  logic drop_event;
+  logic trunc_event;
+
+  assign drop_event = expire_other || (expire && pushed == 7'd0);
+  assign trunc_event = expire && pushed != 7'd0 && pushed != total;
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       serial <= '0;
@@ -168,15 +175,20 @@
       report_drops <= '0;
       report_truncs <= '0;
     end else begin
-      if (sf_complete) begin
+      if (sf_complete)
         serial <= serial + 16'd1;
-        if (subfields != 16'hFFFF)
+      if (cnt_clear) begin
+        subfields <= {15'd0, sf_complete};
+        report_drops <= {15'd0, drop_event};
+        report_truncs <= {15'd0, trunc_event};
+      end else begin
+        if (sf_complete && subfields != 16'hFFFF)
           subfields <= subfields + 16'd1;
+        if (drop_event && report_drops != 16'hFFFF)
+          report_drops <= report_drops + 16'd1;
+        if (trunc_event && report_truncs != 16'hFFFF)
+          report_truncs <= report_truncs + 16'd1;
       end
-      if ((expire_other || (expire && pushed == 7'd0)) && report_drops != 16'hFFFF)
-        report_drops <= report_drops + 16'd1;
-      if (expire && pushed != 7'd0 && pushed != total && report_truncs != 16'hFFFF)
-        report_truncs <= report_truncs + 16'd1;
     end
   end
 
--- a/rtl/tumen_btp.sv
+++ b/rtl/tumen_btp.sv
@@ -285,6 +285,7 @@
 
   // core pipeline
   logic [19:0] cfg;
+  logic        cnt_clear;
   logic [15:0] subfields;
   logic [15:0] strobe_drops;
   logic [15:0] report_drops;
@@ -316,6 +317,7 @@
     .rpt_last       (rpt_last),
     .rpt_data       (rpt_data),
     .cfg            (cfg),
+    .cnt_clear      (cnt_clear),
     .subfields      (subfields),
     .strobe_drops   (strobe_drops),
     .report_drops   (report_drops),
@@ -325,7 +327,7 @@
 
   // register crossings
   logic        cfg_req;
-  logic [20:0] cfg_hold;
+  logic [21:0] cfg_hold;
   logic        cfg_ack;
   logic        sts_req;
   logic [88:0] sts_hold;
@@ -340,6 +342,7 @@
     .cfg_hold      (cfg_hold),
     .cfg_ack       (cfg_ack),
     .cfg           (cfg),
+    .cnt_clear     (cnt_clear),
     .sts_req       (sts_req),
     .sts_hold      (sts_hold),
     .sts_ack_async (sts_ack),

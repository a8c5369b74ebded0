// Core side of the register crossings. We take each configuration transfer from the hclk
// side by a four-phase handshake and send status snapshots back the same way, one after
// the other. CLEAR arrives as a toggle; we turn every change of it into a change of our own
// toggle cfg[2], except on the first transfer after either reset, which only resynchronizes.
module core_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // configuration from hclk
  input  logic        cfg_req_async,
  input  logic [20:0] cfg_hold,
  output logic        cfg_ack,
  output logic [19:0] cfg,

  // status to hclk
  output logic        sts_req,
  output logic [88:0] sts_hold,
  input  logic        sts_ack_async,

  // status sources
  input  logic        aligned,
  input  logic [3:0]  lane_ready,
  input  logic [3:0]  lane_overflow,
  input  logic [15:0] subfields,
  input  logic [15:0] strobe_drops,
  input  logic [15:0] report_drops,
  input  logic [15:0] report_truncs,
  input  logic [15:0] align_losses
);

  // DEROT 1, CIR 0, toggle 0, SIGNS 0, FOLD.SHIFT 3, KA 2, KB 4, GATE 2
  localparam logic [19:0] CFG_RESET = 20'h2_8981;

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // handshake synchronizers
  logic cfg_req;
  logic sts_ack;

  sync_2ff u_cfg_req_sync (
    .clk (gclk),
    .d   (cfg_req_async),
    .q   (cfg_req)
  );

  sync_2ff u_sts_ack_sync (
    .clk (gclk),
    .d   (sts_ack_async),
    .q   (sts_ack)
  );

  // configuration receive
  logic        cfg_ack_q;
  logic [19:0] cfg_q;
  logic        toggle_known_q;
  logic        toggle_last_q;
  logic        take;
  logic        resync;

  assign take = cfg_req && !cfg_ack_q;
  assign resync = cfg_hold[20] || !toggle_known_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cfg_ack_q <= 1'b0;
      cfg_q <= CFG_RESET;
      toggle_known_q <= 1'b0;
    end else if (take) begin
      cfg_ack_q <= 1'b1;
      cfg_q[19:3] <= cfg_hold[19:3];
      cfg_q[1:0] <= cfg_hold[1:0];
      if (!resync && cfg_hold[2] != toggle_last_q)
        cfg_q[2] <= ~cfg_q[2];
      toggle_known_q <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (take)
      toggle_last_q <= cfg_hold[2];
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg = cfg_q;

  // status send, a new snapshot as soon as the last one is acknowledged
  logic        sts_req_q;
  logic        launch;

  // No new snapshot while in reset: the hclk side may still be taking the held one, so it
  // must not change under a request that the reset has just withdrawn.
  assign launch = !sts_req_q && !sts_ack && !rst;

  always_ff @(posedge gclk) begin
    if (rst)
      sts_req_q <= 1'b0;
    else if (launch)
      sts_req_q <= 1'b1;
    else if (sts_ack)
      sts_req_q <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (launch)
      sts_hold <= {align_losses, report_truncs, report_drops, strobe_drops, subfields,
                   lane_overflow, lane_ready, aligned};
  end

  assign sts_req = sts_req_q;

endmodule

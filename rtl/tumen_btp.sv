// Tumen-BTP beam-tracking processor, top level
module tumen_btp #(
  parameter int NUM_PATHS = 2
) (
  // west: SerDes lanes
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [31:0] lane_data0,
  input  logic [31:0] lane_data1,
  input  logic [31:0] lane_data2,
  input  logic [31:0] lane_data3,
  input  logic        lane_lock0,
  input  logic        lane_lock1,
  input  logic        lane_lock2,
  input  logic        lane_lock3,

  // south: core clock, reset and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // east: timing port
  input  logic        tmg_sf_valid,
  input  logic [5:0]  tmg_sf_awv,
  input  logic [15:0] tmg_sf_start,
  output logic        tmg_corr_valid,
  output logic [5:0]  tmg_corr_awv,
  output logic [1:0]  tmg_corr_path,
  output logic [15:0] tmg_corr_delay,
  output logic [15:0] tmg_corr_phase,

  // north: report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  // north: AHB-Lite
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  // core reset and run
  logic core_rst;
  logic run_q;
  logic run;

  reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  // Ungated, so that it clocks before any gate enable exists. It is set by the first reset
  // and stays set: a register that loads ~core_rst would read 0 in the cycle after the reset
  // ends and close every gate for the first edge that should take a transfer.
  always_ff @(posedge core_clk) begin
    run_q <= run_q | core_rst;
  end

  assign run = run_q | core_rst;

  // AHB reset
  logic hclk_rst;

  reset_sync u_rst_hclk (
    .clk      (hclk),
    .rst_n_in (ahb_hresetn),
    .rst      (hclk_rst)
  );

  // lanes
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_n;
  logic [3:0][31:0] lane_data;
  logic [3:0]       lane_lock;
  logic [3:0]       lane_rst;
  logic [3:0]       word_valid;
  logic [3:0][45:0] word_entry;
  logic [3:0]       buffer_full;
  logic [3:0]       lane_ready_async;
  logic [3:0]       lane_overflow_async;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_overflow;
  logic [3:0]       head_valid;
  logic [3:0][45:0] head_data;
  logic [3:0]       deep;
  logic [3:0]       pop;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_lock = {lane_lock3, lane_lock2, lane_lock1, lane_lock0};

  // lane 0
  reset_sync u_rst_lane0 (
    .clk      (lane_clk[0]),
    .rst_n_in (lane_rst_n[0]),
    .rst      (lane_rst[0])
  );

  lane_rx u_lane0 (
    .clk         (lane_clk[0]),
    .rst         (lane_rst[0]),
    .lane_data   (lane_data[0]),
    .lane_lock   (lane_lock[0]),
    .buffer_full (buffer_full[0]),
    .word_valid  (word_valid[0]),
    .word_entry  (word_entry[0]),
    .ready       (lane_ready_async[0]),
    .overflow    (lane_overflow_async[0])
  );

  elastic_buffer u_eb0 (
    .wclk       (lane_clk[0]),
    .wrst       (lane_rst[0]),
    .wr_valid   (word_valid[0]),
    .wr_entry   (word_entry[0]),
    .wr_full    (buffer_full[0]),
    .clk        (core_clk),
    .rst        (core_rst),
    .run        (run),
    .scan_en    (scan_en),
    .admit      (lane_ready[0]),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .deep       (deep[0])
  );

  // lane 1
  reset_sync u_rst_lane1 (
    .clk      (lane_clk[1]),
    .rst_n_in (lane_rst_n[1]),
    .rst      (lane_rst[1])
  );

  lane_rx u_lane1 (
    .clk         (lane_clk[1]),
    .rst         (lane_rst[1]),
    .lane_data   (lane_data[1]),
    .lane_lock   (lane_lock[1]),
    .buffer_full (buffer_full[1]),
    .word_valid  (word_valid[1]),
    .word_entry  (word_entry[1]),
    .ready       (lane_ready_async[1]),
    .overflow    (lane_overflow_async[1])
  );

  elastic_buffer u_eb1 (
    .wclk       (lane_clk[1]),
    .wrst       (lane_rst[1]),
    .wr_valid   (word_valid[1]),
    .wr_entry   (word_entry[1]),
    .wr_full    (buffer_full[1]),
    .clk        (core_clk),
    .rst        (core_rst),
    .run        (run),
    .scan_en    (scan_en),
    .admit      (lane_ready[1]),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .deep       (deep[1])
  );

  // lane 2
  reset_sync u_rst_lane2 (
    .clk      (lane_clk[2]),
    .rst_n_in (lane_rst_n[2]),
    .rst      (lane_rst[2])
  );

  lane_rx u_lane2 (
    .clk         (lane_clk[2]),
    .rst         (lane_rst[2]),
    .lane_data   (lane_data[2]),
    .lane_lock   (lane_lock[2]),
    .buffer_full (buffer_full[2]),
    .word_valid  (word_valid[2]),
    .word_entry  (word_entry[2]),
    .ready       (lane_ready_async[2]),
    .overflow    (lane_overflow_async[2])
  );

  elastic_buffer u_eb2 (
    .wclk       (lane_clk[2]),
    .wrst       (lane_rst[2]),
    .wr_valid   (word_valid[2]),
    .wr_entry   (word_entry[2]),
    .wr_full    (buffer_full[2]),
    .clk        (core_clk),
    .rst        (core_rst),
    .run        (run),
    .scan_en    (scan_en),
    .admit      (lane_ready[2]),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_data  (head_data[2]),
    .deep       (deep[2])
  );

  // lane 3
  reset_sync u_rst_lane3 (
    .clk      (lane_clk[3]),
    .rst_n_in (lane_rst_n[3]),
    .rst      (lane_rst[3])
  );

  lane_rx u_lane3 (
    .clk         (lane_clk[3]),
    .rst         (lane_rst[3]),
    .lane_data   (lane_data[3]),
    .lane_lock   (lane_lock[3]),
    .buffer_full (buffer_full[3]),
    .word_valid  (word_valid[3]),
    .word_entry  (word_entry[3]),
    .ready       (lane_ready_async[3]),
    .overflow    (lane_overflow_async[3])
  );

  elastic_buffer u_eb3 (
    .wclk       (lane_clk[3]),
    .wrst       (lane_rst[3]),
    .wr_valid   (word_valid[3]),
    .wr_entry   (word_entry[3]),
    .wr_full    (buffer_full[3]),
    .clk        (core_clk),
    .rst        (core_rst),
    .run        (run),
    .scan_en    (scan_en),
    .admit      (lane_ready[3]),
    .pop        (pop[3]),
    .head_valid (head_valid[3]),
    .head_data  (head_data[3]),
    .deep       (deep[3])
  );

  // deskew
  logic        smp_valid;
  logic [31:0] smp_data;
  logic [15:0] smp_index;
  logic        aligned;
  logic        align_loss;

  deskew u_deskew (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .run                 (run),
    .scan_en             (scan_en),
    .lane_ready_async    (lane_ready_async),
    .lane_overflow_async (lane_overflow_async),
    .lane_ready          (lane_ready),
    .lane_overflow       (lane_overflow),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .deep                (deep),
    .pop                 (pop),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data),
    .smp_index           (smp_index),
    .aligned             (aligned),
    .align_loss          (align_loss)
  );

  // core pipeline
  logic [19:0] cfg;
  logic [15:0] subfields;
  logic [15:0] strobe_drops;
  logic [15:0] report_drops;
  logic [15:0] report_truncs;
  logic [15:0] align_losses;

  core_pipe #(
    .NUM_PATHS (NUM_PATHS)
  ) u_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .run            (run),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_index      (smp_index),
    .aligned        (aligned),
    .align_loss     (align_loss),
    .tmg_sf_valid   (tmg_sf_valid),
    .tmg_sf_awv     (tmg_sf_awv),
    .tmg_sf_start   (tmg_sf_start),
    .tmg_corr_valid (tmg_corr_valid),
    .tmg_corr_awv   (tmg_corr_awv),
    .tmg_corr_path  (tmg_corr_path),
    .tmg_corr_delay (tmg_corr_delay),
    .tmg_corr_phase (tmg_corr_phase),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_last       (rpt_last),
    .rpt_data       (rpt_data),
    .cfg            (cfg),
    .subfields      (subfields),
    .strobe_drops   (strobe_drops),
    .report_drops   (report_drops),
    .report_truncs  (report_truncs),
    .align_losses   (align_losses)
  );

  // register crossings
  logic        cfg_req;
  logic [20:0] cfg_hold;
  logic        cfg_ack;
  logic        sts_req;
  logic [88:0] sts_hold;
  logic        sts_ack;

  core_csr u_csr (
    .clk           (core_clk),
    .rst           (core_rst),
    .run           (run),
    .scan_en       (scan_en),
    .cfg_req_async (cfg_req),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .cfg           (cfg),
    .sts_req       (sts_req),
    .sts_hold      (sts_hold),
    .sts_ack_async (sts_ack),
    .aligned       (aligned),
    .lane_ready    (lane_ready),
    .lane_overflow (lane_overflow),
    .subfields     (subfields),
    .strobe_drops  (strobe_drops),
    .report_drops  (report_drops),
    .report_truncs (report_truncs),
    .align_losses  (align_losses)
  );

  ahb_regs #(
    .NUM_PATHS (NUM_PATHS)
  ) u_ahb (
    .clk            (hclk),
    .rst            (hclk_rst),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .core_rst_async (core_rst),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack_async  (cfg_ack),
    .sts_req_async  (sts_req),
    .sts_hold       (sts_hold),
    .sts_ack        (sts_ack)
  );

  // scan chains are stitched later
  assign scan_out = 16'h0;

endmodule

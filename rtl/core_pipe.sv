// Core pipeline from the deskew output to the timing port and the report stream
module core_pipe #(
  parameter int NUM_PATHS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // deskew
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [15:0] smp_index,
  input  logic        aligned,
  input  logic        align_loss,

  // timing port
  input  logic        tmg_sf_valid,
  input  logic [5:0]  tmg_sf_awv,
  input  logic [15:0] tmg_sf_start,
  output logic        tmg_corr_valid,
  output logic [5:0]  tmg_corr_awv,
  output logic [1:0]  tmg_corr_path,
  output logic [15:0] tmg_corr_delay,
  output logic [15:0] tmg_corr_phase,

  // report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  // configuration and counters
  input  logic [19:0] cfg,
  output logic [15:0] subfields,
  output logic [15:0] strobe_drops,
  output logic [15:0] report_drops,
  output logic [15:0] report_truncs,
  output logic [15:0] align_losses
);

  // subfield control
  logic [1:0]  pair_turn;
  logic        pair_derot;
  logic [9:0]  pair_tag;
  logic [5:0]  sf_awv;
  logic [15:0] sf_start;
  logic        sf_parity;
  logic        sf_buf;
  logic        sf_derot;
  logic        sf_cir;
  logic [3:0]  sf_signs;
  logic [2:0]  sf_shift;
  logic [2:0]  sf_ka;
  logic [2:0]  sf_kb;
  logic [3:0]  sf_gate;
  logic        sf_clear;
  logic        sf_begin;
  logic        sf_kill;
  logic        sf_kill_begun;
  logic        sf_last_pair;
  logic        sf_first;
  logic        sf_abort;
  logic        sf_complete;

  core_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .aligned       (aligned),
    .align_loss    (align_loss),
    .tmg_sf_valid  (tmg_sf_valid),
    .tmg_sf_awv    (tmg_sf_awv),
    .tmg_sf_start  (tmg_sf_start),
    .cfg           (cfg),
    .pair_turn     (pair_turn),
    .pair_derot    (pair_derot),
    .pair_tag      (pair_tag),
    .sf_awv        (sf_awv),
    .sf_start      (sf_start),
    .sf_parity     (sf_parity),
    .sf_buf        (sf_buf),
    .sf_derot      (sf_derot),
    .sf_cir        (sf_cir),
    .sf_signs      (sf_signs),
    .sf_shift      (sf_shift),
    .sf_ka         (sf_ka),
    .sf_kb         (sf_kb),
    .sf_gate       (sf_gate),
    .sf_clear      (sf_clear),
    .sf_begin      (sf_begin),
    .sf_kill       (sf_kill),
    .sf_kill_begun (sf_kill_begun),
    .sf_last_pair  (sf_last_pair),
    .strobe_drops  (strobe_drops),
    .align_losses  (align_losses)
  );

  // correlator
  logic        early_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  early_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        corr_valid;
  logic [63:0] corr_ga;
  logic [63:0] corr_gb;
  logic [9:0]  corr_tag;

  golay_corr #(
    .TAG_WIDTH (10)
  ) u_golay (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .in_valid    (smp_valid),
    .in_data     (smp_data),
    .in_turn     (pair_turn),
    .in_derot    (pair_derot),
    .in_tag      (pair_tag),
    .early_valid (early_valid),
    .early_tag   (early_tag),
    .out_valid   (corr_valid),
    .out_ga      (corr_ga),
    .out_gb      (corr_gb),
    .out_tag     (corr_tag)
  );

  // combiner and ping-pong buffers
  logic        cir_valid;
  logic [5:0]  cir_index;
  logic [63:0] cir_word;
  logic        buf_reuse;
  logic        buf_reuse_idx;
  logic        cir_rd_en;
  logic        cir_rd_buf;
  logic [5:0]  cir_rd_addr;
  logic [63:0] cir_rd_data;

  combiner u_comb (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .early_valid   (early_valid),
    .early_tag     (early_tag[8:0]),
    .corr_valid    (corr_valid),
    .corr_ga       (corr_ga),
    .corr_gb       (corr_gb),
    .corr_tag      (corr_tag),
    .sf_parity     (sf_parity),
    .sf_signs      (sf_signs),
    .sf_derot      (sf_derot),
    .sf_buf        (sf_buf),
    .cir_valid     (cir_valid),
    .cir_index     (cir_index),
    .cir_word      (cir_word),
    .buf_reuse     (buf_reuse),
    .buf_reuse_idx (buf_reuse_idx),
    .cir_rd_en     (cir_rd_en),
    .cir_rd_buf    (cir_rd_buf),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data)
  );

  // history
  logic        tap_valid;
  logic [5:0]  tap_index;
  logic [63:0] tap_word;

  history u_hist (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .sf_begin      (sf_begin),
    .sf_awv        (sf_awv),
    .sf_shift      (sf_shift),
    .sf_clear      (sf_clear),
    .sf_kill       (sf_kill),
    .sf_kill_begun (sf_kill_begun),
    .cir_valid     (cir_valid),
    .cir_index     (cir_index),
    .cir_word      (cir_word),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_word      (tap_word),
    .sf_abort      (sf_abort),
    .sf_first      (sf_first)
  );

  // peak search
  logic                       list_valid;
  logic [2:0]                 list_count;
  logic [NUM_PATHS-1:0][6:0]  ent_tap;
  logic [NUM_PATHS-1:0][29:0] ent_pm;
  logic [NUM_PATHS-1:0][29:0] ent_p0;
  logic [NUM_PATHS-1:0][29:0] ent_pp;
  logic [NUM_PATHS-1:0][15:0] ent_i;
  logic [NUM_PATHS-1:0][15:0] ent_q;

  peak #(
    .NUM_PATHS (NUM_PATHS)
  ) u_peak (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .tap_valid  (tap_valid),
    .tap_index  (tap_index),
    .tap_word   (tap_word),
    .sf_abort   (sf_abort),
    .list_valid (list_valid),
    .list_count (list_count),
    .ent_tap    (ent_tap),
    .ent_pm     (ent_pm),
    .ent_p0     (ent_p0),
    .ent_pp     (ent_pp),
    .ent_i      (ent_i),
    .ent_q      (ent_q)
  );

  // tracker
  logic [NUM_PATHS-1:0]       slot_valid;
  logic [NUM_PATHS-1:0]       slot_new;
  logic [NUM_PATHS-1:0][15:0] slot_delay;
  logic [NUM_PATHS-1:0][15:0] slot_phase;
  logic [NUM_PATHS-1:0][6:0]  slot_tap;
  logic [NUM_PATHS-1:0][15:0] slot_pow;
  logic [2:0]                 slot_count;

  tracker #(
    .NUM_PATHS (NUM_PATHS)
  ) u_track (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .scan_en        (scan_en),
    .sf_begin       (sf_begin),
    .sf_awv         (sf_awv),
    .sf_first       (sf_first),
    .sf_start       (sf_start),
    .sf_cir         (sf_cir),
    .sf_buf         (sf_buf),
    .sf_ka          (sf_ka),
    .sf_kb          (sf_kb),
    .sf_gate        (sf_gate),
    .list_valid     (list_valid),
    .list_count     (list_count),
    .ent_tap        (ent_tap),
    .ent_pm         (ent_pm),
    .ent_p0         (ent_p0),
    .ent_pp         (ent_pp),
    .ent_i          (ent_i),
    .ent_q          (ent_q),
    .tmg_corr_valid (tmg_corr_valid),
    .tmg_corr_awv   (tmg_corr_awv),
    .tmg_corr_path  (tmg_corr_path),
    .tmg_corr_delay (tmg_corr_delay),
    .tmg_corr_phase (tmg_corr_phase),
    .sf_complete    (sf_complete),
    .slot_valid     (slot_valid),
    .slot_new       (slot_new),
    .slot_delay     (slot_delay),
    .slot_phase     (slot_phase),
    .slot_tap       (slot_tap),
    .slot_pow       (slot_pow),
    .slot_count     (slot_count)
  );

  // report
  report #(
    .NUM_PATHS (NUM_PATHS)
  ) u_report (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .sf_begin      (sf_begin),
    .sf_awv        (sf_awv),
    .sf_first      (sf_first),
    .sf_start      (sf_start),
    .sf_cir        (sf_cir),
    .sf_buf        (sf_buf),
    .sf_ka         (sf_ka),
    .sf_kb         (sf_kb),
    .sf_gate       (sf_gate),
    .sf_complete   (sf_complete),
    .slot_valid    (slot_valid),
    .slot_new      (slot_new),
    .slot_delay    (slot_delay),
    .slot_phase    (slot_phase),
    .slot_tap      (slot_tap),
    .slot_pow      (slot_pow),
    .slot_count    (slot_count),
    .buf_reuse     (buf_reuse),
    .buf_reuse_idx (buf_reuse_idx),
    .cir_rd_en     (cir_rd_en),
    .cir_rd_buf    (cir_rd_buf),
    .cir_rd_addr   (cir_rd_addr),
    .cir_rd_data   (cir_rd_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .subfields     (subfields),
    .report_drops  (report_drops),
    .report_truncs (report_truncs)
  );

  // Latency check: the last correction of a subfield must leave within 40 cycles of the pair
  // that holds its sample s + 767. sf_last_pair is one cycle after that pair.
  logic       check_clk;
  logic       waiting_q;
  logic [5:0] age_q;
  logic [5:0] age;

  clock_gate u_check_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  assign age = sf_last_pair ? 6'd1 : age_q;

  always_ff @(posedge check_clk) begin
    if (rst)
      waiting_q <= 1'b0;
    else
      waiting_q <= (waiting_q | sf_last_pair) & ~sf_complete;
    age_q <= (age == 6'd63) ? age : age + 6'd1;
  end

  always @(posedge clk) begin
    if (!rst && (waiting_q || sf_last_pair))
      assert (age <= 6'd40)
      else $error("subfield latency over 40 cycles (%0d)", age);
  end

endmodule

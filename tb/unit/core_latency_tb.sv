// Subfield latency of core_pipe, from the pair that holds sample s + 767 to the last correction
// NUM_PATHS = 3: verilator --binary --timing -Wno-fatal --top-module core_latency_tb -GNUM_PATHS=3 -Mdir build/latency3 tb/unit/core_latency_tb.sv rtl/core_pipe.sv rtl/core_ctrl.sv rtl/golay_corr.sv rtl/combiner.sv rtl/history.sv rtl/peak.sv rtl/tracker.sv rtl/cordic_phase.sv rtl/interp_divider.sv rtl/report.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/rf_64x64.sv macros/fakeram_256x64.v macros/fakeregfile_64x64.v tb/models/ICGx2_ASAP7_75t_L.v && build/latency3/Vcore_latency_tb
// NUM_PATHS = 2 and 4: the same with -GNUM_PATHS=2 or 4 and its own -Mdir
// Plusargs: +saturate (a pair in every cycle), +limit=N (a tighter bound, to see the check fail).
`timescale 1ns/1ps
module core_latency_tb #(
  parameter int NUM_PATHS = 3
);

  localparam int SAMPLES = 16384;
  localparam int SUBFIELDS = 12;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic [15:0] smp_index = '0;
  logic        aligned = 1'b0;
  logic        tmg_sf_valid = 1'b0;
  logic [5:0]  tmg_sf_awv = '0;
  logic [15:0] tmg_sf_start = '0;
  logic        tmg_corr_valid;
  logic [5:0]  tmg_corr_awv;
  logic [1:0]  tmg_corr_path;
  logic [15:0] tmg_corr_delay;
  logic [15:0] tmg_corr_phase;
  logic        rpt_valid;
  logic        rpt_last;
  logic [63:0] rpt_data;
  logic [15:0] subfields;
  logic [15:0] strobe_drops;
  logic [15:0] report_drops;
  logic [15:0] report_truncs;
  logic [15:0] align_losses;

  core_pipe #(
    .NUM_PATHS (NUM_PATHS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .run            (1'b1),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_index      (smp_index),
    .aligned        (aligned),
    .align_loss     (1'b0),
    .tmg_sf_valid   (tmg_sf_valid),
    .tmg_sf_awv     (tmg_sf_awv),
    .tmg_sf_start   (tmg_sf_start),
    .tmg_corr_valid (tmg_corr_valid),
    .tmg_corr_awv   (tmg_corr_awv),
    .tmg_corr_path  (tmg_corr_path),
    .tmg_corr_delay (tmg_corr_delay),
    .tmg_corr_phase (tmg_corr_phase),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .rpt_last       (rpt_last),
    .rpt_data       (rpt_data),
    .cfg            (20'h2_6181),
    .subfields      (subfields),
    .strobe_drops   (strobe_drops),
    .report_drops   (report_drops),
    .report_truncs  (report_truncs),
    .align_losses   (align_losses)
  );

  always #0.47 clk = ~clk;

  // even and odd starts, back to back and with gaps; the same AWV repeats so that tracks exist
  int sf_start_idx [SUBFIELDS] = '{1000, 1768, 2537, 3305, 4200, 5001, 5769, 6800, 7568, 8337, 9500, 10268};
  int sf_awv_tab [SUBFIELDS]   = '{3,    3,    3,    3,    9,    9,    9,    3,    3,    9,    9,    3};

  int x_i [SAMPLES];
  int x_q [SAMPLES];

  // A sparse channel of three or four paths under noise, so that every slot is in use.
  task automatic make_samples();
    int path_delay [4] = '{10, 37, 60, 95};
    int path_gain [4] = '{5, 4, 3, 2};
    int ga [128];
    int gb [128];
    int a [128];
    int b [128];
    int len;
    int delays [7] = '{1, 8, 2, 4, 16, 32, 64};
    int weights [7] = '{-1, -1, -1, -1, 1, -1, -1};
    a[0] = 1;
    b[0] = 1;
    len = 1;
    for (int k = 0; k < 7; k++) begin
      int na [128];
      int nb [128];
      for (int n = 0; n < len + delays[k]; n++) begin
        int wa;
        int bd;
        wa = n < len ? weights[k] * a[n] : 0;
        bd = (n >= delays[k] && n - delays[k] < len) ? b[n - delays[k]] : 0;
        na[n] = wa + bd;
        nb[n] = wa - bd;
      end
      len = len + delays[k];
      a = na;
      b = nb;
    end
    ga = a;
    gb = b;
    for (int n = 0; n < SAMPLES; n++) begin
      x_i[n] = $urandom_range(0, 40) - 20;
      x_q[n] = $urandom_range(0, 40) - 20;
    end
    for (int j = 0; j < SUBFIELDS; j++) begin
      for (int n = 0; n < 768; n++) begin
        int chip;
        int block;
        block = n / 128;
        chip = (block % 2 == 0) ? ga[n % 128] : gb[n % 128];
        for (int p = 0; p < NUM_PATHS; p++) begin
          int t;
          t = sf_start_idx[j] + n + path_delay[p];
          // pi/2-BPSK: chip times j^n
          case (n % 4)
            0: x_i[t] += path_gain[p] * chip;
            1: x_q[t] += path_gain[p] * chip;
            2: x_i[t] -= path_gain[p] * chip;
            default: x_q[t] -= path_gain[p] * chip;
          endcase
        end
      end
    end
    for (int n = 0; n < SAMPLES; n++) begin
      if (x_i[n] > 127) x_i[n] = 127;
      if (x_i[n] < -127) x_i[n] = -127;
      if (x_q[n] > 127) x_q[n] = 127;
      if (x_q[n] < -127) x_q[n] = -127;
    end
  endtask

  // the cycle of the pair that holds s + 767, per subfield
  int cycle = 0;
  int last_pair_cycle [SUBFIELDS];
  int last_correction [SUBFIELDS];
  int corrections [SUBFIELDS];
  int current = -1;
  int reports = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && smp_valid) begin
      for (int j = 0; j < SUBFIELDS; j++) begin
        if (smp_index == 16'(sf_start_idx[j] + 767) || smp_index + 16'd1 == 16'(sf_start_idx[j] + 767)) begin
          last_pair_cycle[j] = cycle;
          current = j;
        end
      end
    end
    if (!rst && rpt_valid && rpt_last)
      reports++;
    if (!rst && tmg_corr_valid && current >= 0) begin
      last_correction[current] = cycle;
      corrections[current]++;
    end
  end

  int next_index = 0;

  task automatic release_pair(bit saturate);
    smp_valid = 1'b1;
    smp_index = 16'(next_index);
    smp_data = {8'(x_q[next_index + 1]), 8'(x_i[next_index + 1]), 8'(x_q[next_index]), 8'(x_i[next_index])};
    next_index += 2;
    @(negedge clk);
    smp_valid = 1'b0;
    if (!saturate && (next_index % 8 == 0))
      repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  initial begin
    bit saturate;
    int worst = 0;
    int failures = 0;
    int limit = 40;
    saturate = $test$plusargs("saturate");
    void'($value$plusargs("limit=%d", limit));
    make_samples();
    for (int j = 0; j < SUBFIELDS; j++) begin
      last_pair_cycle[j] = -1;
      last_correction[j] = -1;
      corrections[j] = 0;
    end
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    aligned = 1'b1;
    for (int j = 0; j < SUBFIELDS; j++) begin
      while (next_index < sf_start_idx[j] - 160)
        release_pair(saturate);
      tmg_sf_valid = 1'b1;
      tmg_sf_start = 16'(sf_start_idx[j]);
      tmg_sf_awv = 6'(sf_awv_tab[j]);
      @(negedge clk);
      tmg_sf_valid = 1'b0;
    end
    while (next_index < SAMPLES - 400)
      release_pair(saturate);
    repeat (100) @(negedge clk);

    for (int j = 0; j < SUBFIELDS; j++) begin
      int latency;
      latency = last_correction[j] - last_pair_cycle[j];
      $display("subfield start %0d: %0d corrections, last %0d cycles after the pair with sample s + 767",
               sf_start_idx[j], corrections[j], latency);
      if (last_correction[j] < 0 || last_pair_cycle[j] < 0 || corrections[j] == 0)
        failures++;
      else if (latency > worst)
        worst = latency;
    end
    $display("%0d subfields completed, %0d reports", subfields, reports);
    $display("latency NUM_PATHS=%0d cycles=%0d", NUM_PATHS, worst);
    if (worst > limit || failures > 0 || strobe_drops != 16'd0 || subfields != 16'(SUBFIELDS) || reports != SUBFIELDS)
      $display("FAIL");
    else
      $display("PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule

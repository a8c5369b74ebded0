// core_pipe from the deskew side: final CIR words, buffer contents and history words
// build: verilator --binary --timing -Wno-fatal --top-module front_tb tb/unit/front_tb.sv rtl/core_pipe.sv rtl/core_ctrl.sv rtl/golay_corr.sv rtl/combiner.sv rtl/history.sv rtl/peak.sv rtl/tracker.sv rtl/cordic_phase.sv rtl/interp_divider.sv rtl/report.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/rf_64x64.sv macros/fakeram_256x64.v macros/fakeregfile_64x64.v tb/models/ICGx2_ASAP7_75t_L.v
// Plusargs: +saturate (a pair in every cycle), +bad (one wrong expected word), +dump (samples and
// history words for front_crosscheck.py).
`timescale 1ns/1ps
module front_tb;

  localparam int SAMPLES = 16384;
  localparam int SUBFIELDS = 12;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic [15:0] smp_index = '0;
  logic        aligned = 1'b0;
  logic        align_loss = 1'b0;
  logic        tmg_sf_valid = 1'b0;
  logic [5:0]  tmg_sf_awv = '0;
  logic [15:0] tmg_sf_start = '0;
  logic [19:0] cfg = 20'h0_6181;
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
    .NUM_PATHS (3)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .run            (1'b1),
    .scan_en        (1'b0),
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
    .rpt_ready      (1'b1),
    .rpt_last       (rpt_last),
    .rpt_data       (rpt_data),
    .cfg            (cfg),
    .subfields      (subfields),
    .strobe_drops   (strobe_drops),
    .report_drops   (report_drops),
    .report_truncs  (report_truncs),
    .align_losses   (align_losses)
  );

  always #0.47 clk = ~clk;

  // schedule: start, AWV, DEROT, SIGNS, FOLD.SHIFT, CLEAR, abort offset (-1 none), strobe lead
  int sf_start_idx [SUBFIELDS] = '{1000, 1768, 2537, 3305, 4200, 5001, 5800, 7001, 8200, 9400, 10600, 11800};
  int sf_awv_tab [SUBFIELDS]   = '{5,    5,    12,   5,    12,   5,    12,   12,   5,    5,    12,   12};
  int sf_derot [SUBFIELDS]     = '{1,    1,    0,    1,    1,    1,    1,    0,    1,    1,    1,    1};
  int sf_signs [SUBFIELDS]     = '{0,    10,   5,    0,    3,    0,    0,    15,   0,    6,    9,    0};
  int sf_shift [SUBFIELDS]     = '{3,    3,    2,    0,    7,    3,    3,    1,    3,    4,    5,    3};
  int sf_clear [SUBFIELDS]     = '{0,    0,    0,    0,    0,    1,    0,    0,    0,    0,    0,    0};
  int sf_abort [SUBFIELDS]     = '{-1,   -1,   -1,   -1,   -1,   -1,   700,  -1,   300,  -1,   600,  -1};

  // samples and reference state
  int x_i [SAMPLES];
  int x_q [SAMPLES];
  int ga [128];
  int gb [128];
  int hist_i [64][128];
  int hist_q [64][128];
  bit hist_valid [64];
  int errors = 0;
  int bad_expect = 0;
  bit dump = 0;

  // expected words, in arrival order
  logic [63:0] cir_expect [$];
  bit          cir_partial [$];
  logic [63:0] tap_expect [$];
  bit          tap_partial [$];
  int          buf_expect [$];
  logic [63:0] buf_words [$];
  int          cir_seen = 0;
  int          tap_seen = 0;

  task automatic build_golay();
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
  endtask

  function automatic int floor_div4(int v);
    return (v >= 0) ? v / 4 : -((-v + 3) / 4);
  endfunction

  function automatic int floor_shift(int v, int k);
    int p = 1 << k;
    return (v >= 0) ? v / p : -((-v + p - 1) / p);
  endfunction

  function automatic logic [31:0] pack_tap(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  // CIR of subfield j, direct correlation, and its history fold
  task automatic expect_subfield(int j, bit partial, bit with_taps);
    int s = sf_start_idx[j];
    int cir_i [128];
    int cir_q [128];
    int y_i [768];
    int y_q [768];
    int a = sf_awv_tab[j];
    bit first;
    for (int n = 0; n < 768; n++) begin
      int xi = x_i[s + n];
      int xq = x_q[s + n];
      case (sf_derot[j] ? n % 4 : 0)
        0: begin y_i[n] = xi;  y_q[n] = xq;  end
        1: begin y_i[n] = xq;  y_q[n] = -xi; end
        2: begin y_i[n] = -xi; y_q[n] = -xq; end
        default: begin y_i[n] = -xq; y_q[n] = xi; end
      endcase
    end
    for (int d = 0; d < 128; d++) begin
      int si = 0;
      int sq = 0;
      for (int b = 1; b <= 4; b++) begin
        int ci = 0;
        int cq = 0;
        for (int m = 0; m < 128; m++) begin
          int g = (b % 2 == 1) ? gb[m] : ga[m];
          ci += g * y_i[128 * b + m + d];
          cq += g * y_q[128 * b + m + d];
        end
        ci = floor_div4(ci + 2);
        cq = floor_div4(cq + 2);
        if ((sf_signs[j] >> (b - 1)) & 1) begin
          ci = -ci;
          cq = -cq;
        end
        si += ci;
        sq += cq;
      end
      if (sf_derot[j]) begin
        case (d % 4)
          0: begin cir_i[d] = si;  cir_q[d] = sq;  end
          1: begin cir_i[d] = -sq; cir_q[d] = si;  end
          2: begin cir_i[d] = -si; cir_q[d] = -sq; end
          default: begin cir_i[d] = sq; cir_q[d] = -si; end
        endcase
      end else begin
        cir_i[d] = si;
        cir_q[d] = sq;
      end
    end
    for (int w = 0; w < 64; w++) begin
      cir_expect.push_back({pack_tap(cir_i[2*w+1], cir_q[2*w+1]), pack_tap(cir_i[2*w], cir_q[2*w])});
      cir_partial.push_back(partial);
      if (!partial)
        buf_words.push_back({pack_tap(cir_i[2*w+1], cir_q[2*w+1]), pack_tap(cir_i[2*w], cir_q[2*w])});
    end
    if (!with_taps)
      return;
    first = !hist_valid[a];
    for (int d = 0; d < 128; d++) begin
      if (first) begin
        hist_i[a][d] = cir_i[d];
        hist_q[a][d] = cir_q[d];
      end else begin
        hist_i[a][d] = hist_i[a][d] + floor_shift(cir_i[d] - hist_i[a][d], sf_shift[j]);
        hist_q[a][d] = hist_q[a][d] + floor_shift(cir_q[d] - hist_q[a][d], sf_shift[j]);
      end
    end
    for (int w = 0; w < 64; w++) begin
      tap_expect.push_back({pack_tap(hist_i[a][2*w+1], hist_q[a][2*w+1]),
                            pack_tap(hist_i[a][2*w], hist_q[a][2*w])});
      tap_partial.push_back(partial);
    end
    hist_valid[a] = !partial;
  endtask

  // monitors
  bit cir_skip = 0;
  bit tap_skip = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_comb.cir_valid) begin
      logic [63:0] want;
      if (dut.u_comb.cir_index == 6'd0) begin
        while (cir_expect.size() > 0 && cir_partial[0] && cir_skip) begin
          void'(cir_expect.pop_front());
          void'(cir_partial.pop_front());
        end
      end
      cir_skip = 1;
      if (cir_expect.size() == 0) begin
        errors++;
        $display("unexpected CIR word %0d", dut.u_comb.cir_index);
      end else begin
        want = cir_expect.pop_front();
        void'(cir_partial.pop_front());
        if (cir_seen == 100)
          want = want ^ 64'(bad_expect);
        if (dut.u_comb.cir_word != want) begin
          errors++;
          if (errors < 10)
            $display("CIR word %0d: %h, expected %h", dut.u_comb.cir_index, dut.u_comb.cir_word, want);
        end
        cir_seen++;
        if (dut.u_comb.cir_index == 6'd63)
          cir_skip = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.u_hist.sf_abort) begin
      while (tap_expect.size() > 0 && tap_partial[0]) begin
        void'(tap_expect.pop_front());
        void'(tap_partial.pop_front());
      end
    end
    if (!rst && dut.u_hist.tap_valid) begin
      logic [63:0] want;
      if (tap_expect.size() == 0) begin
        errors++;
        $display("unexpected history word %0d", dut.u_hist.tap_index);
      end else begin
        want = tap_expect.pop_front();
        void'(tap_partial.pop_front());
        if (dut.u_hist.tap_word != want) begin
          errors++;
          if (errors < 10)
            $display("history word %0d: %h, expected %h", dut.u_hist.tap_index, dut.u_hist.tap_word, want);
        end
        if (dump)
          $display("TAP %0d %h", dut.u_hist.tap_index, dut.u_hist.tap_word);
        tap_seen++;
      end
    end
  end

  // Final CIR in the ping-pong buffer, checked a few cycles after its last word
  int buf_checks = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_comb.cir_valid && dut.u_comb.cir_index == 6'd63 && buf_expect.size() > 0) begin
      int b;
      logic [63:0] words [64];
      b = buf_expect.pop_front();
      for (int w = 0; w < 64; w++)
        words[w] = buf_words.pop_front();
      repeat (3) @(posedge clk);
      for (int w = 0; w < 64; w++) begin
        logic [63:0] stored;
        stored = (b == 0) ? dut.u_comb.u_buf0.u_macro.mem[w] : dut.u_comb.u_buf1.u_macro.mem[w];
        if (stored != words[w]) begin
          errors++;
          if (errors < 10)
            $display("buffer %0d word %0d: %h, expected %h", b, w, stored, words[w]);
        end
      end
      buf_checks++;
    end
  end

  // stimulus
  int next_index = 0;
  int expected_drops = 0;
  int expected_losses = 0;
  int activations = 0;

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

  task automatic strobe(int start, int awv);
    tmg_sf_valid = 1'b1;
    tmg_sf_start = 16'(start);
    tmg_sf_awv = 6'(awv);
    @(negedge clk);
    tmg_sf_valid = 1'b0;
  endtask

  task automatic lose_alignment();
    align_loss = 1'b1;
    aligned = 1'b0;
    @(negedge clk);
    align_loss = 1'b0;
    repeat (12) @(negedge clk);
    aligned = 1'b1;
    expected_losses++;
  endtask

  initial begin
    bit saturate;
    int clear_toggle = 0;
    saturate = $test$plusargs("saturate");
    dump = $test$plusargs("dump");
    if ($test$plusargs("bad"))
      bad_expect = 1;
    build_golay();
    for (int n = 0; n < SAMPLES; n++) begin
      x_i[n] = $urandom_range(0, 254) - 127;
      x_q[n] = $urandom_range(0, 254) - 127;
      if (dump)
        $display("SMP %0d %0d %0d", n, x_i[n], x_q[n]);
    end
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    aligned = 1'b1;

    for (int j = 0; j < SUBFIELDS; j++) begin
      int s;
      bit aborted;
      s = sf_start_idx[j];
      aborted = sf_abort[j] >= 0;
      if (dump)
        $display("SF %0d %0d %0d %0d %0d %0d %0d", s, sf_awv_tab[j], sf_derot[j], sf_signs[j],
                 sf_shift[j], sf_clear[j], sf_abort[j]);

      // strobe 160 samples ahead, with a late and a doubled strobe on two subfields
      while (next_index < s - 160)
        release_pair(saturate);
      if (j == 2) begin
        strobe(next_index - 100, 7);
        expected_drops++;
      end
      clear_toggle ^= sf_clear[j];
      cfg = {4'd2, 3'd4, 3'd2, 3'(sf_shift[j]), 4'(sf_signs[j]), 1'(clear_toggle), 1'b0, 1'(sf_derot[j])};
      strobe(s, sf_awv_tab[j]);
      if (j == 4) begin
        strobe(s + 800, 9);
        expected_drops++;
      end
      activations++;
      if (sf_clear[j])
        for (int a = 0; a < 64; a++)
          hist_valid[a] = 1'b0;
      if (!aborted) begin
        buf_expect.push_back(activations % 2);
        expect_subfield(j, 1'b0, 1'b1);
      end else if (sf_abort[j] > 640) begin
        expect_subfield(j, 1'b1, 1'b1);
      end else begin
        hist_valid[sf_awv_tab[j]] = 1'b0;
      end

      if (aborted) begin
        while (next_index < s + sf_abort[j])
          release_pair(saturate);
        // a strobe waiting for the next subfield is discarded with the abort
        if (j == 8) begin
          strobe(s + 1000, 3);
          expected_drops++;
        end
        lose_alignment();
      end
    end
    while (next_index < SAMPLES - 400)
      release_pair(saturate);
    repeat (200) @(negedge clk);

    if (cir_expect.size() != 0 || tap_expect.size() != 0) begin
      errors++;
      $display("missing words: %0d CIR, %0d history", cir_expect.size(), tap_expect.size());
    end
    if (strobe_drops != 16'(expected_drops) || align_losses != 16'(expected_losses)) begin
      errors++;
      $display("counters: %0d drops (expected %0d), %0d losses (expected %0d)", strobe_drops,
               expected_drops, align_losses, expected_losses);
    end
    $display("front: %0d CIR words, %0d history words, %0d buffers, %0d subfields completed, %0d errors",
             cir_seen, tap_seen, buf_checks, subfields, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule

// Run: tb/unit/back_run.sh tracker 3   (also 2 and 4; --bad must fail)
module tracker_tb #(
  parameter int NUM_PATHS = 3
);

  localparam int N = NUM_PATHS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sf_begin = 1'b0;
  logic [5:0] sf_awv = '0;
  logic sf_first = 1'b0;
  logic [2:0] sf_ka = '0;
  logic [2:0] sf_kb = '0;
  logic [3:0] sf_gate = '0;
  logic list_valid = 1'b0;
  logic [2:0] list_count = '0;
  logic [N-1:0][6:0] ent_tap = '0;
  logic [N-1:0][29:0] ent_pm = '0;
  logic [N-1:0][29:0] ent_p0 = '0;
  logic [N-1:0][29:0] ent_pp = '0;
  logic [N-1:0][15:0] ent_i = '0;
  logic [N-1:0][15:0] ent_q = '0;
  logic tmg_corr_valid;
  logic [5:0] tmg_corr_awv;
  logic [1:0] tmg_corr_path;
  logic [15:0] tmg_corr_delay;
  logic [15:0] tmg_corr_phase;
  logic sf_complete;
  logic [N-1:0] slot_valid;
  logic [N-1:0] slot_new;
  logic [N-1:0][15:0] slot_delay;
  logic [N-1:0][15:0] slot_phase;
  logic [N-1:0][6:0] slot_tap;
  logic [N-1:0][15:0] slot_pow;
  logic [2:0] slot_count;

  always #5 clk = ~clk;

  tracker #(.NUM_PATHS(N)) dut (
    .clk (clk), .rst (rst), .run (1'b1), .scan_en (1'b0),
    .sf_begin (sf_begin), .sf_awv (sf_awv), .sf_first (sf_first), .sf_start (16'd0), .sf_cir (1'b0),
    .sf_buf (1'b0), .sf_ka (sf_ka), .sf_kb (sf_kb), .sf_gate (sf_gate),
    .list_valid (list_valid), .list_count (list_count), .ent_tap (ent_tap), .ent_pm (ent_pm),
    .ent_p0 (ent_p0), .ent_pp (ent_pp), .ent_i (ent_i), .ent_q (ent_q),
    .tmg_corr_valid (tmg_corr_valid), .tmg_corr_awv (tmg_corr_awv), .tmg_corr_path (tmg_corr_path),
    .tmg_corr_delay (tmg_corr_delay), .tmg_corr_phase (tmg_corr_phase),
    .sf_complete (sf_complete), .slot_valid (slot_valid), .slot_new (slot_new),
    .slot_delay (slot_delay), .slot_phase (slot_phase), .slot_tap (slot_tap), .slot_pow (slot_pow),
    .slot_count (slot_count)
  );

  logic [63:0] vectors [0:200000];
  int cycle = 0;
  int errors = 0;
  int base;
  int list_cycle;
  int corr_index;
  int done = 0;
  int depth;

  // expected corrections, in slot order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tmg_corr_valid) begin
      int j;
      j = corr_index;
      while (j < N && !vectors[base + 2 + 5 * N + j][0])
        j++;
      if (j >= N || tmg_corr_path != 2'(j) || tmg_corr_awv != sf_awv ||
          tmg_corr_delay != vectors[base + 2 + 5 * N + j][47:32] ||
          tmg_corr_phase != vectors[base + 2 + 5 * N + j][63:48]) begin
        $display("update at %0d: correction slot %0d awv %0d delay %0d phase %0d, expected slot %0d",
                 base, tmg_corr_path, tmg_corr_awv, tmg_corr_delay, tmg_corr_phase, j);
        errors++;
      end
      corr_index = j + 1;
    end
    if (sf_complete) begin
      int valid;
      valid = 0;
      for (int j = corr_index; j < N; j++)
        if (vectors[base + 2 + 5 * N + j][0])
          valid++;
      if (valid != 0) begin
        $display("update at %0d: sf_complete with %0d corrections missing", base, valid);
        errors++;
      end
      depth = cycle - list_cycle;
      for (int j = 0; j < N; j++) begin
        logic [63:0] want;
        want = vectors[base + 2 + 5 * N + j];
        if (slot_valid[j] != want[0] || slot_new[j] != want[1] || slot_tap[j] != want[14:8] ||
            slot_pow[j] != want[31:16] || slot_delay[j] != want[47:32] || slot_phase[j] != want[63:48]) begin
          $display("update at %0d slot %0d: valid %0d new %0d tap %0d pow %0d delay %0d phase %0d, expected %h",
                   base, j, slot_valid[j], slot_new[j], slot_tap[j], slot_pow[j], slot_delay[j],
                   slot_phase[j], want);
          errors++;
        end
      end
      done <= done + 1;
    end
  end

  initial begin
    string file;
    int updates;
    int max_depth;
    int valid;
    if (!$value$plusargs("vectors=%s", file))
      $fatal(1, "no +vectors");
    $readmemh(file, vectors);
    updates = int'(vectors[0]);
    base = 1;
    max_depth = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int n = 0; n < updates; n++) begin
      logic [63:0] head;
      head = vectors[base];
      sf_begin = 1'b1;
      sf_awv = head[5:0];
      sf_first = head[6];
      sf_ka = head[10:8];
      sf_kb = head[14:12];
      sf_gate = head[19:16];
      @(negedge clk);
      sf_begin = 1'b0;
      repeat (8 + $urandom_range(60)) @(negedge clk);
      list_count = 3'(vectors[base + 1]);
      for (int e = 0; e < N; e++) begin
        ent_tap[e] = 7'(vectors[base + 2 + 5 * e]);
        ent_pm[e] = 30'(vectors[base + 3 + 5 * e]);
        ent_p0[e] = 30'(vectors[base + 4 + 5 * e]);
        ent_pp[e] = 30'(vectors[base + 5 + 5 * e]);
        ent_i[e] = vectors[base + 6 + 5 * e][15:0];
        ent_q[e] = vectors[base + 6 + 5 * e][31:16];
      end
      corr_index = 0;
      list_valid = 1'b1;
      list_cycle = cycle;
      @(negedge clk);
      list_valid = 1'b0;
      while (done != n + 1 && cycle < list_cycle + 100)
        @(negedge clk);
      if (done != n + 1) begin
        $display("update at %0d: no sf_complete", base);
        errors++;
      end
      if (depth > max_depth)
        max_depth = depth;
      valid = 0;
      for (int j = 0; j < N; j++)
        valid += int'(vectors[base + 2 + 5 * N + j][0]);
      if (depth != NUM_PATHS + 9 + (valid == 0 ? 0 : valid - 1)) begin
        $display("update at %0d: sf_complete %0d cycles after list_valid", base, depth);
        errors++;
      end
      repeat ($urandom_range(4)) @(negedge clk);
      base += 2 + 6 * N;
    end
    if (errors == 0)
      $display("TRACKER PASS: %0d updates, NUM_PATHS %0d, last correction at most %0d cycles after list_valid",
               updates, N, max_depth);
    else
      $display("TRACKER FAIL: %0d errors", errors);
    $finish;
  end

endmodule

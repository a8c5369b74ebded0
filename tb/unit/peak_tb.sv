// Run: tb/unit/back_run.sh peak 3   (also 2 and 4; --bad must fail)
module peak_tb #(
  parameter int NUM_PATHS = 3
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic tap_valid = 1'b0;
  logic [5:0] tap_index = '0;
  logic [63:0] tap_word = '0;
  logic sf_abort = 1'b0;
  logic list_valid;
  logic [2:0] list_count;
  logic [NUM_PATHS-1:0][6:0] ent_tap;
  logic [NUM_PATHS-1:0][29:0] ent_pm;
  logic [NUM_PATHS-1:0][29:0] ent_p0;
  logic [NUM_PATHS-1:0][29:0] ent_pp;
  logic [NUM_PATHS-1:0][15:0] ent_i;
  logic [NUM_PATHS-1:0][15:0] ent_q;

  always #5 clk = ~clk;

  peak #(.NUM_PATHS(NUM_PATHS)) dut (
    .clk (clk), .rst (rst), .run (1'b1), .scan_en (1'b0),
    .tap_valid (tap_valid), .tap_index (tap_index), .tap_word (tap_word), .sf_abort (sf_abort),
    .list_valid (list_valid), .list_count (list_count), .ent_tap (ent_tap), .ent_pm (ent_pm),
    .ent_p0 (ent_p0), .ent_pp (ent_pp), .ent_i (ent_i), .ent_q (ent_q)
  );

  logic [63:0] vectors [0:200000];
  int cycle = 0;
  int last_tap_cycle;
  int list_cycle;
  int list_pulses = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (list_valid) begin
      list_cycle <= cycle;
      list_pulses <= list_pulses + 1;
    end
  end

  task automatic send(input int base, input int words, input bit gaps);
    for (int w = 0; w < words; w++) begin
      while (gaps && $urandom_range(5) == 0)
        @(negedge clk);
      tap_valid = 1'b1;
      tap_index = 6'(w);
      tap_word = vectors[base + w];
      if (w == 63)
        last_tap_cycle = cycle;
      @(negedge clk);
      tap_valid = 1'b0;
    end
  endtask

  initial begin
    string file;
    int cases;
    int base;
    int pulses;
    if (!$value$plusargs("vectors=%s", file))
      $fatal(1, "no +vectors");
    $readmemh(file, vectors);
    cases = int'(vectors[0]);
    base = 1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int n = 0; n < cases; n++) begin
      int abort_at;
      abort_at = int'(vectors[base]);
      if (abort_at != 0) begin
        pulses = list_pulses;
        send(base + 1, abort_at, 1'b1);
        repeat ($urandom_range(3)) @(negedge clk);
        sf_abort = 1'b1;
        @(negedge clk);
        sf_abort = 1'b0;
        repeat (8) @(negedge clk);
        if (list_pulses != pulses) begin
          $display("case %0d: list_valid after sf_abort", n);
          errors++;
        end
      end
      pulses = list_pulses;
      send(base + 1, 64, n % 3 != 0);
      repeat (6) @(negedge clk);
      if (list_pulses != pulses + 1 || list_cycle != last_tap_cycle + 5) begin
        $display("case %0d: list_valid pulses %0d, at %0d cycles after word 63", n,
                 list_pulses - pulses, list_cycle - last_tap_cycle);
        errors++;
      end
      if (list_count != 3'(vectors[base + 65])) begin
        $display("case %0d: list_count %0d, expected %0d", n, list_count, vectors[base + 65]);
        errors++;
      end
      for (int e = 0; e < NUM_PATHS; e++) begin
        int at;
        at = base + 66 + 5 * e;
        if ({25'd0, ent_tap[e]} != vectors[at][31:0] || {2'd0, ent_pm[e]} != vectors[at + 1][31:0] ||
            {2'd0, ent_p0[e]} != vectors[at + 2][31:0] || {2'd0, ent_pp[e]} != vectors[at + 3][31:0] ||
            {ent_q[e], ent_i[e]} != vectors[at + 4][31:0]) begin
          $display("case %0d entry %0d: tap %0d pm %0d p0 %0d pp %0d iq %h, expected %0d %0d %0d %0d %h",
                   n, e, ent_tap[e], ent_pm[e], ent_p0[e], ent_pp[e], {ent_q[e], ent_i[e]},
                   vectors[at], vectors[at + 1], vectors[at + 2], vectors[at + 3], vectors[at + 4][31:0]);
          errors++;
        end
      end
      base += 66 + 5 * NUM_PATHS;
    end
    if (errors == 0)
      $display("PEAK PASS: %0d cases, NUM_PATHS %0d", cases, NUM_PATHS);
    else
      $display("PEAK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("PEAK FAIL: timeout");
    $finish;
  end

endmodule

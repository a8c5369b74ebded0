// Run: tb/unit/back_run.sh cordic 3   (--bad must fail)
module back_cordic_tb #(
  parameter int NUM_PATHS = 3
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [0:0][15:0] offset = '0;
  logic out_valid;
  logic [15:0] out_phase;
  logic [0:0][15:0] out_diff;

  always #5 clk = ~clk;

  cordic_phase #(.NUM_OFFSETS(1)) dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .in_valid (in_valid), .in_i (in_i), .in_q (in_q), .offset (offset),
    .out_valid (out_valid), .out_phase (out_phase), .out_diff (out_diff)
  );

  logic [63:0] vectors [0:20000];
  logic [15:0] offsets [0:4095];
  int cases;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int cycle = 0;
  int issue_cycle [0:4095];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if ({out_diff[0], out_phase} != {vectors[2 + 2 * checked][15:0] - offsets[checked / 10 * 10],
                                       vectors[2 + 2 * checked][15:0]} || cycle != issue_cycle[checked] + 7) begin
        $display("value %0d: phase %0d diff %0d after %0d cycles, expected %0d %0d", checked, out_phase,
                 out_diff[0], cycle - issue_cycle[checked], vectors[2 + 2 * checked][15:0],
                 vectors[2 + 2 * checked][15:0] - offsets[checked / 10 * 10]);
        errors++;
      end
      checked <= checked + 1;
    end
  end

  initial begin
    string file;
    if (!$value$plusargs("vectors=%s", file))
      $fatal(1, "no +vectors");
    $readmemh(file, vectors);
    cases = int'(vectors[0]);
    for (int n = 0; n < cases; n++)
      offsets[n] = vectors[1 + 2 * n][47:32];
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (sent < cases) begin
      @(negedge clk);
      in_valid = $urandom_range(3) != 0;
      // the offset is sampled at the last stage, so it changes only with the pipeline empty
      if (sent % 10 == 0 && in_valid) begin
        in_valid = 1'b0;
        repeat (8) @(negedge clk);
        offset[0] = offsets[sent];
        in_valid = 1'b1;
      end
      if (in_valid) begin
        in_i = vectors[1 + 2 * sent][15:0];
        in_q = vectors[1 + 2 * sent][31:16];
        issue_cycle[sent] = cycle;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (errors == 0 && checked == cases)
      $display("CORDIC PASS: %0d values", cases);
    else
      $display("CORDIC FAIL: %0d errors, %0d of %0d checked", errors, checked, cases);
    $finish;
  end

endmodule

// Run: tb/unit/back_run.sh divider 3   (--bad must fail)
module back_divider_tb #(
  parameter int NUM_PATHS = 3
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [6:0] in_tap = '0;
  logic [29:0] in_pm = '0;
  logic [29:0] in_p0 = '0;
  logic [29:0] in_pp = '0;
  logic out_valid;
  logic [14:0] out_delay;

  always #5 clk = ~clk;

  interp_divider dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .in_valid (in_valid), .in_tap (in_tap), .in_pm (in_pm), .in_p0 (in_p0), .in_pp (in_pp),
    .out_valid (out_valid), .out_delay (out_delay)
  );

  logic [63:0] vectors [0:20000];
  int cases;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int cycle = 0;
  int issue_cycle [0:4095];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if ({17'd0, out_delay} != vectors[1 + 5 * checked + 4][31:0] || cycle != issue_cycle[checked] + 5) begin
        $display("peak %0d: delay %0d after %0d cycles, expected %0d", checked, out_delay,
                 cycle - issue_cycle[checked], vectors[1 + 5 * checked + 4]);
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
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (sent < cases) begin
      @(negedge clk);
      in_valid = $urandom_range(3) != 0;
      if (in_valid) begin
        in_tap = 7'(vectors[1 + 5 * sent]);
        in_pm = 30'(vectors[2 + 5 * sent]);
        in_p0 = 30'(vectors[3 + 5 * sent]);
        in_pp = 30'(vectors[4 + 5 * sent]);
        issue_cycle[sent] = cycle;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (errors == 0 && checked == cases)
      $display("DIVIDER PASS: %0d peaks", cases);
    else
      $display("DIVIDER FAIL: %0d errors, %0d of %0d checked", errors, checked, cases);
    $finish;
  end

endmodule

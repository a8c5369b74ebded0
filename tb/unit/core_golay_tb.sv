// golay_corr against direct correlation of random samples
// build: verilator --binary --timing -Wno-fatal --top-module core_golay_tb tb/unit/core_golay_tb.sv rtl/golay_corr.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v
`timescale 1ns/1ps
module core_golay_tb;

  localparam int PAIRS = 3000;
  localparam int SAMPLES = 2 * PAIRS;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [1:0]  in_turn = '0;
  logic        in_derot = 1'b0;
  logic [9:0]  in_tag = '0;
  logic        out_valid;
  logic [63:0] out_ga;
  logic [63:0] out_gb;
  logic [9:0]  out_tag;

  golay_corr dut (
    .clk       (clk),
    .rst       (rst),
    .run       (1'b1),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_turn   (in_turn),
    .in_derot  (in_derot),
    .in_tag    (in_tag),
    .early_valid (),
    .early_tag (),
    .out_valid (out_valid),
    .out_ga    (out_ga),
    .out_gb    (out_gb),
    .out_tag   (out_tag)
  );

  always #0.47 clk = ~clk;

  // Golay pair by the recursion of the standard
  int ga [128];
  int gb [128];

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

  // derotated samples as the testbench sees them
  int y_i [SAMPLES];
  int y_q [SAMPLES];
  int errors = 0;
  int checked = 0;
  int sent = 0;
  int received = 0;
  logic [9:0] tags [PAIRS];
  int bad_expect = 0;

  function automatic int byte_value(logic [7:0] value);
    return int'($signed(value));
  endfunction

  task automatic check_sample(int t, logic [31:0] ga_word, logic [31:0] gb_word);
    int sa_i = 0;
    int sa_q = 0;
    int sb_i = 0;
    int sb_q = 0;
    if (t < 127)
      return;
    for (int m = 0; m < 128; m++) begin
      sa_i += ga[m] * y_i[t - 127 + m];
      sa_q += ga[m] * y_q[t - 127 + m];
      sb_i += gb[m] * y_i[t - 127 + m];
      sb_q += gb[m] * y_q[t - 127 + m];
    end
    sa_i += bad_expect;
    checked++;
    if (int'($signed(ga_word[15:0])) != sa_i || int'($signed(ga_word[31:16])) != sa_q ||
        int'($signed(gb_word[15:0])) != sb_i || int'($signed(gb_word[31:16])) != sb_q) begin
      errors++;
      if (errors < 10)
        $display("mismatch at sample %0d: Ga (%0d, %0d) expected (%0d, %0d), Gb (%0d, %0d) expected (%0d, %0d)",
                 t, $signed(ga_word[15:0]), $signed(ga_word[31:16]), sa_i, sa_q,
                 $signed(gb_word[15:0]), $signed(gb_word[31:16]), sb_i, sb_q);
    end
  endtask

  // output checker
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (out_tag != tags[received])
        errors++;
      check_sample(2 * received, out_ga[31:0], out_gb[31:0]);
      check_sample(2 * received + 1, out_ga[63:32], out_gb[63:32]);
      received++;
    end
  end

  initial begin
    int offset;
    if ($test$plusargs("bad"))
      bad_expect = 1;
    build_golay();
    offset = 1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sent < PAIRS) begin
      @(negedge clk);
      in_valid = ($urandom_range(0, 5) != 0);
      if (in_valid) begin
        // derotation off for the first third, on after that, and extreme samples now and then
        in_derot = sent >= PAIRS / 3;
        in_turn = 2'(2 * sent + offset);
        for (int p = 0; p < 2; p++) begin
          logic [7:0] si;
          logic [7:0] sq;
          int ri;
          int rq;
          int turn;
          si = ($urandom_range(0, 50) == 0) ? 8'h80 : 8'($urandom_range(0, 254) - 127);
          sq = ($urandom_range(0, 50) == 0) ? 8'h80 : 8'($urandom_range(0, 254) - 127);
          in_data[16*p +: 16] = {sq, si};
          turn = in_derot ? (2 * sent + offset + p) % 4 : 0;
          ri = byte_value(si);
          rq = byte_value(sq);
          case (turn)
            0: begin y_i[2*sent+p] = ri;  y_q[2*sent+p] = rq;  end
            1: begin y_i[2*sent+p] = rq;  y_q[2*sent+p] = -ri; end
            2: begin y_i[2*sent+p] = -ri; y_q[2*sent+p] = -rq; end
            default: begin y_i[2*sent+p] = -rq; y_q[2*sent+p] = ri; end
          endcase
        end
        in_tag = 10'($urandom);
        tags[sent] = in_tag;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (received != PAIRS)
      errors++;
    $display("golay: %0d pairs, %0d outputs checked, %0d errors", received, checked, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule

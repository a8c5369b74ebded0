// Parabolic delay interpolation, one peak per cycle, five cycles deep
//
// The offset q = floor(|c - a| * 128 / (2b - a - c)) comes from a restoring divider. The first
// step gives q7 and q6 from an equality test and one compare, because |c - a| never exceeds the
// divisor, and the next three steps are radix 4 against D, 2D and 3D. The last step also forms
// the delay for all four digit values at once and picks one.
module interp_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [6:0]  in_tap,
  input  logic [29:0] in_pm,
  input  logic [29:0] in_p0,
  input  logic [29:0] in_pp,

  output logic        out_valid,
  output logic [14:0] out_delay
);

  logic [4:1] stage_valid;
  logic       gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rst | in_valid | (|stage_valid) | out_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
      out_valid <= stage_valid[4];
    end
  end

  // one radix-4 step on remainder r < d, whose new remainder fits 32 bits again
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [33:0] radix4(input logic [31:0] r, input logic [31:0] d,
                                         input logic [33:0] d3);
    logic signed [34:0] r4;
    logic signed [34:0] t1;
    logic signed [34:0] t2;
    logic signed [34:0] t3;
    r4 = $signed({1'b0, r, 2'b00});
    t1 = r4 - $signed({3'b000, d});
    t2 = r4 - $signed({2'b00, d, 1'b0});
    t3 = r4 - $signed({1'b0, d3});
    if (!t3[34])
      radix4 = {2'd3, t3[31:0]};
    else if (!t2[34])
      radix4 = {2'd2, t2[31:0]};
    else if (!t1[34])
      radix4 = {2'd1, t1[31:0]};
    else
      radix4 = {2'd0, r4[31:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // numerator, divisor and sign
  logic [6:0]  d1_tap;
  logic [31:0] d1_den;
  logic [29:0] d1_num;
  logic        d1_neg;
  logic [31:0] den;
  logic [30:0] c_minus_a;
  logic [29:0] a_minus_c;

  assign den = {1'b0, in_p0, 1'b0} - {2'b00, in_pm} - {2'b00, in_pp};
  assign c_minus_a = {1'b0, in_pp} - {1'b0, in_pm};
  assign a_minus_c = in_pm - in_pp;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      d1_tap <= in_tap;
      d1_den <= den;
      d1_neg <= c_minus_a[30] | (c_minus_a == 31'd0);
      d1_num <= c_minus_a[30] ? a_minus_c : c_minus_a[29:0];
    end
  end

  // q7 and q6, and 3D for the radix-4 steps
  logic [6:0]  d2_tap;
  logic        d2_neg;
  logic [31:0] d2_den;
  logic [33:0] d2_den3;
  logic [31:0] d2_rem;
  logic [1:0]  d2_q;
  logic        equal;
  logic [32:0] twice_minus;

  assign equal = {2'b00, d1_num} == d1_den;
  assign twice_minus = {2'b00, d1_num, 1'b0} - {1'b0, d1_den};

  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      d2_tap <= d1_tap;
      d2_neg <= d1_neg;
      d2_den <= d1_den;
      d2_den3 <= {2'b00, d1_den} + {1'b0, d1_den, 1'b0};
      if (equal) begin
        d2_q <= 2'b10;
        d2_rem <= '0;
      end else if (!twice_minus[32]) begin
        d2_q <= 2'b01;
        d2_rem <= twice_minus[31:0];
      end else begin
        d2_q <= 2'b00;
        d2_rem <= {1'b0, d1_num, 1'b0};
      end
    end
  end

  // q5 to q2
  logic [6:0]  d3_tap;
  logic        d3_neg;
  logic [31:0] d3_den;
  logic [33:0] d3_den3;
  logic [31:0] d3_rem;
  logic [3:0]  d3_q;
  logic [33:0] step3;

  assign step3 = radix4(d2_rem, d2_den, d2_den3);

  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      d3_tap <= d2_tap;
      d3_neg <= d2_neg;
      d3_den <= d2_den;
      d3_den3 <= d2_den3;
      d3_rem <= step3[31:0];
      d3_q <= {d2_q, step3[33:32]};
    end
  end

  logic [6:0]  d4_tap;
  logic        d4_neg;
  logic [31:0] d4_den;
  logic [33:0] d4_den3;
  logic [31:0] d4_rem;
  logic [5:0]  d4_q;
  logic [33:0] step4;

  assign step4 = radix4(d3_rem, d3_den, d3_den3);

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      d4_tap <= d3_tap;
      d4_neg <= d3_neg;
      d4_den <= d3_den;
      d4_den3 <= d3_den3;
      d4_rem <= step4[31:0];
      d4_q <= {d3_q, step4[33:32]};
    end
  end

  // q1 and q0 with the delay, sat15(256 d +- q)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]      step5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][14:0] delay_for_digit;

  assign step5 = radix4(d4_rem, d4_den, d4_den3);

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [7:0]  q;
    logic [15:0] sum;

    assign q = {d4_q, 2'(digit)};
    assign sum = d4_neg ? {1'b0, d4_tap, 8'h00} - {8'h00, q} : {1'b0, d4_tap, 8'h00} + {8'h00, q};
    assign delay_for_digit[digit] = sum[15] ? 15'd0 : sum[14:0];
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[4])
      out_delay <= delay_for_digit[step5[33:32]];
  end

endmodule

// ICGx2_ASAP7_75t_L simulation model: latch open while CLK is low
module ICGx2_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  /* verilator lint_off LATCH */
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;
endmodule

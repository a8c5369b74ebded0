// Clock gate, one ASAP7 ICG cell
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule

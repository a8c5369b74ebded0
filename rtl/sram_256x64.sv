// fakeram_256x64 wrapper with its clock gate
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule

// fakeregfile_64x64 wrapper, both ports on clk behind their own gates
module rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  clock_gate u_wgate (
    .clk     (clk),
    .en      (wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_rgate (
    .clk     (clk),
    .en      (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule

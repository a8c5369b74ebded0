// fakeregfile_32x46 wrapper, write port on the lane clock, read port gated on core_clk
module rf_32x46 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  logic read_clk;

  // lane registers are not gated, so the write port takes the lane clock as it is
  clock_gate u_rgate (
    .clk     (rclk),
    .en      (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (wclk)
  );

endmodule

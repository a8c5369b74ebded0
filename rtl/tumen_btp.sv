// Tumen-BTP beam-tracking processor, top level
module tumen_btp #(
  parameter int NUM_PATHS = 3
) (
  // west: SerDes lanes
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [31:0] lane_data0,
  input  logic [31:0] lane_data1,
  input  logic [31:0] lane_data2,
  input  logic [31:0] lane_data3,
  input  logic        lane_lock0,
  input  logic        lane_lock1,
  input  logic        lane_lock2,
  input  logic        lane_lock3,

  // south: core clock, reset and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // east: timing port
  input  logic        tmg_sf_valid,
  input  logic [5:0]  tmg_sf_awv,
  input  logic [15:0] tmg_sf_start,
  output logic        tmg_corr_valid,
  output logic [5:0]  tmg_corr_awv,
  output logic [1:0]  tmg_corr_path,
  output logic [15:0] tmg_corr_delay,
  output logic [15:0] tmg_corr_phase,

  // north: report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,

  // north: AHB-Lite
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

endmodule

// Three short chains; chain 1 skips flop b2, whose SI takes b1 instead of the link from b3
module tumen_btp(lane_clk0, lane_clk1, lane_clk2, lane_clk3, lane_rst_n0, lane_rst_n1, lane_rst_n2,
  lane_rst_n3, lane_data0, lane_data1, lane_data2, lane_data3, lane_lock0, lane_lock1, lane_lock2,
  lane_lock3, core_clk, core_rst_n, scan_en, scan_in, scan_out, tmg_sf_valid, tmg_sf_awv,
  tmg_sf_start, tmg_corr_valid, tmg_corr_awv, tmg_corr_path, tmg_corr_delay, tmg_corr_phase,
  rpt_valid, rpt_ready, rpt_last, rpt_data, hclk, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans,
  ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hrdata, ahb_hresp);
  input lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  input lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3;
  input [31:0] lane_data0, lane_data1, lane_data2, lane_data3;
  input lane_lock0, lane_lock1, lane_lock2, lane_lock3;
  input core_clk, core_rst_n, scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input tmg_sf_valid;
  input [5:0] tmg_sf_awv;
  input [15:0] tmg_sf_start;
  output tmg_corr_valid;
  output [5:0] tmg_corr_awv;
  output [1:0] tmg_corr_path;
  output [15:0] tmg_corr_delay, tmg_corr_phase;
  output rpt_valid, rpt_last;
  input rpt_ready;
  output [63:0] rpt_data;
  input hclk, ahb_hresetn, ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout, ahb_hresp;
  output [31:0] ahb_hrdata;
  wire a0, a1, a2, a3, a4, b0, b1, b2, b3, b3n, c0, c1, c2, gclk, low;

  // chain 0, lane_clk0: five flops
  SDFHx1_ASAP7_75t_L \u_lane0.q[0]$_DFF_P_ (.CLK(lane_clk0), .D(lane_data0[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \u_lane0.q[1]$_DFF_P_ (.CLK(lane_clk0), .D(lane_data0[1]), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L \u_lane0.q[2]$_DFF_P_ (.CLK(lane_clk0), .D(lane_data0[2]), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_SL \u_lane0.q[3]$_DFF_P_ (.CLK(lane_clk0), .D(lane_data0[3]), .SE(scan_en), .SI(a2), .QN(a3));
  SDFHx1_ASAP7_75t_L \u_lane0.q[4]$_DFF_P_ (.CLK(lane_clk0), .D(lane_data0[4]), .SE(scan_en), .SI(a3), .QN(a4));
  BUFx2_ASAP7_75t_L scan_out0_buffer (.A(a4), .Y(scan_out[0]));

  // chain 1, core_clk: four flops behind a clock gate, an inverter in the chain
  ICGx2_ASAP7_75t_L core_gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L \u_core.r[0]$_DFF_P_ (.CLK(gclk), .D(tmg_sf_valid), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L \u_core.r[1]$_DFF_P_ (.CLK(gclk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_L \u_core.r[2]$_DFF_P_ (.CLK(gclk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_L \u_core.r[3]$_DFF_P_ (.CLK(gclk), .D(b2), .SE(scan_en), .SI(b1), .QN(b3));
  INVx1_ASAP7_75t_L chain1_inverter (.A(b3), .Y(b3n));
  BUFx2_ASAP7_75t_L scan_out1_buffer (.A(b3n), .Y(scan_out[1]));

  // chain 2, hclk: three flops, ungated
  SDFHx1_ASAP7_75t_L \u_ahb.s[0]$_DFF_P_ (.CLK(hclk), .D(ahb_hsel), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  SDFHx1_ASAP7_75t_L \u_ahb.s[1]$_DFF_P_ (.CLK(hclk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
  SDFHx1_ASAP7_75t_L \u_ahb.s[2]$_DFF_P_ (.CLK(hclk), .D(c1), .SE(scan_en), .SI(c1), .QN(c2));
  BUFx2_ASAP7_75t_L scan_out2_buffer (.A(c2), .Y(scan_out[2]));

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TAPCELL_ASAP7_75t_L tap ();
  assign scan_out[15:3] = 13'd0;
endmodule

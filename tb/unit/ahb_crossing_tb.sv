// run: verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module ahb_crossing_tb -Mdir build/infra/obj_ahb tb/unit/ahb_crossing_tb.sv rtl/ahb_regs.sv rtl/core_csr.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v >/dev/null && build/infra/obj_ahb/Vahb_crossing_tb +verilator+rand+reset+2
`timescale 1ns/1ps
module ahb_crossing_tb;

  localparam logic [19:0] CFG_RESET = 20'h2_8981;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always #1.0 hclk = ~hclk;

  initial begin
    #0.37;
    forever #0.4705 core_clk = ~core_clk;
  end

  // resets through their synchronizers, as at the top level
  logic ahb_hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk_rst;
  logic core_rst;
  logic run_q;

  reset_sync u_rst_hclk (
    .clk      (hclk),
    .rst_n_in (ahb_hresetn),
    .rst      (hclk_rst)
  );

  reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  always @(posedge core_clk)
    run_q <= ~core_rst;

  // AHB master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // status sources
  logic        aligned = 1'b0;
  logic [3:0]  lane_ready = 4'h0;
  logic [3:0]  lane_overflow = 4'h0;
  logic [15:0] counter[5] = '{default: 16'h0};

  logic        cfg_req;
  logic [20:0] cfg_hold;
  logic        cfg_ack;
  logic [19:0] cfg;
  logic        sts_req;
  logic [88:0] sts_hold;
  logic        sts_ack;

  ahb_regs #(.NUM_PATHS(3)) u_ahb (
    .clk            (hclk),
    .rst            (hclk_rst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_rst_async (core_rst),
    .cfg_req        (cfg_req),
    .cfg_hold       (cfg_hold),
    .cfg_ack_async  (cfg_ack),
    .sts_req_async  (sts_req),
    .sts_hold       (sts_hold),
    .sts_ack        (sts_ack)
  );

  core_csr u_csr (
    .clk           (core_clk),
    .rst           (core_rst),
    .run           (run_q | core_rst),
    .scan_en       (1'b0),
    .cfg_req_async (cfg_req),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .cfg           (cfg),
    .sts_req       (sts_req),
    .sts_hold      (sts_hold),
    .sts_ack_async (sts_ack),
    .aligned       (aligned),
    .lane_ready    (lane_ready),
    .lane_overflow (lane_overflow),
    .subfields     (counter[0]),
    .strobe_drops  (counter[1]),
    .report_drops  (counter[2]),
    .report_truncs (counter[3]),
    .align_losses  (counter[4])
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  always @(posedge hclk) begin
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("hreadyout low or error response");
  end

  // one address phase and one data phase, driven after the edge
  task automatic hstep();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [2:0] size = 3'd2);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = addr;
    hsize = size;
    hstep();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    hstep();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = addr;
    hsize = 3'd2;
    hstep();
    hsel = 1'b0;
    htrans = 2'b00;
    #0.5;
    data = hrdata;
    hstep();
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, want));
  endtask

  task automatic wait_cfg(input logic [19:0] want, input string what);
    int waited = 0;
    while (cfg !== want && waited < 100) begin
      hstep();
      waited++;
    end
    if (cfg !== want)
      fail($sformatf("%s: core cfg %h, expected %h", what, cfg, want));
  endtask

  // cfg fields from register values
  function automatic logic [19:0] cfg_of(input logic [31:0] ctrl, input logic [31:0] signs,
                                         input logic [31:0] fold, input logic [31:0] track,
                                         input logic toggle);
    cfg_of = {track[11:8], track[6:4], track[2:0], fold[2:0], signs[4:1], toggle, ctrl[1:0]};
  endfunction

  // reset the AHB side and time an access against the edges after the port rises
  task automatic ahb_reset_then_write(input int edge_number, input logic [31:0] data);
    ahb_hresetn = 1'b0;
    repeat (5) hstep();
    ahb_hresetn = 1'b1;
    repeat (edge_number - 1) hstep();
    ahb_write(12'h00C, data);
  endtask

  logic [31:0] value;
  logic        toggle;

  initial begin
    repeat (20) hstep();
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) hstep();

    // reset values and constants
    check_read(12'h000, 32'h5442_0103, "ID");
    check_read(12'h004, 32'h0000_0001, "CTRL reset");
    check_read(12'h008, 32'h0000_0000, "SIGNS reset");
    check_read(12'h00C, 32'h0000_0003, "FOLD reset");
    check_read(12'h010, 32'h0000_0242, "TRACK reset");
    check_read(12'h020, 32'h0000_0000, "unmapped");
    check_read(12'h118, 32'h0000_0000, "unmapped");
    wait_cfg(CFG_RESET, "first transfer");

    // writes, read back, and the core copy
    ahb_write(12'h004, 32'h0000_0003);
    ahb_write(12'h008, 32'h0000_001E);
    ahb_write(12'h00C, 32'h0000_0005);
    ahb_write(12'h010, 32'h0000_0961);
    check_read(12'h004, 32'h0000_0003, "CTRL");
    check_read(12'h008, 32'h0000_001E, "SIGNS");
    check_read(12'h00C, 32'h0000_0005, "FOLD");
    check_read(12'h010, 32'h0000_0961, "TRACK");
    wait_cfg(cfg_of(3, 32'h1E, 5, 32'h961, 1'b0), "written configuration");

    // a write with another size is ignored
    ahb_write(12'h00C, 32'h0000_0007, 3'd1);
    check_read(12'h00C, 32'h0000_0005, "FOLD after a halfword write");

    // CLEAR reads 0 and flips the core toggle once per write
    ahb_write(12'h004, 32'h0000_0007);
    check_read(12'h004, 32'h0000_0003, "CTRL after CLEAR");
    wait_cfg(cfg_of(3, 32'h1E, 5, 32'h961, 1'b1), "first CLEAR");
    ahb_write(12'h004, 32'h0000_0007);
    wait_cfg(cfg_of(3, 32'h1E, 5, 32'h961, 1'b0), "second CLEAR");
    ahb_write(12'h004, 32'h0000_0007);
    wait_cfg(cfg_of(3, 32'h1E, 5, 32'h961, 1'b1), "third CLEAR");

    // status snapshot
    aligned = 1'b1;
    lane_ready = 4'hA;
    lane_overflow = 4'h5;
    for (int i = 0; i < 5; i++)
      counter[i] = 16'h1111 * (i + 1);
    repeat (30) hstep();
    check_read(12'h100, 32'h0000_016A, "STATUS");
    for (int i = 0; i < 5; i++)
      check_read(12'h104 + 4 * i, 32'(16'h1111 * (i + 1)), "counter");

    // writes during a core reset arrive after it, counters keep the last snapshot
    core_rst_n = 1'b0;
    repeat (4) hstep();
    check_read(12'h100, 32'h0000_016B, "STATUS with the core in reset");
    for (int i = 0; i < 5; i++)
      counter[i] = 16'h0;
    ahb_write(12'h00C, 32'h0000_0002);
    ahb_write(12'h004, 32'h0000_0002);
    repeat (20) hstep();
    if (cfg !== CFG_RESET)
      fail($sformatf("core cfg %h during core reset, expected reset values", cfg));
    check_read(12'h104, 32'h0000_1111, "SUBFIELDS during core reset");
    check_read(12'h114, 32'h0000_5555, "ALIGN_LOSSES during core reset");
    core_rst_n = 1'b1;
    wait_cfg(cfg_of(2, 32'h1E, 2, 32'h961, 1'b0), "writes made during core reset");
    repeat (30) hstep();
    check_read(12'h104, 32'h0000_0000, "SUBFIELDS after core reset");

    // AHB reset with the hclk toggle set: reset values reach the core, toggle unchanged
    ahb_write(12'h004, 32'h0000_0005);
    wait_cfg(cfg_of(1, 32'h1E, 2, 32'h961, 1'b1), "CLEAR before AHB reset");
    ahb_write(12'h004, 32'h0000_0005);
    wait_cfg(cfg_of(1, 32'h1E, 2, 32'h961, 1'b0), "second CLEAR before AHB reset");
    toggle = cfg[2];
    ahb_hresetn = 1'b0;
    repeat (5) hstep();
    check_read(12'h000, 32'h0000_0000, "read during AHB reset");
    ahb_hresetn = 1'b1;
    wait_cfg(CFG_RESET | {17'h0, toggle, 2'b00}, "after AHB reset");

    // an access at the first, second and third edge after the reset port rises
    ahb_reset_then_write(1, 32'h0000_0006);
    check_read(12'h00C, 32'h0000_0003, "write at the first edge");
    ahb_reset_then_write(2, 32'h0000_0006);
    check_read(12'h00C, 32'h0000_0003, "write at the second edge");
    ahb_reset_then_write(3, 32'h0000_0006);
    check_read(12'h00C, 32'h0000_0006, "write at the third edge");
    wait_cfg(CFG_RESET & ~20'h0_0380 | 20'h0_0300 | {17'h0, toggle, 2'b00}, "write after AHB reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

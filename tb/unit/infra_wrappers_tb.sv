// run: iverilog -g2012 -o build/infra/wrappers.vvp tb/unit/infra_wrappers_tb.sv rtl/sram_256x64.sv rtl/rf_64x64.sv rtl/rf_32x46.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv macros/*.v tb/models/ICGx2_ASAP7_75t_L.v && vvp -n build/infra/wrappers.vvp
`timescale 1ns/1ps
module infra_wrappers_tb;

  logic clk = 1'b0;
  logic lane_clk = 1'b0;
  always #0.5 clk = ~clk;
  always #2.3 lane_clk = ~lane_clk;

  int errors = 0;

  task automatic check(input logic [63:0] got, input logic [63:0] want, input string what);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // single-port RAM
  logic        ram_ce = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wdata = '0;
  logic [63:0] ram_rdata;

  sram_256x64 u_ram (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // two-port register file, one clock
  logic        rf_wen = 1'b0;
  logic [5:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic        rf_ren = 1'b0;
  logic [5:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;

  rf_64x64 u_rf (
    .clk     (clk),
    .scan_en (1'b0),
    .wen     (rf_wen),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .ren     (rf_ren),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata)
  );

  // two-port register file, two clocks
  logic        eb_wen = 1'b0;
  logic [4:0]  eb_waddr = '0;
  logic [45:0] eb_wdata = '0;
  logic        eb_ren = 1'b0;
  logic [4:0]  eb_raddr = '0;
  logic [45:0] eb_rdata;

  rf_32x46 u_eb (
    .wclk    (lane_clk),
    .wen     (eb_wen),
    .waddr   (eb_waddr),
    .wdata   (eb_wdata),
    .rclk    (clk),
    .scan_en (1'b0),
    .ren     (eb_ren),
    .raddr   (eb_raddr),
    .rdata   (eb_rdata)
  );

  // reset synchronizer and two-flop synchronizer
  logic rst_n = 1'b0;
  logic rst;
  logic [2:0] sync_in = '0;
  logic [2:0] sync_out;

  reset_sync u_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  // scan enable opens a closed gate
  logic gate_scan = 1'b0;
  logic gated;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk     (clk),
    .en      (1'b0),
    .scan_en (gate_scan),
    .gclk    (gated)
  );

  always @(posedge gated)
    gated_edges++;

  // drive after the edge, away from the gated clocks
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic ram_access(input logic we, input logic [7:0] addr, input logic [63:0] data);
    ram_ce = 1'b1;
    ram_we = we;
    ram_addr = addr;
    ram_wdata = data;
    step();
    ram_ce = 1'b0;
    ram_we = 1'b0;
  endtask

  initial begin
    step(3);

    // RAM: plain write, read, read-first, hold
    ram_access(1'b1, 8'd5, 64'h0123_4567_89ab_cdef);
    ram_access(1'b1, 8'd6, 64'hffff_0000_ffff_0000);
    ram_access(1'b0, 8'd5, 64'h0);
    step();
    check(ram_rdata, 64'h0123_4567_89ab_cdef, "ram read");
    ram_access(1'b1, 8'd5, 64'h1111_2222_3333_4444);
    step();
    check(ram_rdata, 64'h0123_4567_89ab_cdef, "ram read-first");
    ram_access(1'b1, 8'd5, 64'h0000_0000_0000_0001);
    ram_access(1'b0, 8'd5, 64'h0);
    step();
    check(ram_rdata, 64'h0000_0000_0000_0001, "ram write replaces, no OR");
    step(4);
    check(ram_rdata, 64'h0000_0000_0000_0001, "ram output holds");

    // register file on one clock
    rf_wen = 1'b1;
    rf_waddr = 6'd9;
    rf_wdata = 64'hdead_beef_0000_0009;
    step();
    rf_waddr = 6'd10;
    rf_wdata = 64'hdead_beef_0000_000a;
    rf_ren = 1'b1;
    rf_raddr = 6'd9;
    step();
    check(rf_rdata, 64'hdead_beef_0000_0009, "rf read");
    rf_wen = 1'b0;
    rf_raddr = 6'd10;
    step();
    check(rf_rdata, 64'hdead_beef_0000_000a, "rf read after write");
    rf_ren = 1'b0;
    step(3);
    check(rf_rdata, 64'hdead_beef_0000_000a, "rf output holds");

    // register file across clocks
    @(posedge lane_clk);
    #0.1;
    eb_wen = 1'b1;
    eb_waddr = 5'd31;
    eb_wdata = 46'h2aaa_5555_1234;
    @(posedge lane_clk);
    #0.1;
    eb_wen = 1'b0;
    step();
    eb_ren = 1'b1;
    eb_raddr = 5'd31;
    step();
    eb_ren = 1'b0;
    step();
    check(eb_rdata, 46'h2aaa_5555_1234, "lane buffer read");

    // reset synchronizer: high until the second edge after the port rises
    check(rst, 1'b1, "reset held");
    @(negedge clk);
    rst_n = 1'b1;
    step();
    check(rst, 1'b1, "reset after first edge");
    step();
    check(rst, 1'b0, "reset after second edge");

    // synchronizer latency is two edges
    @(negedge clk);
    sync_in = 3'b101;
    step();
    check(sync_out, 3'b000, "sync after one edge");
    step();
    check(sync_out, 3'b101, "sync after two edges");

    // gate closed, then opened by scan_en
    step(4);
    check(gated_edges, 0, "closed gate");
    gate_scan = 1'b1;
    step(5);
    check(gated_edges, 5, "gate opened by scan_en");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

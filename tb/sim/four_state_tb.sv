// Four-state run of the RTL from power-up: no control output unknown once the resets have acted
`timescale 1ns / 1ps

module four_state_tb;
  localparam logic [31:0] MARKER = 32'h8080_8080;
  localparam int MAX_LINES = 65536;

  // how long each phase lasts, in core cycles
  localparam int RESET_ACTS = 24;
  localparam int RESET_HOLDS = 120;
  localparam int CHECKED_AFTER_RELEASE = 400;
  localparam int CHECKED_WITH_TRAFFIC = 1600;
  localparam int LOCK_LEAD = 32;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [3:0] lane_clk = 4'b0;
  reg core_rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;
  reg [3:0] lane_rst_n = 4'b0;
  reg [31:0] lane_data [4];
  reg [3:0] lane_lock = 4'b0;

  reg tmg_sf_valid = 1'b0;
  reg [5:0] tmg_sf_awv = 6'd0;
  reg [15:0] tmg_sf_start = 16'd0;
  reg rpt_ready = 1'b1;

  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  reg ahb_hready = 1'b1;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire tmg_corr_valid;
  wire [5:0] tmg_corr_awv;
  wire [1:0] tmg_corr_path;
  wire [15:0] tmg_corr_delay;
  wire [15:0] tmg_corr_phase;
  wire rpt_valid;
  wire rpt_last;
  wire [63:0] rpt_data;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [15:0] scan_out;

  tumen_btp dut (
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .lane_lock0(lane_lock[0]),
    .lane_lock1(lane_lock[1]),
    .lane_lock2(lane_lock[2]),
    .lane_lock3(lane_lock[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tmg_sf_valid(tmg_sf_valid),
    .tmg_sf_awv(tmg_sf_awv),
    .tmg_sf_start(tmg_sf_start),
    .tmg_corr_valid(tmg_corr_valid),
    .tmg_corr_awv(tmg_corr_awv),
    .tmg_corr_path(tmg_corr_path),
    .tmg_corr_delay(tmg_corr_delay),
    .tmg_corr_phase(tmg_corr_phase),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // clocks, lanes at unrelated phases
  always #0.470588 core_clk = ~core_clk;
  always #1.0 hclk = ~hclk;
  initial begin
    #0.37 forever #2.272727 lane_clk[0] = ~lane_clk[0];
  end
  initial begin
    #1.91 forever #2.261 lane_clk[1] = ~lane_clk[1];
  end
  initial begin
    #0.83 forever #2.2851 lane_clk[2] = ~lane_clk[2];
  end
  initial begin
    #2.05 forever #2.2790 lane_clk[3] = ~lane_clk[3];
  end

  // Lane traffic from a case file (lane k in bits [32k+31:32k]). Lock rises when the resets
  // end, and the file, which opens with the marker, follows 32 lane cycles later, since a lane
  // takes only a marker that comes after 16 cycles of lock.
  reg [127:0] lanes_mem [0:MAX_LINES-1];
  integer num_lines = 0;
  integer lane_line [4];
  reg traffic = 1'b0;
  reg stream_go = 1'b0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(negedge lane_clk[k]) begin
      if (traffic && stream_go) begin
        lane_lock[k] <= 1'b1;
        if (lane_line[k] < LOCK_LEAD)
          lane_data[k] <= 32'd0;
        else if (lane_line[k] - LOCK_LEAD < num_lines)
          lane_data[k] <= lanes_mem[lane_line[k] - LOCK_LEAD][32*k +: 32];
        else
          lane_data[k] <= MARKER;
        lane_line[k] <= lane_line[k] + 1;
      end else begin
        lane_lock[k] <= 1'b0;
        lane_data[k] <= 32'd0;
      end
    end
  end

  // control outputs, checked at every core_clk falling edge while checking is on
  reg checking = 1'b0;
  localparam int OUTPUTS = 6;
  integer checks = 0;
  integer unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{"tmg_corr_valid", "rpt_valid", "rpt_last", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  integer corrections = 0;
  integer reports = 0;

  function automatic bit is_unknown(input int index);
    case (index)
      0: return $isunknown(tmg_corr_valid);
      1: return $isunknown(rpt_valid);
      2: return $isunknown(rpt_last);
      3: return $isunknown(ahb_hreadyout);
      4: return $isunknown(ahb_hresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      for (int k = 0; k < OUTPUTS; k++) begin
        if (is_unknown(k)) begin
          if (unknown[k] == 0) first_unknown[k] = $realtime;
          unknown[k]++;
        end
      end
      if (tmg_corr_valid === 1'b1) corrections++;
      if (rpt_valid === 1'b1) reports++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one AHB-Lite read, address phase then data phase
  task automatic ahb_read(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
  endtask

  // The buffer pointers have no reset, so with +pointers_zero they start at zero as they
  // might on silicon, and the traffic then reaches the core.
  task automatic zero_pointers;
    dut.u_eb0.wr_ptr_q = '0;
    dut.u_eb0.wr_gray_q = '0;
    dut.u_eb0.rd_ptr_q = '0;
    dut.u_eb0.rd_gray_q = '0;
    dut.u_eb1.wr_ptr_q = '0;
    dut.u_eb1.wr_gray_q = '0;
    dut.u_eb1.rd_ptr_q = '0;
    dut.u_eb1.rd_gray_q = '0;
    dut.u_eb2.wr_ptr_q = '0;
    dut.u_eb2.wr_gray_q = '0;
    dut.u_eb2.rd_ptr_q = '0;
    dut.u_eb2.rd_gray_q = '0;
    dut.u_eb3.wr_ptr_q = '0;
    dut.u_eb3.wr_gray_q = '0;
    dut.u_eb3.rd_ptr_q = '0;
    dut.u_eb3.rd_gray_q = '0;
  endtask

  string lanes_file;
  integer failed = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = 32'd0;
      lane_line[k] = 0;
    end
    for (int k = 0; k < OUTPUTS; k++) begin
      unknown[k] = 0;
      first_unknown[k] = 0.0;
    end
    if ($value$plusargs("lanes=%s", lanes_file)) begin
      traffic = 1'b1;
      for (int k = 0; k < MAX_LINES; k++) lanes_mem[k] = 128'bx;
      $readmemh(lanes_file, lanes_mem);
      while (num_lines < MAX_LINES && !$isunknown(lanes_mem[num_lines])) num_lines++;
      if (num_lines == 0) begin
        $display("FAIL: no lane words in %s", lanes_file);
        $finish;
      end
    end
    if ($test$plusargs("pointers_zero")) begin
      #0.01 zero_pointers();
      $display("buffer pointers start at zero");
    end
    if (traffic) $display("four-state run with lane traffic from %s (%0d columns)", lanes_file, num_lines);
    else $display("four-state run without lane traffic");

    // Every reset is asserted from power-up. Checking starts once the longest minimum
    // length (16 core_clk, 4 hclk, 4 lane_clk cycles) has passed with every clock running.
    core_cycles(RESET_ACTS);
    checking = 1'b1;
    core_cycles(RESET_HOLDS - RESET_ACTS);

    // release at unrelated moments, lanes first so that traffic meets a core in reset
    stream_go = 1'b1;
    #0.3 lane_rst_n[0] = 1'b1;
    #1.7 lane_rst_n[2] = 1'b1;
    #2.9 lane_rst_n[1] = 1'b1;
    #0.6 lane_rst_n[3] = 1'b1;
    #3.1 ahb_hresetn = 1'b1;
    #4.4 core_rst_n = 1'b1;

    // with traffic, one status read and one subfield strobe, sample 512 on
    if (traffic) begin
      core_cycles(200);
      ahb_read(12'h100);
      @(negedge core_clk);
      tmg_sf_valid = 1'b1;
      tmg_sf_awv = 6'd5;
      tmg_sf_start = 16'd512;
      @(negedge core_clk);
      tmg_sf_valid = 1'b0;
      core_cycles(CHECKED_WITH_TRAFFIC - 210);
      ahb_read(12'h104);
    end else begin
      core_cycles(CHECKED_AFTER_RELEASE);
    end
    checking = 1'b0;

    $display("%-16s %8s %8s %14s", "output", "checks", "unknown", "first (ns)");
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown[k] != 0) $display("%-16s %8d %8d %14.3f", names[k], checks, unknown[k], first_unknown[k]);
      else $display("%-16s %8d %8d %14s", names[k], checks, unknown[k], "-");
      if (unknown[k] != 0) failed++;
    end
    $display("corrections seen %0d, report words seen %0d", corrections, reports);
    if (checks < RESET_HOLDS - RESET_ACTS + CHECKED_AFTER_RELEASE) begin
      $display("FAIL: only %0d checks", checks);
      failed++;
    end
    if (failed) $display("four-state: FAIL (%0d)", failed);
    else $display("four-state: PASS");
    $finish;
  end
endmodule

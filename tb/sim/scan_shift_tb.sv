// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int PATTERN = 160;
  localparam int MAX_LENGTH = 4096;

  reg scan_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // shift mode: one 100 MHz scan clock on all six clock ports
  always #5 scan_clk = ~scan_clk;

  tumen_btp dut (
    .core_clk(scan_clk),
    .hclk(scan_clk),
    .lane_clk0(scan_clk),
    .lane_clk1(scan_clk),
    .lane_clk2(scan_clk),
    .lane_clk3(scan_clk),
    .core_rst_n(1'b1),
    .ahb_hresetn(1'b1),
    .lane_rst_n0(1'b1),
    .lane_rst_n1(1'b1),
    .lane_rst_n2(1'b1),
    .lane_rst_n3(1'b1),
    .lane_data0(32'd0),
    .lane_data1(32'd0),
    .lane_data2(32'd0),
    .lane_data3(32'd0),
    .lane_lock0(1'b0),
    .lane_lock1(1'b0),
    .lane_lock2(1'b0),
    .lane_lock3(1'b0),
    .tmg_sf_valid(1'b0),
    .tmg_sf_awv(6'd0),
    .tmg_sf_start(16'd0),
    .rpt_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: one line per chain, {length, inverted}, length 0 for no chain
  reg [31:0] table_words [0:2*CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:PATTERN-1];
  integer mismatches [0:CHAINS-1];
  integer compared [0:CHAINS-1];

  // 16 zeros, 16 ones, then an LFSR sequence of its own for each chain
  task automatic make_patterns;
    reg [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 ^ (16'h1357 * (k + 1));
      for (int t = 0; t < PATTERN; t++) begin
        if (t < 16) begin
          pattern[k][t] = 1'b0;
        end else if (t < 32) begin
          pattern[k][t] = 1'b1;
        end else begin
          pattern[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  string table_file;
  integer longest;
  integer failed;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no chain table (+chains=FILE)");
      $finish;
    end
    for (int k = 0; k < 2 * CHAINS; k++) table_words[k] = 32'hFFFF_FFFF;
    $readmemh(table_file, table_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = table_words[2 * k];
      inverted[k] = table_words[2 * k + 1][0];
      if (length[k] < 0 || length[k] > MAX_LENGTH || table_words[2 * k + 1] > 1) begin
        $display("FAIL: chain table %s unreadable at chain %0d", table_file, k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
      mismatches[k] = 0;
      compared[k] = 0;
    end
    make_patterns();

    // Bit t goes in before rising edge t + 1 and, after a chain of length L,
    // shows at scan_out once edge t + L has passed.
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
    for (int edges = 1; edges < longest + PATTERN; edges++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && edges >= length[k] && edges - length[k] < PATTERN) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][edges - length[k]] ^ inverted[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $display("mismatch: chain %0d bit %0d read %b, expected %b", k, edges - length[k], scan_out[k],
                       pattern[k][edges - length[k]] ^ inverted[k]);
          end
        end
        scan_in[k] = edges < PATTERN ? pattern[k][edges] : 1'b0;
      end
    end

    failed = 0;
    $display("chain  length  inverted  compared  mismatches");
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) begin
        $display("%5d  %6d  %8d  %8d  %10d", k, length[k], inverted[k], compared[k], mismatches[k]);
        if (mismatches[k] != 0 || compared[k] != PATTERN) failed++;
      end
    end
    if (failed) $display("scan shift: FAIL (%0d chains)", failed);
    else $display("scan shift: PASS");
    $finish;
  end
endmodule

// run: verilator --binary --timing -Wno-fatal --top-module lane_rx_tb -Mdir build/infra/obj_lane_rx tb/unit/lane_rx_tb.sv rtl/lane_rx.sv && build/infra/obj_lane_rx/Vlane_rx_tb
`timescale 1ns/1ps
module lane_rx_tb;

  localparam logic [31:0] MARKER = 32'h8080_8080;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] lane_data = '0;
  logic        lane_lock = 1'b0;
  logic        buffer_full = 1'b0;
  logic        word_valid;
  logic [45:0] word_entry;
  logic        ready;
  logic        overflow;

  always #2.27 clk = ~clk;

  lane_rx dut (
    .clk         (clk),
    .rst         (rst),
    .lane_data   (lane_data),
    .lane_lock   (lane_lock),
    .buffer_full (buffer_full),
    .word_valid  (word_valid),
    .word_entry  (word_entry),
    .ready       (ready),
    .overflow    (overflow)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  // drive after the edge, check before the next one
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  // words offered to the buffer, collected at every edge
  logic [45:0] offered[$];

  always @(posedge clk) begin
    if (word_valid)
      offered.push_back(word_entry);
  end

  // one word on the pins and the edge that registers it; it is offered in the next cycle
  task automatic send(input logic [31:0] data);
    lane_data = data;
    step();
  endtask

  // the lane carries a word in every cycle, so idle cycles carry markers
  task automatic idle(input int cycles = 2);
    repeat (cycles) send(MARKER);
  endtask

  task automatic expect_word(input logic [12:0] index, input logic start, input logic [31:0] data);
    logic [45:0] entry;
    if (offered.size() == 0) begin
      fail($sformatf("no word, expected index %0d", index));
      return;
    end
    entry = offered.pop_front();
    if (entry !== {index, start, data})
      fail($sformatf("word %h, expected index %0d start %0d data %h", entry, index, start, data));
  endtask

  int ready_cycle;

  initial begin
    step(4);
    rst = 1'b0;
    step(2);

    // ready exactly 16 cycles after the registered lock rises
    lane_lock = 1'b1;
    lane_data = 32'h0102_0304;
    ready_cycle = 0;
    while (!ready && ready_cycle < 40) begin
      step();
      ready_cycle++;
    end
    if (ready_cycle != 17)
      fail($sformatf("ready after %0d edges, expected 17 (pin register and 16 lock cycles)", ready_cycle));

    // nothing before a marker
    for (int i = 0; i < 5; i++)
      send(32'h1111_0000 + i);
    step(2);
    if (offered.size() != 0)
      fail("words offered before any marker");

    // marker hunt, then consecutive indices
    send(MARKER);
    for (int i = 0; i < 6; i++)
      send(32'h2222_0000 + i);
    idle();
    for (int i = 0; i < 6; i++)
      expect_word(13'(i), i == 0, 32'h2222_0000 + i);

    // every marker restarts the index
    send(32'h3333_0000);
    send(32'h3333_0001);

    // a word that finds the buffer full uses its index and sets overflow
    if (overflow)
      fail("overflow before any drop");
    send(32'h4444_0002);
    send(32'h4444_0003);
    buffer_full = 1'b1;
    send(32'h4444_0004);
    buffer_full = 1'b0;
    idle();
    expect_word(13'd0, 1'b1, 32'h3333_0000);
    expect_word(13'd1, 1'b0, 32'h3333_0001);
    expect_word(13'd2, 1'b0, 32'h4444_0002);
    expect_word(13'd3, 1'b0, 32'h4444_0003);
    expect_word(13'd4, 1'b0, 32'h4444_0004);
    if (offered.size() != 0)
      fail("words offered while idle");
    if (!overflow)
      fail("overflow not set");
    idle(10);
    if (!overflow)
      fail("overflow not sticky");

    // lock loss: not ready, no words, and a marker is needed again after 16 cycles
    lane_lock = 1'b0;
    step(3);
    offered.delete();
    if (ready)
      fail("ready while lock is low");
    lane_lock = 1'b1;
    send(MARKER);
    for (int i = 0; i < 20; i++)
      send(32'h5555_0000 + i);
    if (offered.size() != 0)
      fail("words offered after relock without a marker");
    send(MARKER);
    send(32'h6666_0000);
    idle();
    expect_word(13'd0, 1'b1, 32'h6666_0000);

    // lane reset clears overflow and ready
    rst = 1'b1;
    step(4);
    if (overflow || ready)
      fail("lane reset left overflow or ready set");
    rst = 1'b0;
    step(2);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

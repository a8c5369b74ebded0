// run: for s in 1 2 3; do verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module infra_elastic_buffer_tb -Mdir build/infra/obj_eb tb/unit/infra_elastic_buffer_tb.sv rtl/elastic_buffer.sv rtl/rf_32x46.sv rtl/clock_gate.sv rtl/sync_2ff.sv macros/fakeregfile_32x46.v tb/models/ICGx2_ASAP7_75t_L.v >/dev/null && build/infra/obj_eb/Vinfra_elastic_buffer_tb +verilator+rand+reset+2 +verilator+seed+$s +seed=$s; done
`timescale 1ns/1ps
module infra_elastic_buffer_tb;

  // clocks with random lane period and phase
  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic lane_clock_on = 1'b1;
  real  lane_half;

  always #0.4705 clk = ~clk;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    lane_half = 2.0 + 0.001 * real'((seed * 137 + $urandom_range(600)) % 600);
    #(0.001 * real'($urandom_range(5000)));
    forever begin
      #(lane_half);
      if (lane_clock_on)
        wclk = ~wclk;
    end
  end

  // device
  logic        wrst = 1'b1;
  logic        wr_valid = 1'b0;
  logic [45:0] wr_entry = '0;
  logic        wr_full;
  logic        rst = 1'b1;
  logic        admit = 1'b0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [45:0] head_data;
  logic        deep;

  elastic_buffer dut (
    .wclk       (wclk),
    .wrst       (wrst),
    .wr_valid   (wr_valid),
    .wr_entry   (wr_entry),
    .wr_full    (wr_full),
    .clk        (clk),
    .rst        (rst),
    .run        (1'b1),
    .scan_en    (1'b0),
    .admit      (admit),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .deep       (deep)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  // lane side: offer words at a chosen rate, keep those the buffer accepts
  logic [45:0] expected[$];
  int          write_percent = 0;
  int          next_word = 0;
  int          accepted = 0;
  int          dropped = 0;

  always @(posedge wclk) begin
    if (wr_valid && !wrst) begin
      if (wr_full) begin
        dropped++;
      end else begin
        expected.push_back(wr_entry);
        accepted++;
      end
    end
    #0.2;
    wr_valid = ($urandom_range(99) < write_percent);
    if (wr_valid) begin
      wr_entry = {14'(next_word), 32'(next_word * 7919)};
      next_word++;
    end
  end

  // core side: pop at a chosen rate and compare with the words accepted
  int pop_percent = 0;
  int received = 0;

  always @(posedge clk) begin
    if (pop && head_valid) begin
      if (expected.size() == 0)
        fail($sformatf("word %h out of an empty buffer", head_data));
      else if (head_data !== expected[0])
        fail($sformatf("word %h, expected %h", head_data, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
      received++;
    end
    #0.1;
    pop = ($urandom_range(99) < pop_percent);
  end

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    pop_percent = 100;
    while ((expected.size() != 0 || head_valid) && waited < limit) begin
      core_cycles(1);
      waited++;
    end
  endtask

  logic [5:0] held_pointer;

  initial begin
    // start from whatever the pointers hold, both sides in reset
    core_cycles(20);
    wrst = 1'b0;
    core_cycles(5);
    rst = 1'b0;
    core_cycles(5);
    admit = 1'b1;

    // the read pointer may need up to 63 cycles to reach a random write pointer, and a
    // lane is admitted at least 16 lane cycles before its first write
    core_cycles(80);
    if (head_valid || dut.catch_up_q)
      fail("buffer not settled before the first write");

    // in order at random rates, with the buffer filling up at times
    for (int phase = 0; phase < 6; phase++) begin
      write_percent = (phase % 2 == 0) ? 100 : 60;
      pop_percent = (phase % 3 == 0) ? 5 : 40 + 10 * phase;
      core_cycles(1500);
    end
    write_percent = 0;
    drain(3000);
    if (received < 1000 || dropped == 0)
      fail($sformatf("weak run: %0d received, %0d dropped", received, dropped));
    if (expected.size() != 0)
      fail($sformatf("%0d words left after draining", expected.size()));

    // core reset with the lane clock stopped empties the buffer by copy
    pop_percent = 0;
    write_percent = 100;
    core_cycles(100);
    write_percent = 0;
    core_cycles(30);
    lane_clock_on = 1'b0;
    core_cycles(10);
    if (!head_valid)
      fail("buffer empty before the core reset");
    if (!deep || expected.size() < 16)
      fail($sformatf("deep %b with %0d words", deep, expected.size()));
    pop_percent = 100;
    while (expected.size() > 16)
      core_cycles(1);
    pop_percent = 0;
    core_cycles(3);
    if (!deep)
      fail("deep clear with 16 words");
    pop_percent = 100;
    core_cycles(1);
    pop_percent = 0;
    core_cycles(3);
    if (deep || expected.size() != 15)
      fail($sformatf("deep %b with %0d words", deep, expected.size()));
    rst = 1'b1;
    core_cycles(16);
    if (head_valid)
      fail("head valid during core reset");
    rst = 1'b0;
    expected.delete();
    pop_percent = 50;
    core_cycles(50);
    if (head_valid)
      fail("stale word after the core reset");
    lane_clock_on = 1'b1;
    write_percent = 70;
    core_cycles(600);
    write_percent = 0;
    drain(1000);
    if (expected.size() != 0)
      fail("words lost after the core reset");

    // lane reset: no writes, pointer held, core copies while the lane is not admitted
    pop_percent = 0;
    write_percent = 100;
    core_cycles(60);
    @(posedge wclk);
    #0.3;
    wrst = 1'b1;
    admit = 1'b0;
    @(posedge wclk);
    #0.3;
    held_pointer = dut.wr_gray_q;
    for (int i = 0; i < 10; i++) begin
      @(posedge wclk);
      #0.3;
      if (dut.wr_gray_q !== held_pointer)
        fail("write pointer moved during lane reset");
    end
    if (head_valid)
      fail("head valid while the lane is not admitted");
    write_percent = 0;
    @(posedge wclk);
    #0.3;
    wrst = 1'b0;
    expected.delete();
    core_cycles(20);
    admit = 1'b1;
    core_cycles(10);
    if (head_valid)
      fail("stale word after the lane reset");
    write_percent = 80;
    pop_percent = 60;
    core_cycles(800);
    write_percent = 0;
    drain(1000);
    if (expected.size() != 0)
      fail("words lost after the lane reset");

    $display("lane half period %0.3f ns, %0d accepted, %0d dropped, %0d received",
             lane_half, accepted, dropped, received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// run: verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module deskew_tb -Mdir build/infra/obj_deskew tb/unit/deskew_tb.sv rtl/deskew.sv rtl/sync_2ff.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.v >/dev/null && build/infra/obj_deskew/Vdeskew_tb +verilator+rand+reset+2
`timescale 1ns/1ps
module deskew_tb;

  logic clk = 1'b0;
  always #0.4705 clk = ~clk;

  logic         rst = 1'b1;
  logic [3:0]   lane_ready_async = 4'h0;
  logic [3:0]   lane_ready;
  logic [3:0]   lane_overflow;
  logic [3:0]   head_valid = 4'h0;
  logic [183:0] head_data = '0;
  logic [3:0]   deep = 4'h0;
  logic [3:0]   pop;
  logic         smp_valid;
  logic [31:0]  smp_data;
  logic [15:0]  smp_index;
  logic         aligned;
  logic         align_loss;

  deskew dut (
    .clk                 (clk),
    .rst                 (rst),
    .run                 (1'b1),
    .scan_en             (1'b0),
    .lane_ready_async    (lane_ready_async),
    .lane_overflow_async (4'h5),
    .lane_ready          (lane_ready),
    .lane_overflow       (lane_overflow),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .deep                (deep),
    .pop                 (pop),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data),
    .smp_index           (smp_index),
    .aligned             (aligned),
    .align_loss          (align_loss)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  // lane words: data carries lane, word index and a tag
  function automatic logic [45:0] entry(input int lane, input int index, input logic start,
                                        input int tag);
    entry = {13'(index), start, 8'(lane), 3'b000, 13'(index), 8'(tag)};
  endfunction

  function automatic logic [47:0] pair(input int sample, input logic [45:0] word);
    pair = {16'(sample), word[31:0]};
  endfunction

  // per lane: words still to come from the lane, and the buffer the deskew sees
  logic [45:0] pending[4][$];
  logic [45:0] fifo[4][$];
  int          deepest = 0;
  logic [3:0]  pop_seen;
  logic [3:0]  valid_seen;

  // expected pairs, {index, data}
  logic [47:0] expected[$];
  int          losses = 0;
  int          released = 0;

  // sample at the falling edge, where the deskew's outputs for the next edge are stable
  always @(negedge clk) begin
    pop_seen = pop;
    valid_seen = head_valid;
    if (align_loss)
      losses++;
    if (align_loss && smp_valid)
      fail("alignment loss in a cycle that releases a pair");
    if (smp_valid) begin
      released++;
      if (expected.size() == 0)
        fail($sformatf("unexpected pair %h index %0d", smp_data, smp_index));
      else if ({smp_index, smp_data} !== expected[0])
        fail($sformatf("pair %h index %0d, expected %h index %0d", smp_data, smp_index,
                       expected[0][31:0], expected[0][47:32]));
      if (expected.size() != 0)
        void'(expected.pop_front());
    end
  end

  // After the rising edge: apply pops and let the lanes deliver. A column tick every five
  // cycles or so gives each lane one word to deliver with a random delay, so lanes run at
  // the same rate with a few words of jitter, as the lane clocks do.
  int credit[4] = '{default: 0};

  always @(posedge clk) begin
    #0.1;
    if ($urandom_range(9) < 2)
      for (int k = 0; k < 4; k++)
        credit[k]++;
    for (int k = 0; k < 4; k++) begin
      if (pop_seen[k] && valid_seen[k])
        void'(fifo[k].pop_front());
      if (pending[k].size() == 0 && credit[k] > 1)
        credit[k] = 1;
      if (pending[k].size() != 0 && fifo[k].size() < 32 && credit[k] > 0 &&
          $urandom_range(2) == 0) begin
        fifo[k].push_back(pending[k].pop_front());
        credit[k]--;
      end
      head_valid[k] = (fifo[k].size() != 0);
      deep[k] = (fifo[k].size() >= 16);
      if (fifo[k].size() > deepest)
        deepest = fifo[k].size();
      head_data[46*k +: 46] = head_valid[k] ? fifo[k][0] : 46'h0;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic expect_column(input int index, input int sample_base, input int tag);
    for (int k = 0; k < 4; k++)
      expected.push_back(pair(sample_base + 2 * k, entry(k, index, 1'b0, tag)));
  endtask

  task automatic wait_done(input int limit, input string what);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%s: %0d pairs missing", what, expected.size()));
  endtask

  task automatic clear_lanes();
    for (int k = 0; k < 4; k++) begin
      pending[k].delete();
      fifo[k].delete();
    end
  endtask

  int skew[4];
  int losses_before;
  int base;
  int lead;

  initial begin
    cycles(10);
    lane_ready_async = 4'hF;
    rst = 1'b0;
    cycles(5);
    if (lane_overflow !== 4'h5)
      fail("overflow flags not passed through");

    // 1: alignment by start flags, lanes skewed by up to 8 words of old data
    for (int k = 0; k < 4; k++) begin
      skew[k] = (k == 2) ? 8 : $urandom_range(8);
      for (int i = 0; i < skew[k]; i++)
        pending[k].push_back(entry(k, 3000 + 4 * i + k, 1'b0, 1));
      for (int w = 0; w < 40; w++)
        pending[k].push_back(entry(k, w, w == 0, 1));
    end
    for (int k = 0; k < 4; k++)
      expected.push_back(pair(2 * k, entry(k, 0, 1'b1, 1)));
    for (int w = 1; w < 40; w++)
      expect_column(w, 8 * w, 1);
    wait_done(2000, "start flags");
    if (!aligned)
      fail("not aligned after start flags");
    if (losses != 0)
      fail("alignment loss while aligning");

    // 2: a marker on all lanes while aligned ends alignment and restarts the index
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 10; w++)
        pending[k].push_back(entry(k, w, w == 0, 2));
    for (int k = 0; k < 4; k++)
      expected.push_back(pair(2 * k, entry(k, 0, 1'b1, 2)));
    for (int w = 1; w < 10; w++)
      expect_column(w, 8 * w, 2);
    wait_done(1000, "new marker");
    if (losses != 1)
      fail($sformatf("%0d alignment losses for a new marker, expected 1", losses));

    // 3: core reset with no marker, realign on word indices across the 2^13 wrap
    rst = 1'b1;
    clear_lanes();
    expected.delete();
    cycles(16);
    base = 8185;
    lead = 0;
    for (int k = 0; k < 4; k++) begin
      skew[k] = (k == 1) ? 8 : $urandom_range(8);
      if (skew[k] > lead)
        lead = skew[k];
      for (int w = base + skew[k]; w < base + 60; w++)
        pending[k].push_back(entry(k, w % 8192, 1'b0, 3));
    end
    for (int w = base + lead; w < base + 60; w++)
      expect_column(w % 8192, 8 * w, 3);
    losses = 0;
    rst = 1'b0;
    wait_done(2000, "word indices");
    if (losses != 0)
      fail("alignment loss while aligning on indices");

    // 4: a dropped word on lane 2 ends alignment once, then the lanes realign after it
    for (int w = 60; w < 90; w++)
      for (int k = 0; k < 4; k++)
        if (!(k == 2 && w == 70))
          pending[k].push_back(entry(k, w, 1'b0, 4));
    for (int w = 60; w < 90; w++)
      if (w != 70)
        expect_column(w, 8 * w, 4);
    wait_done(2000, "dropped word");
    if (losses != 1)
      fail($sformatf("%0d alignment losses for a dropped word, expected 1", losses));

    // 5: a lane that stops being ready ends alignment, and nothing more is released
    for (int w = 90; w < 200; w++) begin
      for (int k = 0; k < 4; k++)
        pending[k].push_back(entry(k, w, 1'b0, 5));
      expect_column(w, 8 * w, 5);
    end
    cycles(40);
    losses_before = losses;
    lane_ready_async[3] = 1'b0;
    cycles(8);
    if (losses != losses_before + 1 || aligned)
      fail("lane not ready did not end alignment");
    released = 0;
    cycles(100);
    if (released != 0)
      fail("pairs released with a lane not ready");
    expected.delete();

    // 6: after a core reset, index 100 counts as ahead of stale words at 5000 (3292 ahead)
    rst = 1'b1;
    lane_ready_async = 4'hF;
    clear_lanes();
    cycles(16);
    for (int i = 0; i < 3; i++)
      pending[0].push_back(entry(0, 5000 + i, 1'b0, 6));
    for (int w = 104; w < 130; w++)
      pending[0].push_back(entry(0, w, 1'b0, 6));
    for (int k = 1; k < 4; k++)
      for (int w = 100; w < 130; w++)
        pending[k].push_back(entry(k, w, 1'b0, 6));
    for (int w = 104; w < 130; w++)
      expect_column(w, 8 * w, 6);
    rst = 1'b0;
    wait_done(2000, "stale words far behind");

    // 7: lane 2 is not ready while the others run on for 60 words before the marker; their
    // buffers stay below full, and lane 2 joins just before its start word
    lane_ready_async[2] = 1'b0;
    cycles(5);
    clear_lanes();
    expected.delete();
    for (int k = 0; k < 4; k++) begin
      if (k != 2) begin
        for (int w = 500; w < 560; w++)
          pending[k].push_back(entry(k, w, 1'b0, 7));
        for (int w = 0; w < 20; w++)
          pending[k].push_back(entry(k, w, w == 0, 7));
      end
    end
    for (int k = 0; k < 4; k++)
      expected.push_back(pair(2 * k, entry(k, 0, 1'b1, 7)));
    for (int w = 1; w < 20; w++)
      expect_column(w, 8 * w, 7);
    deepest = 0;
    while (pending[0].size() > 22)
      cycles(1);
    if (deepest > 20)
      fail($sformatf("a buffer reached %0d words while lane 2 waited", deepest));
    lane_ready_async[2] = 1'b1;
    for (int w = 0; w < 20; w++)
      pending[2].push_back(entry(2, w, w == 0, 7));
    wait_done(2000, "late lane with its marker");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Figures, the single-path phase check and the final resets of tumen_btp_tb

function automatic int phase_step(input int from, input int to);
  int step;
  step = (to - from) & 16'hFFFF;
  return step >= 32768 ? step - 65536 : step;
endfunction

// Consecutive corrections of one track whose delay stays within one tap, across a tap boundary
// too, keep their phase within 5 degrees (910 units of 2^-16 turn). The corrections were matched bit for bit, so
// this holds for the model's file and the block alike.
task automatic check_single_path();
  int steps;
  int last [64][4];
  int awv;
  int path;
  int delay;
  int phase;
  int prev_delay;
  int prev_phase;
  steps = 0;
  foreach (last[a, p]) last[a][p] = -1;
  if (expect_ctrl[0] !== 1'b1) fail("single path: CTRL.DEROT is not set");
  for (int c = 0; c < num_corrs; c++) begin
    awv = int'(corr_mem[c][45:40]);
    path = int'(corr_mem[c][33:32]);
    delay = int'(corr_mem[c][31:16]);
    phase = int'(corr_mem[c][15:0]);
    if (last[awv][path] >= 0) begin
      prev_delay = int'(corr_mem[last[awv][path]][31:16]);
      prev_phase = int'(corr_mem[last[awv][path]][15:0]);
      if ((prev_delay >> 8) - (delay >> 8) <= 1 && (delay >> 8) - (prev_delay >> 8) <= 1) begin
        if ((prev_delay >> 8) != (delay >> 8)) steps++;
        if (phase_step(prev_phase, phase) > 910 || phase_step(prev_phase, phase) < -910)
          fail($sformatf("single path: correction %0d, delay 0x%04h to 0x%04h, phase moved by %0d",
                         c, prev_delay, delay, phase_step(prev_phase, phase)));
      end
    end
    last[awv][path] = c;
  end
  if (steps == 0) fail("single path: no track crossed a tap boundary");
  $display("single path: %0d tap crossings, phase steps within 5 degrees", steps);
endtask

task automatic run_figures();
  int chain_first;
  int chain_last;
  int best_first;
  int best_last;
  int start_now;
  int start_next;
  real rate;

  if (test_name == "workload") begin
    if (strobes_expected_out == 0) fail("workload: no subfield was expected");
    $display("FIGURE updates_per_subfield %0.4f", real'(reports_complete + reports_truncated) / real'(strobes_expected_out));
  end

  if (test_name == "saturate") begin
    // longest run of back-to-back subfields, starts 768 apart, each with a correction
    best_first = 0;
    best_last = 0;
    chain_first = 0;
    for (int r = 0; r < num_reports; r++) begin
      if (report_slots[r] == 0) begin
        chain_first = r + 1;
        continue;
      end
      chain_last = r;
      if (chain_last - chain_first > best_last - best_first) begin
        best_first = chain_first;
        best_last = chain_last;
      end
      if (r + 1 < num_reports) begin
        start_now = int'(report_mem[report_first[r]][31:16]);
        start_next = int'(report_mem[report_first[r + 1]][31:16]);
        if (((start_next - start_now) & 16'hFFFF) != 768 || report_epoch[r] != report_epoch[r + 1])
          chain_first = r + 1;
      end
    end
    if (best_last == best_first) fail("saturate: no two back-to-back subfields with corrections");
    rate = 768.0 * real'(best_last - best_first) / real'(report_first_cycle[best_last] - report_first_cycle[best_first]);
    $display("saturate: subfields %0d to %0d, first corrections at cycles %0d and %0d",
             best_first, best_last, report_first_cycle[best_first], report_first_cycle[best_last]);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (rate < 1.98 || rate > 2.02) fail($sformatf("saturate: %0.4f samples per cycle, 2 expected", rate));
  end

  if (backpressure)
    $display("back-pressure: %0d reports complete, %0d truncated, %0d dropped", reports_complete, reports_truncated, reports_dropped);

  if (test_name == "single_path")
    check_single_path();
endtask

// All four kinds of reset at once while the lanes stream noise, then a marker column and one
// subfield of the testbench's own. Its outputs are checked for form and for agreement between
// the report and the corrections, since no model result exists for them.
task automatic final_resets();
  int start_line;
  int awv;
  int start;
  int length;
  int valid_count;
  logic [64:0] word;
  logic [31:0] status_expect;

  // The lane resets lead by a lane cycle, so that every lane drops its ready flag while the core
  // is still in reset and no alignment loss is counted after it.
  status_stable = 0;
  free_mode = 1;
  ahb_lock();
  for (int k = 0; k < 4; k++) lane_reset_left[k] = LANE_RESET_CYCLES;
  #(lane_period[0]);
  fork
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      core_rst_n = 1'b1;
      core_rise_at = $realtime;
    end
    begin
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      repeat (AHB_RESET_CYCLES) @(negedge hclk);
      ahb_hresetn = 1'b1;
    end
  join
  set_defaults();
  ahb_unlock();
  repeat (120) @(negedge hclk);

  check_reset_registers("after every reset at once", 0);
  ahb_check(ADDR_STATUS, 32'h0000_003C, "STATUS with every lane ready and no marker yet");
  write_config();

  // marker column ahead of every lane
  tail_marker_line = max_done() + 12;
  start_line = tail_marker_line + 1 + 120;
  awv = rand_range(0, 63);
  start = 8 * 120 + rand_range(0, 7);
  while (min_done() < tail_marker_line + 20) @(negedge core_clk);
  repeat (80) @(negedge core_clk);
  ahb_check(ADDR_STATUS, 32'h0000_003E, "STATUS after the marker that follows every reset");
  send_strobe_at(start_line - 40, awv, start, 0, "the final subfield");

  length = 2 + num_paths + (expect_ctrl[1] ? 64 : 0);
  while (free_words < length) begin
    @(negedge core_clk);
    if (min_done() > start_line + 400)
      fail($sformatf("final subfield: %0d of %0d report words seen", free_words, length));
  end
  repeat (1500) @(negedge core_clk);
  if (free_words != length) fail($sformatf("final subfield: %0d report words, %0d expected", free_words, length));

  // header
  word = free_word[0];
  valid_count = int'(word[10:8]);
  if (word[64] || word[5:0] != 6'(awv) || !word[6] || word[7] != expect_ctrl[1] || valid_count > num_paths ||
      word[15:11] != 0 || word[31:16] != 16'(start) || word[47:32] != 16'd1 || word[55:48] != 0 || word[63:56] != 8'hA5)
    fail($sformatf("final subfield: header %s for AWV %0d, start %0d, first update, sequence 1", word_text(word), awv, start));

  // path words and their corrections
  if (free_corrs != valid_count)
    fail($sformatf("final subfield: %0d corrections for %0d valid slots", free_corrs, valid_count));
  for (int j = 0; j < num_paths; j++) begin
    word = free_word[1 + j];
    if (word[64] || word[33:32] != 2'(j) || word[47:43] != 0 || word[15] != 0)
      fail($sformatf("final subfield: path word %0d is %s", j, word_text(word)));
    if (j < valid_count) begin
      if (!word[34] || !word[35])
        fail($sformatf("final subfield: slot %0d of a first update is not a valid new track: %s", j, word_text(word)));
      if (free_corr[j] !== {6'(awv), 2'(j), word[15:0], word[31:16]})
        fail($sformatf("final subfield: correction %s, path word %s", corr_text(free_corr[j]), word_text(word)));
      if (j > 0 && free_corr_cycle[j] != free_corr_cycle[j - 1] + 1)
        fail("final subfield: corrections not on consecutive cycles");
    end else if (word[63:0] != {30'b0, 2'(j), 32'b0}) begin
      fail($sformatf("final subfield: invalid slot %0d has path word %s", j, word_text(word)));
    end
  end

  // status word
  word = free_word[length - 1];
  if (word !== {1'b1, 8'h5A, 8'h00, 16'd1, 9'b0, 7'(length - 1), 14'b0, expect_ctrl[1], 1'b0})
    fail($sformatf("final subfield: status word %s", word_text(word)));

  repeat (100) @(negedge hclk);
  ahb_lock();
  @(negedge hclk);
  op_clear();
  op_add(0, ADDR_SUBFIELDS, 0, 2, 1, 32'd1, "SUBFIELDS after the final subfield");
  op_add(0, ADDR_STROBE_DROPS, 0, 2, 1, 32'd0, "STROBE_DROPS after the final subfield");
  op_add(0, ADDR_REPORT_DROPS, 0, 2, 1, 32'd0, "REPORT_DROPS after the final subfield");
  op_add(0, ADDR_REPORT_TRUNCS, 0, 2, 1, 32'd0, "REPORT_TRUNCS after the final subfield");
  op_add(0, ADDR_ALIGN_LOSSES, 0, 2, 1, 32'd0, "ALIGN_LOSSES after the final subfield");
  ahb_run();
  ahb_unlock();
  $display("final subfield: AWV %0d, start %0d, %0d valid slots", awv, start, valid_count);
endtask

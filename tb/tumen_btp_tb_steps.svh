// Reset steps over the register and lane crossings of tumen_btp_tb

localparam int FLAG_AHB_RESET     = 8;
localparam int FLAG_STEP_TRANSFER = 16;
localparam int FLAG_STEP_LANE     = 32;

// Slots are counted in cycles of the stepped reset's own clock. A transfer window is counted from
// the end of an AHB reset released at a fixed phase against core_clk, which restarts both register
// crossings, so that every step meets the same configuration transfer and status loop. A
// readmission window is counted from the lane clock edge at which the lane's ready flag rises,
// one cycle ahead of a marker.
localparam real TRANSFER_CORE_AT     = 17.5;
localparam int  TRANSFER_CORE_SLOTS  = 23;
localparam int  TRANSFER_HCLK_AT     = 8;
localparam int  TRANSFER_HCLK_SLOTS  = 12;
localparam int  READMIT_CORE_FIRST   = -3;
localparam int  READMIT_CORE_SLOTS   = 24;
localparam int  READMIT_HCLK_FIRST   = -2;
localparam int  READMIT_HCLK_SLOTS   = 12;
localparam int  READMIT_LANE_FIRST   = -4;
localparam int  READMIT_LANE_SLOTS   = 9;
localparam real READMIT_RESTART_LEAD = 30.0;

int    step_count;
string step_text;
int    transfer_slot  [64];
int    readmit_slot   [64];
int    transfers_done;
int    readmits_done;

// counters expected since the last core reset; one more alignment loss is allowed where a lane
// reset meets the realignment within a few cycles, which the ports do not show
int    reports_at_reset;
int    expect_losses;
int    maybe_losses;

function automatic string step_kind_text();
  case (step_kind)
    STEP_CORE: return "core reset";
    STEP_AHB:  return "AHB reset";
    STEP_BOTH: return "core and AHB resets";
    default:   return "lane reset";
  endcase
endfunction

function automatic real phase_in_pattern(input real at);
  real pattern;
  pattern = 17.0 * core_period;
  return at - $floor(at / pattern) * pattern;
endfunction

task automatic shuffle(inout int values [64], input int count);
  int other;
  int keep;
  for (int k = count - 1; k > 0; k--) begin
    other = rand_range(0, k);
    keep = values[k];
    values[k] = values[other];
    values[other] = keep;
  end
endtask

// first marker line of the case in a range
function automatic int marker_after(input int from, input int to);
  for (int line = from; line < to && line < num_lines; line++)
    if (line_marker[line]) return line;
  return -1;
endfunction

// writes of the case that belong to the step before strobe i
function automatic void step_writes(input int i, output int first, output int count);
  int low;
  int high;
  low = i > 0 ? strobe_first[i - 1] : 0;
  high = strobe_first[i];
  first = -1;
  count = 0;
  for (int w = 0; w < num_writes; w++) begin
    if (int'(writes_mem[w][59:44]) > low && int'(writes_mem[w][59:44]) < high) begin
      if (first < 0) first = w;
      count++;
    end
  end
endfunction

function automatic int step_write_line(input int i);
  int first;
  int count;
  step_writes(i, first, count);
  if (first < 0) return -1;
  return int'(writes_mem[first][59:44]);
endfunction

task automatic queue_step_writes(input int i);
  int first;
  int count;
  step_writes(i, first, count);
  if (count != 4) fail($sformatf("steps case: %0d writes before strobe %0d, 4 expected", count, i));
  for (int w = first; w < first + count; w++) begin
    op_add(1, writes_mem[w][43:32], writes_mem[w][31:0], 2, 0, 0, "");
    set_expected(writes_mem[w][43:32], writes_mem[w][31:0]);
  end
endtask

// waits and resets
task automatic wait_until(input real at);
  if ($realtime < at - 0.001) #(at - 0.001 - $realtime);
endtask

// Resets at their minimum lengths, asserted on the first falling edge at or after a slot time.
// A slot time already past would move the step off its slot.
task automatic wait_slot(input real at);
  if ($realtime > at)
    fail($sformatf("testbench: the %s came %0.3f ns after its slot time", step_text, $realtime - at));
  wait_until(at);
endtask

task automatic core_reset_at(input real at);
  wait_slot(at);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  repeat (CORE_RESET_CYCLES) @(negedge core_clk);
  core_rst_n = 1'b1;
  core_rise_at = $realtime;
endtask

real ahb_released_at;

task automatic ahb_reset_at(input real at);
  wait_slot(at);
  @(negedge hclk);
  ahb_hresetn = 1'b0;
  repeat (AHB_RESET_CYCLES) @(negedge hclk);
  ahb_hresetn = 1'b1;
  ahb_released_at = $realtime;
endtask

task automatic step_reset_at(input real at);
  case (step_kind)
    STEP_CORE: core_reset_at(at);
    STEP_AHB:  ahb_reset_at(at);
    default:
      fork
        core_reset_at(at);
        ahb_reset_at(at);
      join
  endcase
endtask

// The core's snapshot request waits through an AHB reset, so the status registers hold the
// current snapshot again from the first hclk cycle that takes a transfer. When the core is in
// reset too, they read 0 until its first snapshot after that reset, whose counters are 0. The
// testbench reads SUBFIELDS in eight cycles from that first one, and the configuration, which is
// back at its reset values.
task automatic check_after_ahb_reset(input real released_at, input bit core_too);
  int subfields;
  subfields = core_too ? 0 : rpt_index - reports_at_reset;
  wait_until(released_at + 2.0 * hclk_period);
  @(negedge hclk);
  op_clear();
  for (int k = 0; k < 8; k++)
    op_add(0, ADDR_SUBFIELDS, 0, 2, 0, 0, "");
  op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, {"CTRL after the ", step_text});
  op_add(0, ADDR_SIGNS, 0, 2, 1, 32'h0, {"SIGNS after the ", step_text});
  op_add(0, ADDR_FOLD, 0, 2, 1, 32'h3, {"FOLD after the ", step_text});
  op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, {"TRACK after the ", step_text});
  ahb_run();
  for (int k = 0; k < 8; k++)
    if (op_result[k] !== 32'(subfields))
      fail($sformatf("SUBFIELDS read %0d hclk cycles after the %s is 0x%08h, %0d expected",
                     k + 3, step_text, op_result[k], subfields));
  set_defaults();
endtask

// counters, STATUS and configuration
task automatic check_step_counters(input string when, input logic [31:0] status = 32'h3E);
  logic [31:0] losses;
  ahb_lock();
  @(negedge hclk);
  op_clear();
  op_add(0, ADDR_SUBFIELDS, 0, 2, 1, rpt_index - reports_at_reset, {"SUBFIELDS ", when});
  op_add(0, ADDR_STROBE_DROPS, 0, 2, 1, 32'h0, {"STROBE_DROPS ", when});
  op_add(0, ADDR_REPORT_DROPS, 0, 2, 1, 32'h0, {"REPORT_DROPS ", when});
  op_add(0, ADDR_REPORT_TRUNCS, 0, 2, 1, 32'h0, {"REPORT_TRUNCS ", when});
  op_add(0, ADDR_ALIGN_LOSSES, 0, 2, 0, 0, "");
  op_add(0, ADDR_STATUS, 0, 2, 1, status, {"STATUS ", when});
  op_add(0, ADDR_CTRL, 0, 2, 1, expect_ctrl, {"CTRL ", when});
  op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, {"SIGNS ", when});
  op_add(0, ADDR_FOLD, 0, 2, 1, expect_fold, {"FOLD ", when});
  op_add(0, ADDR_TRACK, 0, 2, 1, expect_track, {"TRACK ", when});
  ahb_run();
  losses = op_result[4];
  ahb_unlock();
  if (losses < expect_losses || losses > expect_losses + maybe_losses)
    fail($sformatf("ALIGN_LOSSES %s is %0d, %0d expected%s", when, losses, expect_losses,
                   maybe_losses > 0 ? $sformatf(" (or %0d)", expect_losses + maybe_losses) : ""));
  expect_losses = int'(losses);
  maybe_losses = 0;
endtask

// the previous subfield's outputs, which must come out whatever the step before it did
task automatic wait_step_outputs(input int i, input int limit_line);
  wait_outputs_before(i, line_base + limit_line,
                      step_count > 0 ? {"no hang after the ", step_text} : "first subfields of the steps case");
  #40.0;
endtask

// first line after the previous subfield
function automatic int step_end_line(input int i);
  return strobe_first[i - 1] + 97;
endfunction

// lines that the outputs of the subfield before strobe i take after its last line, as in the case
function automatic int step_output_lines(input int i);
  int r;
  r = strobe_report[i - 1];
  if (r >= 0 && report_mem[report_first[r]][7]) return 46;
  return 14;
endfunction

task automatic name_step(input string window, input int slot, input int lane);
  step_count++;
  step_text = $sformatf("%s in %s, slot %0d%s (step %0d)", step_kind_text(), window, slot,
                        lane >= 0 ? $sformatf(" of lane %0d", lane) : "", step_count);
  $display("%0.3f ns: %s", $realtime, step_text);
endtask

// Core reset, or core and AHB resets, over a configuration transfer and the status loop, in the
// gap after the previous subfield
task automatic step_transfer_gap(input int i);
  int   slot;
  real  restart_at;
  int   end_line;
  end_line = step_end_line(i);
  slot = transfer_slot[transfers_done++];
  wait_step_outputs(i, end_line + step_output_lines(i));
  name_step("the transfer window", slot, -1);
  check_step_counters($sformatf("before step %0d", step_count));
  while (min_done() < line_base + step_write_line(i)) @(negedge core_clk);

  // restart, new configuration and the step
  restart_at = 0.0;
  ahb_lock();
  fork
    begin
      restart_crossings(1, 0.0, restart_at);
      op_clear();
      queue_step_writes(i);
      ahb_run();
    end
    begin
      wait (restart_at > 0.0);
      step_reset_at(restart_at + TRANSFER_CORE_AT + slot * core_period);
    end
  join
  if (step_kind == STEP_BOTH)
    check_after_ahb_reset(ahb_released_at, 1);
  ahb_unlock();
  reports_at_reset = rpt_index;
  expect_losses = 0;
endtask

// AHB reset of minimum length with its end at a fixed phase against core_clk, or at the first
// falling edge of hclk after a time
task automatic restart_crossings(input bit fixed_phase, input real not_before, output real restart_at);
  wait_until(not_before);
  @(negedge hclk);
  while (fixed_phase && phase_in_pattern($realtime) >= hclk_period) @(negedge hclk);
  ahb_hresetn = 1'b0;
  repeat (AHB_RESET_CYCLES) @(negedge hclk);
  ahb_hresetn = 1'b1;
  restart_at = $realtime;
  repeat (2) @(negedge hclk);
endtask

// AHB reset over a configuration transfer and the status loop, inside the previous subfield
task automatic step_transfer_inside(input int i);
  int  slot;
  real restart_at;
  slot = transfer_slot[transfers_done++];
  while (min_done() < line_base + step_write_line(i)) @(negedge core_clk);
  wait_step_outputs(i - 1, step_write_line(i));
  name_step("the transfer window", slot, -1);
  check_step_counters($sformatf("before step %0d", step_count));

  // restart, new configuration and the step
  ahb_lock();
  restart_crossings(1, 0.0, restart_at);
  op_clear();
  queue_step_writes(i);
  ahb_run();
  ahb_reset_at(restart_at + hclk_period * (TRANSFER_HCLK_AT + slot) - 0.5 * hclk_period);
  check_after_ahb_reset(ahb_released_at, 0);
  ahb_unlock();
  if (min_done() >= line_base + strobe_line[i])
    fail($sformatf("%s ended after line %0d, where the next strobe goes", step_text, strobe_line[i]));
endtask

// Core, AHB or both resets over a lane's readmission. The lane loses lock, its ready flag rises
// again one cycle ahead of a marker, and the marker's first words cross into the core.
task automatic step_readmission(input int i);
  int  slot;
  int  lane;
  int  marker;
  int  end_line;
  real ready_at;
  end_line = step_end_line(i);
  slot = readmit_slot[readmits_done++];
  lane = rand_range(0, 3);
  marker = marker_after(end_line, strobe_line[i]);
  if (marker < 0) fail($sformatf("steps case: no marker before strobe %0d", i));
  lock_low_from[lane] = line_base + marker - 24;
  lock_low_to[lane] = line_base + marker - 16;
  wait_step_outputs(i, end_line + step_output_lines(i));
  name_step("the readmission window", slot, lane);

  // random configuration
  while (min_done() < line_base + step_write_line(i)) @(negedge core_clk);
  ahb_lock();
  @(negedge hclk);
  op_clear();
  queue_step_writes(i);
  ahb_run();
  ahb_unlock();

  // counters with the lane out
  while (lane_done[lane] < line_base + marker - 16) @(negedge core_clk);
  expect_losses++;
  check_step_counters($sformatf("before step %0d", step_count), 32'h3C & ~(32'h4 << lane));

  // the step
  while (lane_done[lane] < line_base + marker - 6) @(negedge core_clk);
  ready_at = lane_drive_at[lane] + (line_base + marker - (lane_done[lane] - 1) + 0.5) * lane_period[lane];
  ahb_lock();
  if (step_kind == STEP_AHB)
    step_reset_at(ready_at + 2.0 * slot - 0.5 * hclk_period);
  else
    step_reset_at(ready_at + slot * core_period - 0.5 * core_period);
  if (step_kind != STEP_CORE)
    check_after_ahb_reset(ahb_released_at, step_kind == STEP_BOTH);
  ahb_unlock();
  if (step_kind != STEP_AHB) begin
    reports_at_reset = rpt_index;
    expect_losses = 0;
  end
endtask

// Lane reset over the lane's own readmission, with a configuration transfer and the status loop
// restarted in the same window. The lane needs a second marker after its reset.
task automatic step_lane_reset(input int i);
  int  slot;
  int  lane;
  int  marker;
  int  end_line;
  real ready_at;
  real restart_at;
  real lost_at;
  end_line = step_end_line(i);
  slot = readmit_slot[readmits_done] % 16 + READMIT_LANE_FIRST;
  lane = readmit_slot[readmits_done] / 16;
  readmits_done++;
  marker = marker_after(end_line, strobe_line[i]);
  if (marker < 0 || marker_after(marker + 1, strobe_line[i]) < 0)
    fail($sformatf("steps case: no two markers before strobe %0d", i));
  lock_low_from[lane] = line_base + marker - 24;
  lock_low_to[lane] = line_base + marker - 16;
  reset_at_line[lane] = line_base + marker + slot;
  wait_step_outputs(i, end_line + step_output_lines(i));
  name_step("the readmission and transfer window", slot, lane);

  // counters with the lane out
  while (lane_done[lane] < line_base + marker - 16) @(negedge core_clk);
  expect_losses++;
  check_step_counters($sformatf("before step %0d", step_count), 32'h3C & ~(32'h4 << lane));

  // restart and new configuration; the lane resets itself on its slot line
  while (lane_done[lane] < line_base + marker - 10) @(negedge core_clk);
  ready_at = lane_drive_at[lane] + (line_base + marker - (lane_done[lane] - 1) + 0.5) * lane_period[lane];
  ahb_lock();
  restart_crossings(0, ready_at - READMIT_RESTART_LEAD, restart_at);
  op_clear();
  queue_step_writes(i);
  ahb_run();
  ahb_unlock();

  // The deskew cannot align on the marker before the lane's first word has reached its buffer
  // head and the other lanes have discarded at least 13 older words, one a cycle, so a lane reset
  // seen before then costs no alignment loss. One seen later may or may not end the alignment.
  lost_at = ready_at + (slot + 2) * lane_period[lane] + 2.0 * core_period;
  if (lost_at > ready_at + 3.0 * lane_period[lane] + 15.0 * core_period)
    maybe_losses = 1;
endtask

// All steps of the run's kind, after the run's own case
task automatic run_steps();
  string dir;
  int    transfers;
  int    readmits;
  int    need_transfers;
  int    need_readmits;
  int    flags;

  steps_on = 1;
  free_mode = 0;
  ready_always = 1;
  backpressure = 0;

  // The case starts with a marker once the deskew has realigned after a core reset, so that the
  // model starts from a clear core and the marker costs exactly one alignment loss.
  line_base = max_done() + 60;
  if (!$value$plusargs("stepsdir=%s", dir))
    case (step_kind)
      STEP_CORE: dir = "tests/cases/steps_core";
      STEP_AHB:  dir = "tests/cases/steps_ahb";
      STEP_BOTH: dir = "tests/cases/steps_both";
      default:   dir = "tests/cases/steps_lane";
    endcase
  case_dir = dir;
  load_case();
  derive_case();
  tail_marker_line = -1;

  // clear core and the case's configuration
  @(negedge core_clk);
  core_rst_n = 1'b0;
  repeat (CORE_RESET_CYCLES) @(negedge core_clk);
  core_rst_n = 1'b1;
  core_rise_at = $realtime;
  repeat (40) @(negedge hclk);
  write_config();
  watchdog_at = $realtime + (num_lines + 2500) * 4.6 + 40000.0;
  $display("steps: %s, case %s from stream line %0d", step_kind_text(), case_dir, line_base);

  // checkers start on the new case
  corr_seen = 0;
  corr_cycle_last = 0;
  rpt_index = 0;
  rpt_pos = 0;
  reports_complete = 0;
  reports_truncated = 0;
  reports_dropped = 0;
  reports_at_reset = 0;
  expect_losses = 1;
  maybe_losses = 0;
  step_count = 0;
  transfers_done = 0;
  readmits_done = 0;

  // Slots in a random order, so that each step starts from the state that another slot left. A
  // lane reset's slot holds its lane in the bits above 4.
  transfers = 0;
  readmits = 0;
  for (int i = 0; i < num_strobes; i++) begin
    if (strobe_flags[i] & FLAG_STEP_LANE) readmits++;
    else if (strobe_flags[i] & FLAG_STEP_TRANSFER) transfers++;
  end
  case (step_kind)
    STEP_LANE: begin
      need_transfers = 0;
      need_readmits = 4 * READMIT_LANE_SLOTS;
      for (int n = 0; n < need_readmits; n++)
        readmit_slot[n] = 16 * (n / READMIT_LANE_SLOTS) + n % READMIT_LANE_SLOTS;
    end
    STEP_AHB: begin
      need_transfers = TRANSFER_HCLK_SLOTS;
      need_readmits = READMIT_HCLK_SLOTS;
      for (int n = 0; n < need_readmits; n++) readmit_slot[n] = READMIT_HCLK_FIRST + n;
    end
    default: begin
      need_transfers = TRANSFER_CORE_SLOTS;
      need_readmits = READMIT_CORE_SLOTS;
      for (int n = 0; n < need_readmits; n++) readmit_slot[n] = READMIT_CORE_FIRST + n;
    end
  endcase
  if (transfers != need_transfers || readmits != need_readmits)
    fail($sformatf("steps case: %0d transfer and %0d readmission steps, the windows need %0d and %0d",
                   transfers, readmits, need_transfers, need_readmits));
  for (int n = 0; n < transfers; n++) transfer_slot[n] = n;
  shuffle(transfer_slot, transfers);
  shuffle(readmit_slot, readmits);

  // steps and subfields
  for (int i = 0; i < num_strobes; i++) begin
    flags = strobe_flags[i];
    if (step_kind == STEP_LANE && (flags & FLAG_STEP_LANE))
      step_lane_reset(i);
    else if (flags & FLAG_STEP_LANE)
      step_readmission(i);
    else if ((flags & FLAG_STEP_TRANSFER) && step_kind == STEP_AHB)
      step_transfer_inside(i);
    else if (flags & FLAG_STEP_TRANSFER)
      step_transfer_gap(i);
    if (flags & (FLAG_STEP_TRANSFER | FLAG_STEP_LANE))
      after_step[i] = step_text;
    send_strobe_at(line_base + strobe_line[i], strobe_awv[i], strobe_start[i], 0, $sformatf("strobe %0d of the steps", i));
  end

  // last outputs and counters
  while (corr_seen < num_corrs || rpt_index < num_reports) begin
    @(negedge core_clk);
    if (min_done() > line_base + num_lines + 200)
      fail($sformatf("no hang after the %s: %0d of %0d corrections and %0d of %0d reports seen",
                     step_text, corr_seen, num_corrs, rpt_index, num_reports));
  end
  #40.0;
  check_step_counters("after the last step");
  $display("steps: %0d steps of the %s, %0d subfields checked", step_count, step_kind_text(), num_reports);
endtask

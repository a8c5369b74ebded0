// Case files, run options and disturbance planning for tumen_btp_tb

task automatic require_file(input string name);
  int fd;
  fd = $fopen({case_dir, "/", name}, "r");
  if (fd == 0) fail({"missing case file ", case_dir, "/", name});
  $fclose(fd);
endtask

function automatic int index_of_line(input int line);
  if (line < 0) return 0;
  if (tail_marker_line >= 0 && line > tail_marker_line) return (line - tail_marker_line - 1) % 8192;
  if (line < num_lines) return line_index[line] < 0 ? 0 : line_index[line];
  return (line_index[num_lines - 1] + line - num_lines + 1) % 8192;
endfunction

function automatic int prev_start_line(input int i);
  int line;
  line = 0;
  for (int j = 0; j < i; j++)
    if ((strobe_flags[j] & 1) == 0) line = strobe_first[j];
  return line;
endfunction

function automatic int report_count_before(input int i);
  int count;
  count = 0;
  for (int r = 0; r < num_reports; r++)
    if (report_epoch[r] == epoch && report_strobe[r] < i) count++;
  return count;
endfunction

task automatic choose_run();
  ready_always   = 0;
  backpressure   = 0;
  background_ahb = 1;
  lane_skew_max  = 0;
  saturate       = 0;
  overflow_run   = 0;
  disturbance    = DISTURB_NONE;
  step_kind      = STEP_NONE;
  case (test_name)
    "workload":    begin case_name = "workload"; ready_always = 1; background_ahb = 0; end
    "saturate":    begin case_name = "saturate"; ready_always = 1; background_ahb = 0; saturate = 1; end
    "skew":        begin case_name = "workload"; lane_skew_max = 1; end
    "backpressure": begin case_name = "cir"; backpressure = 1; end
    "strobes":     begin case_name = "strobes"; overflow_run = 1; end
    "lockloss":    begin case_name = "realign"; disturbance = DISTURB_LOCK; end
    "lane_reset":  begin case_name = "realign"; disturbance = DISTURB_LANE_RST; step_kind = STEP_LANE; end
    "core_reset":  begin case_name = "reset"; disturbance = DISTURB_CORE_RST; step_kind = STEP_CORE; end
    "ahb_reset":   begin case_name = "reset"; disturbance = DISTURB_CORE_RST; step_kind = STEP_AHB; end
    "all_resets":  begin case_name = "reset"; disturbance = DISTURB_ALL_RST; step_kind = STEP_BOTH; end
    "single_path": case_name = "single_path";
    "config":      case_name = "config";
    default: fail({"unknown test ", test_name});
  endcase
endtask

task automatic load_case();
  require_file("meta.hex");
  require_file("config.hex");
  require_file("lanes.hex");
  require_file("strobes.hex");
  require_file("corr.hex");
  require_file("report.hex");
  for (int i = 0; i < 8; i++) meta_mem[i] = '0;
  $readmemh({case_dir, "/meta.hex"}, meta_mem);
  num_lines   = int'(meta_mem[0]);
  num_strobes = int'(meta_mem[1]);
  num_corrs   = int'(meta_mem[2]);
  num_words   = int'(meta_mem[3]);
  num_config  = int'(meta_mem[4]);
  case_cir    = meta_mem[5][0];
  case_cir_mixed = meta_mem[5][1];
  num_writes  = int'(meta_mem[6]);
  if (num_lines < 2 || num_lines > MAX_LINES - 4096 || num_strobes > MAX_STROBES || num_corrs > MAX_CORRS ||
      num_words > MAX_WORDS || num_config > MAX_CONFIG || num_writes > MAX_WRITES)
    fail($sformatf("case sizes out of range: %0d lines, %0d strobes, %0d corrections, %0d report words, %0d writes, %0d mid-traffic writes",
                   num_lines, num_strobes, num_corrs, num_words, num_config, num_writes));
  if (num_writes > 0) begin
    require_file("writes.hex");
    $readmemh({case_dir, "/writes.hex"}, writes_mem, 0, num_writes - 1);
  end
  if (num_config > 0) $readmemh({case_dir, "/config.hex"}, config_mem, 0, num_config - 1);
  $readmemh({case_dir, "/lanes.hex"}, lanes_mem, 0, num_lines - 1);
  if (num_strobes > 0) $readmemh({case_dir, "/strobes.hex"}, strobe_mem, 0, num_strobes - 1);
  if (num_corrs > 0) $readmemh({case_dir, "/corr.hex"}, corr_mem, 0, num_corrs - 1);
  if (num_words > 0) $readmemh({case_dir, "/report.hex"}, report_mem, 0, num_words - 1);
endtask

task automatic derive_case();
  int next_index;
  int r;
  int w;
  int corr_total;
  int accepted;
  int e;
  int best;
  bit cir_words;

  // word index of every line, restarted by marker columns
  next_index = -1;
  for (int i = 0; i < num_lines; i++) begin
    line_marker[i] = lanes_mem[i] === {4{MARKER}};
    if (line_marker[i]) begin
      line_index[i] = -1;
      next_index = 0;
    end else begin
      line_index[i] = next_index;
      if (next_index >= 0) next_index = (next_index + 1) % 8192;
    end
  end
  if (!line_marker[0]) fail("case: line 0 of lanes.hex is not a marker column");

  // reports
  r = 0;
  w = 0;
  num_paths = 0;
  while (w < num_words) begin
    if (r >= MAX_REPORTS) fail("case: too many reports");
    report_first[r] = w;
    while (w < num_words && !report_mem[w][64]) w++;
    if (w >= num_words) fail("case: report.hex ends inside a report");
    report_len[r] = w - report_first[r] + 1;
    report_slots[r] = int'(report_mem[report_first[r]][10:8]);
    cir_words = report_mem[report_first[r]][7];
    if (cir_words !== case_cir && !case_cir_mixed) fail($sformatf("case: report %0d CIR flag differs from meta.hex", r));
    if (num_paths == 0) num_paths = report_len[r] - 2 - (cir_words ? 64 : 0);
    else if (num_paths != report_len[r] - 2 - (cir_words ? 64 : 0))
      fail($sformatf("case: report %0d has %0d words", r, report_len[r]));
    w++;
    r++;
  end
  num_reports = r;
  if (num_paths == 0) num_paths = 3;

  // corrections per report
  corr_total = 0;
  for (int j = 0; j < num_reports; j++) begin
    report_corr[j] = corr_total;
    for (int c = 0; c < report_slots[j]; c++) begin
      if (corr_total + c < MAX_CORRS) begin
        corr_report[corr_total + c] = j;
        corr_leads[corr_total + c] = c == 0;
      end
    end
    corr_total += report_slots[j];
  end
  if (corr_total != num_corrs)
    fail($sformatf("case: reports announce %0d corrections, corr.hex holds %0d", corr_total, num_corrs));

  // strobes, their subfields and their epochs between core resets
  accepted = 0;
  e = 0;
  for (int i = 0; i < num_strobes; i++) begin
    strobe_flags[i] = int'(strobe_mem[i][47:40]);
    strobe_line[i]  = int'(strobe_mem[i][39:24]);
    strobe_awv[i]   = int'(strobe_mem[i][21:16]);
    strobe_start[i] = int'(strobe_mem[i][15:0]);
    best = -1;
    for (int line = 0; line < num_lines; line++)
      if (line_index[line] == strobe_start[i] / 8)
        if (best < 0 || (line - strobe_line[i] - 40) ** 2 < (best - strobe_line[i] - 40) ** 2) best = line;
    if (best < 0) fail($sformatf("case: strobe %0d start %0d is on no line", i, strobe_start[i]));
    strobe_first[i] = best;
    if ((strobe_flags[i] & 4) && !(strobe_flags[i] & 2)) e++;
    strobe_epoch[i] = e;
    strobe_report[i] = -1;
    if ((strobe_flags[i] & 3) == 0) begin
      if (accepted < num_reports) begin
        strobe_report[i] = accepted;
        report_strobe[accepted] = i;
        report_epoch[accepted] = e;
      end
      accepted++;
    end
    if ((strobe_flags[i] & 6) == 6) e++;
    if ((strobe_flags[i] & 2) && disturbance == DISTURB_NONE)
      fail($sformatf("case: strobe %0d needs a disturbance that this run does not make", i));
    if ((strobe_flags[i] & 6) == 6 && disturbance < DISTURB_CORE_RST)
      fail($sformatf("case: strobe %0d needs a core reset that this run does not make", i));
    if ((strobe_flags[i] & 6) == 2 && disturbance >= DISTURB_CORE_RST)
      fail($sformatf("case: strobe %0d needs a lane disturbance that this run does not make", i));
  end
  final_epoch = e;
  if (accepted != num_reports)
    fail($sformatf("case: %0d strobes are neither dropped nor aborted, report.hex holds %0d reports", accepted, num_reports));
endtask

task automatic setup_run();
  real ppm_limit;
  int  order [4];
  int  swap_with;
  int  tmp;

  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941176;
  if (core_period < 0.1 || core_period > 100.0) fail($sformatf("period_ns %f out of range", core_period));
  rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
  if (rng_state == 0) rng_state = 32'h1;
  for (int i = 0; i < 8; i++) void'(rand32());

  choose_run();
  if (!$value$plusargs("case=%s", case_name)) ;
  if (!$value$plusargs("casedir=%s", case_dir)) case_dir = {"tests/cases/", case_name};
  load_case();
  derive_case();

  // lanes: skew in whole words, phase, and a frequency offset that moves a lane by at most
  // half a word over the run
  hclk_period = 2.0;
  ppm_limit = 0.5e6 / real'(num_lines + 800);
  if (ppm_limit > 200.0) ppm_limit = 200.0;
  for (int k = 0; k < 4; k++) order[k] = k;
  for (int k = 3; k > 0; k--) begin
    swap_with = rand_range(0, k);
    tmp = order[k];
    order[k] = order[swap_with];
    order[swap_with] = tmp;
  end
  for (int k = 0; k < 4; k++) begin
    lane_skew[k] = rand_range(0, 8);
    lane_ppm[k] = (2.0 * rand_real() - 1.0) * ppm_limit;
  end
  if (lane_skew_max) begin
    lane_skew[order[0]] = 0;
    lane_skew[order[1]] = 8;
    lane_ppm[order[0]] = -ppm_limit;
    lane_ppm[order[1]] = ppm_limit;
    lane_ppm[order[2]] = ppm_limit;
    lane_ppm[order[3]] = -ppm_limit;
  end
  for (int k = 0; k < 4; k++) begin
    lane_period[k] = saturate ? 4.0 * core_period : 4.54545 * (1.0 + lane_ppm[k] * 1.0e-6);
    if (saturate) lane_ppm[k] = 0.0;
    lane_phase[k] = rand_real() * lane_period[k];
  end

  $display("run %s, case %s, seed %0d, core period %0.6f ns", test_name, case_dir, seed, core_period);
  for (int k = 0; k < 4; k++)
    $display("lane %0d: skew %0d words, period %0.6f ns (%0.1f ppm), phase %0.3f ns",
             k, lane_skew[k], lane_period[k], lane_ppm[k], lane_phase[k]);
endtask

// Lock loss and lane resets hit one lane, chosen by the seed. The other three keep running and
// must not lose the start words of the marker that the case sends 200 columns later.
task automatic plan_disturbances();
  int count;
  int line;
  int lane;
  count = 0;
  if (disturbance != DISTURB_LOCK && disturbance != DISTURB_LANE_RST) return;
  for (int i = 0; i < num_strobes; i++) begin
    if ((strobe_flags[i] & 6) != 2) continue;
    if (count > 0) fail("case: more than one lane disturbance");
    count++;
    line = rand_range(strobe_first[i] + 20, strobe_first[i] + 76);
    lane = rand_range(0, 3);
    if (disturbance == DISTURB_LOCK) begin
      lock_low_from[lane] = line;
      lock_low_to[lane] = line + rand_range(1, 40);
    end else begin
      reset_at_line[lane] = line;
    end
    $display("disturbance of subfield %0d on lane %0d from line %0d", i, lane, line);
  end
endtask

// the run's disturbance during an aborted subfield
task automatic disturb_subfield(input int i);
  int first;
  int line;
  first = strobe_first[i];
  if (disturbance == DISTURB_LOCK || disturbance == DISTURB_LANE_RST) begin
    line = MAX_LINES;
    for (int k = 0; k < 4; k++) begin
      if (lock_low_from[k] >= 0 && lock_low_from[k] < line) line = lock_low_from[k];
      if (reset_at_line[k] >= 0 && reset_at_line[k] < line) line = reset_at_line[k];
    end
    while (max_done() < line - 1) @(negedge core_clk);
    status_stable = 0;
    disturbances++;
    epoch_losses++;
    return;
  end
  line = rand_range(first + 20, first + 76);
  while (min_done() < line) @(negedge core_clk);
  wait_outputs_before(i, first + 80, $sformatf("core reset in subfield %0d", i));
  disturbances++;
  core_reset_sequence(disturbance == DISTURB_ALL_RST, report_count_before(i));
endtask

// Mid-traffic AHB writes of the case, each made after every lane has driven its line. The case
// places them well inside a subfield, so they apply from the next subfield start.
task automatic traffic_writes();
  int line;
  logic [11:0] addr;
  logic [31:0] data;
  for (int i = 0; i < num_writes; i++) begin
    line = int'(writes_mem[i][59:44]);
    addr = writes_mem[i][43:32];
    data = writes_mem[i][31:0];
    while (min_done() <= line) @(negedge hclk);
    ahb_write(addr, data);
    set_expected(addr, data);
    if (min_done() > line + 12)
      fail($sformatf("write %0d of 0x%03h: made after every lane had driven line %0d", i, addr, line + 12));
    writes_done++;
  end
endtask

// Lane overflow in a long gap. core_clk runs at twice its period for 600 ns while the lanes keep
// sending. The deskew then takes one column per 7.5 ns against one word per 4.5 ns on every lane,
// so every buffer fills and drops words. Each lane drops in its own places, which ends alignment
// at least once, and the deskew must realign on the word indices before the next strobe. How
// often alignment is lost depends on the lane phases, so ALIGN_LOSSES is read back here and the
// final check counts from that value.
task automatic overflow_stretch(input int i);
  int from_line;
  logic [31:0] losses;
  from_line = prev_start_line(i) + 100;
  while (min_done() < from_line) @(negedge core_clk);
  wait_outputs_before(i, strobe_line[i] - 200, $sformatf("overflow before strobe %0d", i));

  status_stable = 0;
  $display("overflow: core_clk at twice its period for 600 ns from line %0d", min_done());
  core_slow = 1;
  #600.0;
  @(negedge core_clk);
  core_slow = 0;
  lanes_overflowed = 4'hF;

  repeat (300) @(negedge core_clk);
  ahb_lock();
  @(negedge hclk);
  op_clear();
  op_add(0, ADDR_STATUS, 0, 2, 1, status_running(), "STATUS after every lane overflowed");
  op_add(0, ADDR_ALIGN_LOSSES, 0, 2, 0, 0, "");
  ahb_run();
  losses = op_result[1];
  ahb_unlock();
  if (losses <= epoch_losses || losses > epoch_losses + 20)
    fail($sformatf("overflow: ALIGN_LOSSES is %0d, from %0d before the stretch", losses, epoch_losses));
  $display("overflow: %0d alignment losses, realigned at line %0d", losses - epoch_losses, min_done());
  epoch_losses = int'(losses);
  if (min_done() >= strobe_line[i] - 8)
    fail($sformatf("overflow: the block was checked after line %0d", strobe_line[i] - 8));
  status_stable = 1;
  overflow_done = 1;
endtask

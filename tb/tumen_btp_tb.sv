// Tumen-BTP top-level testbench
`timescale 1ns/1ps

module tumen_btp_tb;

  localparam int MAX_LINES   = 65536;
  localparam int MAX_STROBES = 4096;
  localparam int MAX_CORRS   = 65536;
  localparam int MAX_WORDS   = 262144;
  localparam int MAX_REPORTS = 16384;
  localparam int MAX_CONFIG  = 256;
  localparam int MAX_WRITES  = 256;

  localparam logic [31:0] MARKER = 32'h8080_8080;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_SIGNS         = 12'h008;
  localparam logic [11:0] ADDR_FOLD          = 12'h00C;
  localparam logic [11:0] ADDR_TRACK         = 12'h010;
  localparam logic [11:0] ADDR_STATUS        = 12'h100;
  localparam logic [11:0] ADDR_SUBFIELDS     = 12'h104;
  localparam logic [11:0] ADDR_STROBE_DROPS  = 12'h108;
  localparam logic [11:0] ADDR_REPORT_DROPS  = 12'h10C;
  localparam logic [11:0] ADDR_REPORT_TRUNCS = 12'h110;
  localparam logic [11:0] ADDR_ALIGN_LOSSES  = 12'h114;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 4;
  localparam int AHB_RESET_CYCLES  = 4;

  // DUT ports
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        ahb_hresetn;
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_lock;
  logic [31:0] lane_data [4];
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        tmg_sf_valid;
  logic [5:0]  tmg_sf_awv;
  logic [15:0] tmg_sf_start;
  logic        tmg_corr_valid;
  logic [5:0]  tmg_corr_awv;
  logic [1:0]  tmg_corr_path;
  logic [15:0] tmg_corr_delay;
  logic [15:0] tmg_corr_phase;
  logic        rpt_valid;
  logic        rpt_ready;
  logic        rpt_last;
  logic [63:0] rpt_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  tumen_btp dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_lock0     (lane_lock[0]),
    .lane_lock1     (lane_lock[1]),
    .lane_lock2     (lane_lock[2]),
    .lane_lock3     (lane_lock[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tmg_sf_valid   (tmg_sf_valid),
    .tmg_sf_awv     (tmg_sf_awv),
    .tmg_sf_start   (tmg_sf_start),
    .tmg_corr_valid (tmg_corr_valid),
    .tmg_corr_awv   (tmg_corr_awv),
    .tmg_corr_path  (tmg_corr_path),
    .tmg_corr_delay (tmg_corr_delay),
    .tmg_corr_phase (tmg_corr_phase),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_last       (rpt_last),
    .rpt_data       (rpt_data),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // run control
  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  real   core_period;
  real   lane_period [4];
  real   hclk_period;
  bit    failed;
  bit    passed;

  // random numbers
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic real rand_real();
    return real'(rand32() >> 8) / 16777216.0;
  endfunction

  // two samples in -127..127, so never a marker byte
  function automatic logic [31:0] noise_word();
    logic [31:0] word;
    for (int b = 0; b < 4; b++)
      word[8*b +: 8] = 8'(rand_range(-127, 127));
    return word;
  endfunction

  task automatic fail(input string reason);
    if (!failed && !passed) begin
      failed = 1;
      $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, reason);
    end
    $finish(0);
  endtask

  // case files
  logic [31:0]  meta_mem   [0:7];
  logic [43:0]  config_mem [0:MAX_CONFIG-1];
  logic [127:0] lanes_mem  [0:MAX_LINES-1];
  logic [47:0]  strobe_mem [0:MAX_STROBES-1];
  logic [47:0]  corr_mem   [0:MAX_CORRS-1];
  logic [67:0]  report_mem [0:MAX_WORDS-1];
  logic [59:0]  writes_mem [0:MAX_WRITES-1];

  int num_lines;
  int num_strobes;
  int num_corrs;
  int num_words;
  int num_config;
  int num_writes;
  bit case_cir;
  bit case_cir_mixed;

  // derived from the case
  int  line_index   [MAX_LINES];
  bit  line_marker  [MAX_LINES];
  int  strobe_flags [MAX_STROBES];
  int  strobe_line  [MAX_STROBES];
  int  strobe_awv   [MAX_STROBES];
  int  strobe_start [MAX_STROBES];
  int  strobe_first [MAX_STROBES];
  int  strobe_epoch [MAX_STROBES];
  int  strobe_report[MAX_STROBES];
  int  report_first [MAX_REPORTS];
  int  report_len   [MAX_REPORTS];
  int  report_slots [MAX_REPORTS];
  int  report_corr  [MAX_REPORTS];
  int  report_epoch [MAX_REPORTS];
  int  report_strobe[MAX_REPORTS];
  int  corr_report  [MAX_CORRS];
  bit  corr_leads   [MAX_CORRS];
  int  num_reports;
  int  num_paths;
  int  final_epoch;

  // expected register contents
  logic [31:0] expect_ctrl;
  logic [31:0] expect_signs;
  logic [31:0] expect_fold;
  logic [31:0] expect_track;

  function automatic logic [31:0] id_value();
    return {16'h5442, 8'h01, 5'b0, 3'(num_paths)};
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL:  return 32'h0000_0003;
      ADDR_SIGNS: return 32'h0000_001E;
      ADDR_FOLD:  return 32'h0000_0007;
      ADDR_TRACK: return 32'h0000_0F77;
      default:    return 32'h0;
    endcase
  endfunction

  task automatic set_expected(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_CTRL:  expect_ctrl  = data & register_mask(addr);
      ADDR_SIGNS: expect_signs = data & register_mask(addr);
      ADDR_FOLD:  expect_fold  = data & register_mask(addr);
      ADDR_TRACK: expect_track = data & register_mask(addr);
      default: ;
    endcase
  endtask

  task automatic set_defaults();
    expect_ctrl  = 32'h1;
    expect_signs = 32'h0;
    expect_fold  = 32'h3;
    expect_track = 32'h242;
  endtask

  // run options
  bit    ready_always;
  bit    backpressure;
  bit    background_ahb;
  bit    lane_skew_max;
  bit    saturate;
  bit    overflow_run;
  int    disturbance;
  localparam int DISTURB_NONE      = 0;
  localparam int DISTURB_LOCK      = 1;
  localparam int DISTURB_LANE_RST  = 2;
  localparam int DISTURB_CORE_RST  = 3;
  localparam int DISTURB_ALL_RST   = 4;

  // reset steps after the case, one kind per run
  int    step_kind;
  bit    steps_on;
  real   watchdog_at;
  localparam int STEP_NONE = 0;
  localparam int STEP_CORE = 1;
  localparam int STEP_AHB  = 2;
  localparam int STEP_BOTH = 3;
  localparam int STEP_LANE = 4;

  // lanes
  int  lane_skew      [4];
  real lane_ppm       [4];
  real lane_phase     [4];
  real lane_start_at  [4];
  real lane_lock_at   [4];
  bit  stream_go;
  bit  lane_started   [4];
  int  lane_next      [4];
  int  lane_done      [4];
  int  lane_edges     [4];
  int  lane_reset_left[4];
  int  lock_low_from  [4];
  int  lock_low_to    [4];
  int  reset_at_line  [4];
  real lane_drive_at  [4];
  int  tail_marker_line;

  // lanes.hex line 0 goes out on this stream line, so that a second case can follow the first
  int  line_base;

  function automatic int min_done();
    int m;
    m = lane_done[0];
    for (int k = 1; k < 4; k++)
      if (lane_done[k] < m) m = lane_done[k];
    return m;
  endfunction

  function automatic int max_done();
    int m;
    m = lane_done[0];
    for (int k = 1; k < 4; k++)
      if (lane_done[k] > m) m = lane_done[k];
    return m;
  endfunction

  function automatic logic [31:0] line_word(input int line, input int k);
    if (line >= line_base && line - line_base < num_lines)
      return lanes_mem[line - line_base][32*k +: 32];
    if (line == tail_marker_line)
      return MARKER;
    return noise_word();
  endfunction

  // Each lane runs from its own clock. The stream position advances on every edge once the
  // stream has started, so a lane that loses lock misses those words as a real PHY would.
  task automatic lane_edge(input int k);
    int line;
    bit lock;
    lane_edges[k]++;

    if (!lane_started[k] && stream_go && $realtime >= lane_start_at[k]) begin
      lane_started[k] = 1;
      lane_next[k] = 0;
    end

    if (lane_started[k] && lane_next[k] == reset_at_line[k])
      lane_reset_left[k] = LANE_RESET_CYCLES;
    if (lane_reset_left[k] > 0) begin
      lane_rst_n[k] = 1'b0;
      lane_reset_left[k]--;
    end else begin
      lane_rst_n[k] = 1'b1;
    end

    if (!lane_started[k]) begin
      lane_lock[k] = stream_go && $realtime >= lane_lock_at[k];
      lane_data[k] = noise_word();
      return;
    end

    line = lane_next[k];
    lock = !(line >= lock_low_from[k] && line < lock_low_to[k]);
    lane_lock[k] = lock;
    lane_data[k] = lock ? line_word(line, k) : noise_word();
    lane_next[k] = line + 1;
    lane_done[k] = line + 1;
    lane_drive_at[k] = $realtime;
  endtask

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(negedge lane_clk[k]) lane_edge(k);
  end

  // clocks
  // core_slow doubles the period of core_clk from its next edge on
  bit core_slow;

  task automatic run_clock(input int which, input real period, input real phase);
    real next_edge;
    next_edge = $realtime + phase;
    forever begin
      next_edge += (which == 0 && core_slow) ? period : period / 2.0;
      #(next_edge - $realtime);
      case (which)
        0: core_clk = ~core_clk;
        1: hclk = ~hclk;
        default: lane_clk[which - 2] = ~lane_clk[which - 2];
      endcase
    end
  endtask

  // core side monitor
  longint cycle;
  int     reset_low_edges;
  int     reset_high_edges;
  bit     judging;
  bit     judged_before;
  bit     quiet;
  int     ready_left;
  bit     ready_level;
  int     stall_start_report;
  int     stalls_left;
  int     stall_until_line;

  int     corr_seen;
  longint corr_cycle_last;
  logic [39:0] corr_held;
  longint report_first_cycle [MAX_REPORTS];

  int     rpt_index;
  int     rpt_pos;
  int     reports_complete;
  int     reports_truncated;
  int     reports_dropped;
  int     epoch_truncated;
  int     epoch_dropped;
  bit     offered_before;
  logic [64:0] offered_word;

  // free checking of the bench's own subfield after the final resets
  bit     free_mode;
  int     free_corrs;
  logic [39:0] free_corr [16];
  longint free_corr_cycle [16];
  int     free_words;
  logic [64:0] free_word [80];

  // the reset step that came before each subfield of the steps case
  string after_step [int];

  function automatic string step_context(input int r);
    int i;
    i = report_strobe[r];
    if (!steps_on || !after_step.exists(i)) return "";
    return {", the subfield after the ", after_step[i]};
  endfunction

  function automatic string corr_text(input logic [39:0] c);
    return $sformatf("awv %0d path %0d delay 0x%04h phase 0x%04h", c[39:34], c[33:32], c[31:16], c[15:0]);
  endfunction

  task automatic check_correction();
    logic [39:0] seen;
    logic [39:0] expect_corr;
    int r;
    seen = {tmg_corr_awv, tmg_corr_path, tmg_corr_delay, tmg_corr_phase};
    if (free_mode) begin
      if (free_corrs >= 16) fail("too many corrections after the final resets");
      free_corr[free_corrs] = seen;
      free_corr_cycle[free_corrs] = cycle;
      free_corrs++;
      return;
    end
    if (corr_seen >= num_corrs)
      fail($sformatf("extra correction %s after all %0d expected ones", corr_text(seen), num_corrs));
    expect_corr = {corr_mem[corr_seen][45:40], corr_mem[corr_seen][33:32], corr_mem[corr_seen][31:0]};
    if (seen !== expect_corr)
      fail($sformatf("correction %0d: expected %s, seen %s%s", corr_seen, corr_text(expect_corr), corr_text(seen),
                     step_context(corr_report[corr_seen])));
    r = corr_report[corr_seen];
    if (corr_leads[corr_seen])
      report_first_cycle[r] = cycle;
    else if (corr_cycle_last != cycle - 1)
      fail($sformatf("correction %0d: not in the cycle after the previous one of its subfield", corr_seen));
    corr_cycle_last = cycle;
    corr_seen++;
  endtask

  function automatic logic [64:0] truncated_status(input int r, input int sent);
    logic [64:0] word;
    word = report_mem[report_first[r] + report_len[r] - 1][64:0];
    word[0] = 1'b1;
    word[22:16] = 7'(sent);
    return word;
  endfunction

  function automatic string word_text(input logic [64:0] w);
    return $sformatf("last %0d data 0x%016h", w[64], w[63:0]);
  endfunction

  task automatic check_report_word();
    logic [64:0] seen;
    logic [64:0] expect_word;
    int found;
    seen = {rpt_last, rpt_data};
    if (free_mode) begin
      if (free_words >= 80) fail("too many report words after the final resets");
      free_word[free_words] = seen;
      free_words++;
      return;
    end
    if (rpt_index >= num_reports)
      fail($sformatf("extra report word %s after all %0d expected reports", word_text(seen), num_reports));
    expect_word = report_mem[report_first[rpt_index] + rpt_pos][64:0];

    if (rpt_pos == 0 && seen !== expect_word) begin
      found = -1;
      if (backpressure)
        for (int r = rpt_index + 1; r < num_reports && found < 0; r++)
          if (report_mem[report_first[r]][64:0] === seen && report_epoch[r] == report_epoch[rpt_index])
            found = r;
      if (found < 0)
        fail($sformatf("report %0d word 0: expected %s, seen %s%s", rpt_index, word_text(expect_word), word_text(seen),
                       step_context(rpt_index)));
      reports_dropped += found - rpt_index;
      epoch_dropped += found - rpt_index;
      rpt_index = found;
      expect_word = report_mem[report_first[rpt_index]][64:0];
    end

    if (seen === expect_word) begin
      rpt_pos++;
      if (seen[64]) begin
        if (rpt_pos != report_len[rpt_index])
          fail($sformatf("report %0d: status word at position %0d of %0d", rpt_index, rpt_pos - 1, report_len[rpt_index]));
        reports_complete++;
        rpt_index++;
        rpt_pos = 0;
      end
    end else if (backpressure && rpt_pos > 0 && seen === truncated_status(rpt_index, rpt_pos)) begin
      reports_truncated++;
      epoch_truncated++;
      rpt_index++;
      rpt_pos = 0;
    end else begin
      fail($sformatf("report %0d word %0d: expected %s, seen %s%s", rpt_index, rpt_pos, word_text(expect_word), word_text(seen),
                     step_context(rpt_index)));
    end
  endtask

  task automatic next_ready();
    if (ready_always) begin
      ready_level = 1;
      return;
    end
    // A long stall starts while the header of report n is offered and lasts until subfield n + 3
    // has written its first block, so that report n is truncated and report n + 1 is dropped.
    if (stall_until_line > 0) begin
      if (min_done() < stall_until_line) return;
      stall_until_line = 0;
      ready_left = 0;
    end
    if (backpressure && stalls_left > 0 && rpt_index >= stall_start_report && rpt_index + 3 < num_reports &&
        rpt_pos == 0 && rpt_valid) begin
      ready_level = 0;
      stall_until_line = strobe_first[report_strobe[rpt_index + 3]] + 40;
      stalls_left--;
      stall_start_report = rpt_index + 3;
      return;
    end
    if (ready_left > 0) begin
      ready_left--;
      return;
    end
    ready_level = rand_range(0, 9) < 7;
    ready_left = ready_level ? rand_range(0, 24) : rand_range(0, 12);
  endtask

  // the reset as the block samples it
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_high_edges > 0) reset_low_edges = 0;
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
    end
  end

  always @(negedge core_clk) begin
    cycle++;
    next_ready();
    rpt_ready = ready_level;

    // Inputs are driven and outputs sampled on falling edges, so the rising edge just passed
    // is the last one that sampled core_rst_n. Registers are cleared from the third rising edge
    // of a reset through the second edge after it ends.
    quiet = reset_low_edges >= 3 && (!core_rst_n || reset_high_edges <= 2);
    judging = core_rst_n && reset_high_edges >= 3 && reset_low_edges >= CORE_RESET_CYCLES;
    if (core_rst_n && reset_high_edges == 1 && reset_low_edges < CORE_RESET_CYCLES && passed == 0)
      fail($sformatf("core reset lasted %0d cycles", reset_low_edges));

    if (quiet) begin
      if (tmg_corr_valid !== 1'b0) fail("tmg_corr_valid is not low during a core reset");
      if (rpt_valid !== 1'b0) fail("rpt_valid is not low during a core reset");
    end

    if (judging) begin
      if (tmg_corr_valid === 1'b1)
        check_correction();
      else if (tmg_corr_valid !== 1'b0)
        fail("tmg_corr_valid is unknown");
      else if (judged_before && {tmg_corr_awv, tmg_corr_path, tmg_corr_delay, tmg_corr_phase} !== corr_held)
        fail($sformatf("tmg_corr_* changed while tmg_corr_valid was low: %s, held %s",
                       corr_text({tmg_corr_awv, tmg_corr_path, tmg_corr_delay, tmg_corr_phase}), corr_text(corr_held)));
      corr_held = {tmg_corr_awv, tmg_corr_path, tmg_corr_delay, tmg_corr_phase};

      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
        fail("rpt_valid is unknown");
      if (judged_before && offered_before) begin
        if (rpt_valid !== 1'b1)
          fail($sformatf("rpt_valid withdrawn while %s was waiting", word_text(offered_word)));
        if ({rpt_last, rpt_data} !== offered_word)
          fail($sformatf("offered report word changed from %s to %s", word_text(offered_word), word_text({rpt_last, rpt_data})));
      end
      if (rpt_valid && rpt_ready)
        check_report_word();
      offered_before = rpt_valid && !rpt_ready;
      offered_word = {rpt_last, rpt_data};
    end else begin
      offered_before = 0;
    end
    judged_before = judging;
  end

  // AHB side monitor
  int hclk_edges;
  always @(negedge hclk) begin
    hclk_edges++;
    if (hclk_edges > 4) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not 1");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
    end
  end

  // AHB-Lite master
  bit          ahb_busy;
  int          op_count;
  bit          op_write  [16];
  logic [11:0] op_addr   [16];
  logic [31:0] op_data   [16];
  logic [2:0]  op_size   [16];
  bit          op_check  [16];
  logic [31:0] op_expect [16];
  logic [31:0] op_mask   [16];
  string       op_note   [16];
  logic [31:0] op_result [16];

  task automatic ahb_lock();
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 0;
  endtask

  task automatic op_clear();
    op_count = 0;
  endtask

  task automatic op_add(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                        input bit check, input logic [31:0] expect_value, input string note);
    op_write[op_count]  = write;
    op_addr[op_count]   = addr;
    op_data[op_count]   = data;
    op_size[op_count]   = size;
    op_check[op_count]  = check;
    op_expect[op_count] = expect_value;
    op_mask[op_count]   = 32'hFFFF_FFFF;
    op_note[op_count]   = note;
    op_count++;
  endtask

  task automatic drive_idle();
    // Another slave's transfer or an idle cycle, never one for this slave
    ahb_hsel   = rand32() % 4 == 0 ? 1'b1 : 1'b0;
    ahb_htrans = 2'b00;
    if (rand32() % 3 == 0) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b10;
    end
    ahb_haddr  = 12'(rand_range(0, 5) * 4);
    ahb_hwrite = rand32() % 2 == 1;
    ahb_hsize  = 3'd2;
  endtask

  // Runs the queued transfers back to back. The first address phase is driven at once, so it is
  // sampled at the next rising edge of hclk, and read data is taken in the middle of the data phase.
  task automatic ahb_run();
    for (int i = 0; i <= op_count; i++) begin
      if (i < op_count) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = op_addr[i];
        ahb_hwrite = op_write[i];
        ahb_hsize  = op_size[i];
      end else begin
        drive_idle();
      end
      if (i > 0)
        ahb_hwdata = op_write[i - 1] ? op_data[i - 1] : rand32();
      @(negedge hclk);
      if (i < op_count && !op_write[i]) begin
        op_result[i] = ahb_hrdata;
        if (op_check[i] && (ahb_hrdata & op_mask[i]) !== (op_expect[i] & op_mask[i]))
          fail($sformatf("AHB read of 0x%03h (%s): expected 0x%08h, seen 0x%08h",
                         op_addr[i], op_note[i], op_expect[i] & op_mask[i], ahb_hrdata));
      end
    end
    ahb_hwdata = rand32();
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_lock();
    @(negedge hclk);
    op_clear();
    op_add(1, addr, data, 3'd2, 0, 0, "");
    ahb_run();
    ahb_unlock();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_lock();
    @(negedge hclk);
    op_clear();
    op_add(0, addr, 0, 3'd2, 0, 0, "");
    ahb_run();
    data = op_result[0];
    ahb_unlock();
  endtask

  task automatic ahb_check(input logic [11:0] addr, input logic [31:0] expect_value, input string note);
    ahb_lock();
    @(negedge hclk);
    op_clear();
    op_add(0, addr, 0, 3'd2, 1, expect_value, note);
    ahb_run();
    ahb_unlock();
  endtask

  // run state shared by the sequences
  int  epoch;
  int  disturbances;
  int  epoch_losses;
  int  epoch_extra_drops;
  bit  status_stable;
  real core_rise_at;
  int  strobes_sent;
  int  strobes_expected_out;
  logic [3:0] lanes_overflowed;
  bit  overflow_done;
  int  writes_done;

  // STATUS in steady traffic: aligned, every lane ready, and the sticky overflow flags
  function automatic logic [31:0] status_running();
    return {22'b0, lanes_overflowed, 6'h3E};
  endfunction

  // expected register state and a quiet subfield-free chip after reset
  task automatic check_reset_registers(input string when, input bit lanes_idle);
    ahb_lock();
    @(negedge hclk);
    op_clear();
    op_add(0, ADDR_ID, 0, 2, 1, id_value(), {"ID ", when});
    op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, {"CTRL reset value ", when});
    op_add(0, ADDR_SIGNS, 0, 2, 1, 32'h0, {"SIGNS reset value ", when});
    op_add(0, ADDR_FOLD, 0, 2, 1, 32'h3, {"FOLD reset value ", when});
    op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, {"TRACK reset value ", when});
    op_add(0, ADDR_STATUS, 0, 2, 1, 32'h0, {"STATUS ", when});
    if (!lanes_idle) op_mask[op_count - 1] = 32'hFFFF_FFC3;
    op_add(0, ADDR_SUBFIELDS, 0, 2, 1, 32'h0, {"SUBFIELDS ", when});
    op_add(0, ADDR_STROBE_DROPS, 0, 2, 1, 32'h0, {"STROBE_DROPS ", when});
    op_add(0, ADDR_REPORT_DROPS, 0, 2, 1, 32'h0, {"REPORT_DROPS ", when});
    op_add(0, ADDR_REPORT_TRUNCS, 0, 2, 1, 32'h0, {"REPORT_TRUNCS ", when});
    op_add(0, ADDR_ALIGN_LOSSES, 0, 2, 1, 32'h0, {"ALIGN_LOSSES ", when});
    ahb_run();
    ahb_unlock();
  endtask

  task automatic check_register_map();
    logic [11:0] unmapped [10];
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'h400, 12'h800, 12'hFFC};

    ahb_lock();
    @(negedge hclk);

    // unmapped addresses
    op_clear();
    foreach (unmapped[i]) op_add(1, unmapped[i], 32'hFFFF_FFFF, 2, 0, 0, "");
    foreach (unmapped[i]) op_add(0, unmapped[i], 0, 2, 1, 32'h0, "unmapped address");
    ahb_run();

    // narrow writes and writes to read-only registers
    op_clear();
    op_add(1, ADDR_CTRL, 32'h0000_0006, 3'd0, 0, 0, "");
    op_add(1, ADDR_CTRL + 12'h1, 32'h0000_0600, 3'd0, 0, 0, "");
    op_add(1, ADDR_SIGNS, 32'h0000_001E, 3'd1, 0, 0, "");
    op_add(1, ADDR_FOLD + 12'h2, 32'h0007_0000, 3'd1, 0, 0, "");
    op_add(1, ADDR_TRACK, 32'h0000_0F77, 3'd0, 0, 0, "");
    op_add(1, ADDR_ID, 32'h0, 2, 0, 0, "");
    op_add(1, ADDR_SUBFIELDS, 32'h1234, 2, 0, 0, "");
    op_add(1, ADDR_STATUS, 32'hFFFF_FFFF, 2, 0, 0, "");
    op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, "CTRL after narrow writes");
    op_add(0, ADDR_SIGNS, 0, 2, 1, 32'h0, "SIGNS after a narrow write");
    op_add(0, ADDR_FOLD, 0, 2, 1, 32'h3, "FOLD after a narrow write");
    op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, "TRACK after a narrow write");
    op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID after a write");
    op_add(0, ADDR_SUBFIELDS, 0, 2, 1, 32'h0, "SUBFIELDS after a write");
    ahb_run();

    // field widths, CLEAR reads 0
    op_clear();
    op_add(1, ADDR_CTRL, 32'hFFFF_FFFF, 2, 0, 0, "");
    op_add(1, ADDR_SIGNS, 32'hFFFF_FFFF, 2, 0, 0, "");
    op_add(1, ADDR_FOLD, 32'hFFFF_FFFF, 2, 0, 0, "");
    op_add(1, ADDR_TRACK, 32'hFFFF_FFFF, 2, 0, 0, "");
    op_add(0, ADDR_CTRL, 0, 2, 1, 32'h3, "CTRL fields");
    op_add(0, ADDR_SIGNS, 0, 2, 1, 32'h1E, "SIGNS fields");
    op_add(0, ADDR_FOLD, 0, 2, 1, 32'h7, "FOLD fields");
    op_add(0, ADDR_TRACK, 0, 2, 1, 32'hF77, "TRACK fields");
    op_add(1, ADDR_CTRL, 32'h1, 2, 0, 0, "");
    op_add(1, ADDR_SIGNS, 32'h0, 2, 0, 0, "");
    op_add(1, ADDR_FOLD, 32'h3, 2, 0, 0, "");
    op_add(1, ADDR_TRACK, 32'h242, 2, 0, 0, "");
    op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, "CTRL restored");
    op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, "TRACK restored");
    ahb_run();
    ahb_unlock();
  endtask

  task automatic write_config();
    set_defaults();
    ahb_lock();
    @(negedge hclk);
    op_clear();
    for (int i = 0; i < num_config; i++) begin
      op_add(1, config_mem[i][43:32], config_mem[i][31:0], 2, 0, 0, "");
      set_expected(config_mem[i][43:32], config_mem[i][31:0]);
    end
    op_add(0, ADDR_CTRL, 0, 2, 1, expect_ctrl, "CTRL after configuration");
    op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS after configuration");
    op_add(0, ADDR_FOLD, 0, 2, 1, expect_fold, "FOLD after configuration");
    op_add(0, ADDR_TRACK, 0, 2, 1, expect_track, "TRACK after configuration");
    ahb_run();
    ahb_unlock();
  endtask

  // reads during traffic
  task automatic background_reads();
    int pick;
    logic [31:0] status_expect;
    forever begin
      repeat (rand_range(40, 160)) @(negedge hclk);
      if (passed || failed || steps_on) return;
      ahb_lock();
      @(negedge hclk);
      op_clear();
      pick = rand_range(0, 5);
      case (pick)
        0: op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID in traffic");
        1: op_add(0, ADDR_CTRL, 0, 2, 1, expect_ctrl, "CTRL in traffic");
        2: op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS in traffic");
        3: op_add(0, ADDR_FOLD, 0, 2, 1, expect_fold, "FOLD in traffic");
        4: op_add(0, ADDR_TRACK, 0, 2, 1, expect_track, "TRACK in traffic");
        default: begin
          status_expect = status_running();
          op_add(0, ADDR_STATUS, 0, 2, status_stable && core_rst_n && $realtime > core_rise_at + 60.0,
                 status_expect, "STATUS in traffic");
        end
      endcase
      ahb_run();
      ahb_unlock();
    end
  endtask

  // strobes
  // Sent in a cycle after every lane has driven the send line and before every lane has driven
  // the line 8 later. A strobe on the same line as the one before goes in the very next cycle.
  task automatic send_strobe_at(input int line, input int awv, input int start, input bit next_cycle, input string what);
    int target;
    int low;
    int high;
    low = line + 1;
    high = line + 8;
    target = next_cycle ? low : rand_range(low, high - 1);
    while (min_done() < target) @(negedge core_clk);
    if (min_done() >= high)
      fail($sformatf("%s could not be sent before line %0d was driven", what, high - 1));
    tmg_sf_valid = 1'b1;
    tmg_sf_awv   = 6'(awv);
    tmg_sf_start = 16'(start);
    @(negedge core_clk);
    if (min_done() > high)
      fail($sformatf("%s sampled after every lane had driven line %0d", what, high - 1));
    tmg_sf_valid = 1'b0;
    tmg_sf_awv   = 6'(rand32());
    tmg_sf_start = 16'(rand32());
    strobes_sent++;
  endtask

  task automatic send_strobe(input int i, input bit next_cycle);
    send_strobe_at(strobe_line[i], strobe_awv[i], strobe_start[i], next_cycle, $sformatf("strobe %0d", i));
    if ((strobe_flags[i] & 3) == 0) begin
      strobes_expected_out++;
      status_stable = 1;
    end
  endtask

  // wait until every output of the subfields before strobe i has come out
  task automatic wait_outputs_before(input int i, input int limit_line, input string what);
    int reports_due;
    int corrs_due;
    reports_due = 0;
    for (int j = 0; j < i; j++)
      if (strobe_report[j] >= 0) reports_due = strobe_report[j] + 1;
    corrs_due = reports_due > 0 ? report_corr[reports_due - 1] + report_slots[reports_due - 1] : 0;
    while (corr_seen < corrs_due || rpt_index < reports_due) begin
      @(negedge core_clk);
      if (min_done() >= limit_line)
        fail($sformatf("%s: outputs of the earlier subfields were still missing at line %0d", what, limit_line));
    end
  endtask

  // Core reset of the minimum length with AHB traffic around it: a bad SIGNS value written
  // during the reset, the good one in the first hclk cycle after it, and three strobes in the
  // first three core cycles after it. Only the third strobe is taken, and it is dropped.
  task automatic core_reset_sequence(input bit with_ahb_reset, input logic [31:0] expect_subfields);
    int late_start;
    logic [31:0] bad_signs;
    late_start = (8 * index_of_line(max_done() - 1) - 20000) & 16'hFFFF;
    bad_signs = ~expect_signs & 32'h1E;
    status_stable = 0;
    ahb_lock();
    @(negedge core_clk);
    fork
      begin
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_rise_at = $realtime;
        tmg_sf_valid = 1'b1;
        tmg_sf_awv = 6'(rand32());
        tmg_sf_start = 16'(late_start);
        @(negedge core_clk);
        tmg_sf_start = 16'(late_start + 8);
        @(negedge core_clk);
        tmg_sf_start = 16'(late_start + 16);
        @(negedge core_clk);
        tmg_sf_valid = 1'b0;
        tmg_sf_start = 16'(rand32());
      end
      begin
        if (with_ahb_reset) begin
          @(negedge hclk);
          ahb_hresetn = 1'b0;
          repeat (AHB_RESET_CYCLES) @(negedge hclk);
          ahb_hresetn = 1'b1;
          op_clear();
          op_add(0, ADDR_ID, 0, 2, 1, 32'h0, "ID read in the first hclk cycle after an AHB reset");
          op_add(0, ADDR_ID, 0, 2, 1, 32'h0, "ID read in the second hclk cycle after an AHB reset");
          op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID read in the third hclk cycle after an AHB reset");
          ahb_run();
          set_defaults();
          wait (core_rst_n === 1'b1);
          write_config_locked();
        end else begin
          repeat (3) @(negedge hclk);
          op_clear();
          op_add(1, ADDR_SIGNS, bad_signs, 2, 0, 0, "");
          op_add(0, ADDR_SUBFIELDS, 0, 2, 1, expect_subfields, "SUBFIELDS during a core reset");
          op_add(0, ADDR_STATUS, 0, 2, 1, 32'h1, "STATUS during a core reset");
          op_mask[op_count - 1] = 32'h1;
          ahb_run();
          if (core_rst_n)
            fail("core reset ended before the AHB accesses during it were done");
          @(posedge core_rst_n);
          @(negedge hclk);
          op_clear();
          op_add(1, ADDR_SIGNS, expect_signs, 2, 0, 0, "");
          op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS in the second hclk cycle after a core reset");
          op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID in the third hclk cycle after a core reset");
          op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS in the fourth hclk cycle after a core reset");
          ahb_run();
        end
      end
    join
    ahb_unlock();
    epoch++;
    epoch_truncated = 0;
    epoch_dropped = 0;
    epoch_losses = 0;
    epoch_extra_drops = 1;
  endtask

  task automatic write_config_locked();
    op_clear();
    for (int i = 0; i < num_config; i++) begin
      op_add(1, config_mem[i][43:32], config_mem[i][31:0], 2, 0, 0, "");
      set_expected(config_mem[i][43:32], config_mem[i][31:0]);
    end
    op_add(0, ADDR_CTRL, 0, 2, 1, expect_ctrl, "CTRL rewritten after an AHB reset");
    op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS rewritten after an AHB reset");
    op_add(0, ADDR_FOLD, 0, 2, 1, expect_fold, "FOLD rewritten after an AHB reset");
    op_add(0, ADDR_TRACK, 0, 2, 1, expect_track, "TRACK rewritten after an AHB reset");
    ahb_run();
  endtask

  // AHB reset of the minimum length in mid-traffic, with transfers while it acts and in the first
  // three hclk cycles after it
  // The transfers are sampled at the third and fourth edges of the reset and at the first three
  // edges after it. The reset is seen at the second edge, so the first two are ignored, and so are
  // the first two after it ends.
  task automatic ahb_reset_sequence();
    ahb_lock();
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    op_clear();
    op_add(0, ADDR_ID, 0, 2, 1, 32'h0, "ID read during an AHB reset");
    op_add(1, ADDR_FOLD, 32'h5, 2, 0, 0, "");
    op_add(1, ADDR_FOLD, 32'h6, 2, 0, 0, "");
    op_add(0, ADDR_ID, 0, 2, 1, 32'h0, "ID read in the second hclk cycle after an AHB reset");
    op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID read in the third hclk cycle after an AHB reset");
    op_add(0, ADDR_FOLD, 0, 2, 1, 32'h3, "FOLD after writes during and just after an AHB reset");
    op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, "CTRL after an AHB reset");
    op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, "TRACK after an AHB reset");
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (2) @(negedge hclk);
        ahb_run();
      end
    join
    set_defaults();
    write_config_locked();
    ahb_unlock();
  endtask

  // final counters and status
  task automatic check_counters();
    int drops;
    int subfields;
    drops = epoch_extra_drops;
    subfields = 0;
    for (int i = 0; i < num_strobes; i++)
      if (strobe_epoch[i] == final_epoch && (strobe_flags[i] & 1)) drops++;
    for (int r = 0; r < num_reports; r++)
      if (report_epoch[r] == final_epoch) subfields++;

    ahb_lock();
    @(negedge hclk);
    op_clear();
    op_add(0, ADDR_SUBFIELDS, 0, 2, 1, subfields, "SUBFIELDS at the end");
    op_add(0, ADDR_STROBE_DROPS, 0, 2, 1, drops, "STROBE_DROPS at the end");
    op_add(0, ADDR_REPORT_DROPS, 0, 2, 1, epoch_dropped, "REPORT_DROPS at the end");
    op_add(0, ADDR_REPORT_TRUNCS, 0, 2, 1, epoch_truncated, "REPORT_TRUNCS at the end");
    op_add(0, ADDR_ALIGN_LOSSES, 0, 2, 1, epoch_losses, "ALIGN_LOSSES at the end");
    op_add(0, ADDR_STATUS, 0, 2, 1, status_running(), "STATUS at the end");
    op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID at the end");
    op_add(0, ADDR_CTRL, 0, 2, 1, expect_ctrl, "CTRL at the end");
    op_add(0, ADDR_SIGNS, 0, 2, 1, expect_signs, "SIGNS at the end");
    op_add(0, ADDR_FOLD, 0, 2, 1, expect_fold, "FOLD at the end");
    op_add(0, ADDR_TRACK, 0, 2, 1, expect_track, "TRACK at the end");
    ahb_run();
    ahb_unlock();
  endtask

  `include "tumen_btp_tb_case.svh"
  `include "tumen_btp_tb_tail.svh"
  `include "tumen_btp_tb_steps.svh"

  // Case files, clocks and the first resets are handled in a block of their own. Verilator splits
  // the long main sequence into C++ functions, and a fork that straddles a split does not compile.
  bit start_go;
  bit start_done;

  initial begin : start
    #0;
    wait (start_go);
    setup_run();

    // clocks with random phases
    fork
      run_clock(0, core_period, 0.0);
      run_clock(1, hclk_period, rand_real() * hclk_period);
      run_clock(2, lane_period[0], lane_phase[0]);
      run_clock(3, lane_period[1], lane_phase[1]);
      run_clock(4, lane_period[2], lane_phase[2]);
      run_clock(5, lane_period[3], lane_phase[3]);
    join_none

    // resets at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
    join
    start_done = 1;
  end

  // main sequence
  initial begin : main
    real stream_lead;
    int  limit_line;
    int  x;

    core_clk = 0;
    hclk = 0;
    lane_clk = '0;
    core_rst_n = 0;
    ahb_hresetn = 0;
    lane_rst_n = '0;
    lane_lock = '0;
    for (int k = 0; k < 4; k++) lane_data[k] = '0;
    scan_en = 0;
    scan_in = '0;
    tmg_sf_valid = 0;
    tmg_sf_awv = '0;
    tmg_sf_start = '0;
    rpt_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1;
    failed = 0;
    passed = 0;
    cycle = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    judged_before = 0;
    offered_before = 0;
    hclk_edges = 0;
    ahb_busy = 0;
    corr_seen = 0;
    corr_cycle_last = 0;
    corr_held = '0;
    rpt_index = 0;
    rpt_pos = 0;
    reports_complete = 0;
    reports_truncated = 0;
    reports_dropped = 0;
    epoch_truncated = 0;
    epoch_dropped = 0;
    ready_left = 0;
    ready_level = 0;
    stalls_left = 2;
    stall_until_line = 0;
    stall_start_report = 1;
    free_mode = 0;
    free_corrs = 0;
    free_words = 0;
    stream_go = 0;
    epoch = 0;
    disturbances = 0;
    epoch_losses = 0;
    epoch_extra_drops = 0;
    status_stable = 0;
    core_rise_at = 0.0;
    strobes_sent = 0;
    strobes_expected_out = 0;
    lanes_overflowed = '0;
    core_slow = 0;
    overflow_done = 0;
    writes_done = 0;
    tail_marker_line = -1;
    line_base = 0;
    steps_on = 0;
    for (int k = 0; k < 4; k++) begin
      lane_started[k] = 0;
      lane_next[k] = 0;
      lane_done[k] = 0;
      lane_edges[k] = 0;
      lane_reset_left[k] = LANE_RESET_CYCLES - 1;
      lock_low_from[k] = -1;
      lock_low_to[k] = -1;
      reset_at_line[k] = -1;
    end

    start_done = 0;
    start_go = 1;
    wait (start_done);
    set_defaults();
    repeat (40) @(negedge hclk);

    check_reset_registers("after reset", 1);
    check_register_map();
    write_config();

    // lanes start after the register checks, lock first
    stream_lead = 0.0;
    for (int k = 0; k < 4; k++) begin
      lane_start_at[k] = $realtime + 300.0 + lane_skew[k] * lane_period[k];
      lane_lock_at[k] = $realtime + 300.0 - rand_range(24, 48) * lane_period[k];
    end
    stream_go = 1;
    plan_disturbances();

    if (background_ahb)
      fork
        background_reads();
      join_none

    // strobes in file order, with the run's resets and disturbances
    for (int i = 0; i < num_strobes; i++) begin
      if ((strobe_flags[i] & 4) && !(strobe_flags[i] & 2)) begin
        limit_line = strobe_line[i] - 40;
        x = prev_start_line(i) + 100;
        while (min_done() < x) @(negedge core_clk);
        wait_outputs_before(i, limit_line, $sformatf("core reset before strobe %0d", i));
        #150.0;
        core_reset_sequence(disturbance == DISTURB_ALL_RST, report_count_before(i));
        if (min_done() >= limit_line)
          fail($sformatf("core reset before strobe %0d ended after line %0d", i, limit_line));
      end

      send_strobe(i, i > 0 && strobe_line[i] == strobe_line[i - 1]);

      if (strobe_flags[i] & 2)
        disturb_subfield(i);
      else if (test_name == "ahb_reset" && i == num_strobes / 4) begin
        while (min_done() < strobe_first[i] + 30) @(negedge core_clk);
        ahb_reset_sequence();
      end
    end

    // every expected output, then a quiet stretch for extra ones
    while (corr_seen < num_corrs || rpt_index < num_reports) begin
      @(negedge core_clk);
      if (min_done() > num_lines + 2000)
        fail($sformatf("outputs missing: %0d of %0d corrections and %0d of %0d reports seen",
                       corr_seen, num_corrs, rpt_index, num_reports));
    end
    repeat (1500) @(negedge core_clk);
    if (overflow_run && !overflow_done)
      fail("overflow: the case has no gap long enough for the stretch");
    if (num_writes > 0 && writes_done != num_writes)
      fail($sformatf("%0d of %0d mid-traffic writes were made", writes_done, num_writes));
    if (backpressure && (reports_truncated == 0 || reports_dropped == 0))
      fail($sformatf("back-pressure forced %0d truncated and %0d dropped reports, at least one of each needed",
                     reports_truncated, reports_dropped));
    check_counters();
    run_figures();

    if (disturbance == DISTURB_ALL_RST)
      final_resets();
    if (step_kind != STEP_NONE)
      run_steps();

    passed = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish(0);
  end

  // mid-traffic writes and the overflow stretch, alongside the strobes
  initial begin : writes
    #1.0;
    wait (stream_go);
    traffic_writes();
  end

  initial begin : overflow
    #1.0;
    wait (stream_go);
    if (overflow_run)
      for (int i = 1; i < num_strobes && !overflow_done; i++)
        if ((strobe_flags[i] & 3) == 0 && strobe_line[i] - prev_start_line(i) - 96 >= 180)
          overflow_stretch(i);
  end

  // watchdog, moved on when the reset steps load their own case
  initial begin : watchdog
    #1.0;
    wait (stream_go);
    watchdog_at = $realtime + (num_lines + 2500) * 4.6 + 40000.0;
    while ($realtime < watchdog_at)
      #(watchdog_at - $realtime);
    fail($sformatf("watchdog: %0d of %0d corrections and %0d of %0d reports seen, line %0d",
                   corr_seen, num_corrs, rpt_index, num_reports, min_done()));
  end

endmodule

// Strobes, subfield state and the configuration of each subfield.
// A strobe is registered at the port and checked one cycle later against the next sample index.
// The pending subfield becomes active on the pair that holds its start sample, and from then on a
// pair count k gives every stage its timing: with either start parity, pair k completes CIR word
// k mod 64 of block k/64 - 1 for k = 128 to 383, block 4 starts at k = 256 and the last sample
// s + 767 is in pair 383 (even start) or 384 (odd start).
module core_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // deskew
  input  logic        smp_valid,
  input  logic [15:0] smp_index,
  input  logic        aligned,
  input  logic        align_loss,

  // timing port strobe
  input  logic        tmg_sf_valid,
  input  logic [5:0]  tmg_sf_awv,
  input  logic [15:0] tmg_sf_start,

  input  logic [19:0] cfg,

  // pair in this cycle, to the correlator
  output logic [1:0]  pair_turn,
  output logic        pair_derot,
  output logic [9:0]  pair_tag,

  // subfield configuration, from its start on
  output logic [5:0]  sf_awv,
  output logic [15:0] sf_start,
  output logic        sf_parity,
  output logic        sf_buf,
  output logic        sf_derot,
  output logic        sf_cir,
  output logic [3:0]  sf_signs,
  output logic [2:0]  sf_shift,
  output logic [2:0]  sf_ka,
  output logic [2:0]  sf_kb,
  output logic [3:0]  sf_gate,

  // events
  output logic        sf_clear,
  output logic        sf_begin,
  output logic        sf_kill,
  output logic        sf_kill_begun,
  output logic        sf_last_pair,

  // counters
  output logic [15:0] strobe_drops,
  output logic [15:0] align_losses
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // strobe port registers
  logic        strobe_q;
  logic [5:0]  strobe_awv_q;
  logic [15:0] strobe_start_q;

  always_ff @(posedge gclk) begin
    if (rst)
      strobe_q <= 1'b0;
    else
      strobe_q <= tmg_sf_valid;
    strobe_awv_q <= tmg_sf_awv;
    strobe_start_q <= tmg_sf_start;
  end

  // subfield state
  logic        pending_q;
  logic [5:0]  pending_awv_q;
  logic [15:0] pending_start_q;
  logic        active_q;
  logic        begun_q;
  logic [8:0]  pair_count_q;
  logic [1:0]  turn_q;
  logic [15:0] next_index_q;
  logic [1:0]  cfg_ctrl_q;
  logic [16:0] cfg_rest_q;
  logic        clear_toggle_q;
  logic        buf_q;

  // strobe check against the next index N, which is the index after this cycle's pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ahead_of_pair;
  logic [15:0] ahead_of_next;
  logic [15:0] ahead_of_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        behind;
  logic        overlaps;
  logic        accept;
  logic        drop;

  assign ahead_of_pair = strobe_start_q - smp_index;
  assign ahead_of_next = strobe_start_q - next_index_q;
  assign ahead_of_active = strobe_start_q - sf_start;

  // With a pair in this cycle N is smp_index + 2, so the start is behind N when it lies in this
  // pair or more than 32769 ahead of its first sample.
  always_comb begin
    if (smp_valid)
      behind = (ahead_of_pair[15:1] == 15'd0) | (ahead_of_pair[15] & (ahead_of_pair[14:1] != 14'd0));
    else
      behind = ahead_of_next[15];
  end

  assign overlaps = active_q & (ahead_of_active[15:10] == 6'd0) & ~(ahead_of_active[9] & ahead_of_active[8]);
  assign accept = strobe_q & aligned & ~align_loss & ~behind & ~pending_q & ~overlaps;
  assign drop = strobe_q & ~accept;

  // pair events
  logic       activate;
  logic       last_pair;
  logic       kill;
  logic       begin_block4;
  logic [8:0] last_count;

  assign activate = pending_q & smp_valid & ~align_loss & (smp_index[15:1] == pending_start_q[15:1]);
  assign last_count = sf_parity ? 9'd384 : 9'd383;
  assign last_pair = smp_valid & active_q & (pair_count_q == last_count);
  assign kill = align_loss & active_q;
  assign begin_block4 = smp_valid & active_q & ~activate & (pair_count_q == 9'd256);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      begun_q <= 1'b0;
    end else begin
      pending_q <= accept | (pending_q & ~activate & ~align_loss);
      active_q <= activate | (active_q & ~last_pair & ~kill);
      begun_q <= begin_block4 | (begun_q & ~activate);
    end

    if (accept) begin
      pending_awv_q <= strobe_awv_q;
      pending_start_q <= strobe_start_q;
    end

    if (rst)
      next_index_q <= 16'd0;
    else if (smp_valid)
      next_index_q <= smp_index + 16'd2;
  end

  // pair count and derotation phase of the next pair
  always_ff @(posedge gclk) begin
    if (activate)
      pair_count_q <= 9'd1;
    else if (smp_valid & active_q)
      pair_count_q <= pair_count_q + 9'd1;

    if (smp_valid)
      turn_q <= pair_turn + 2'd2;
  end

  // configuration and buffer of the active subfield
  always_ff @(posedge gclk) begin
    if (rst) begin
      buf_q <= 1'b0;
      clear_toggle_q <= 1'b0;
    end else if (activate) begin
      buf_q <= ~buf_q;
      clear_toggle_q <= cfg[2];
    end

    if (activate) begin
      cfg_ctrl_q <= cfg[1:0];
      cfg_rest_q <= cfg[19:3];
      sf_awv <= pending_awv_q;
      sf_start <= pending_start_q;
    end
  end

  assign sf_parity = sf_start[0];
  assign sf_buf = buf_q;
  assign sf_derot = cfg_ctrl_q[0];
  assign sf_cir = cfg_ctrl_q[1];
  assign sf_signs = cfg_rest_q[3:0];
  assign sf_shift = cfg_rest_q[6:4];
  assign sf_ka = cfg_rest_q[9:7];
  assign sf_kb = cfg_rest_q[12:10];
  assign sf_gate = cfg_rest_q[16:13];

  // The activating pair already takes its subfield's derotation, so the new configuration and
  // phase bypass the registers here. Tag: start, word valid, block - 1, word.
  assign pair_turn = activate ? {2{pending_start_q[0]}} : turn_q;
  assign pair_derot = activate ? cfg[0] : cfg_ctrl_q[0];
  assign pair_tag = {activate,
                     active_q & ~activate & (pair_count_q[8] ^ pair_count_q[7]),
                     ~pair_count_q[7],
                     pair_count_q[6],
                     pair_count_q[5:0]};

  // events, registered
  always_ff @(posedge gclk) begin
    if (rst) begin
      sf_clear <= 1'b0;
      sf_begin <= 1'b0;
      sf_kill <= 1'b0;
      sf_last_pair <= 1'b0;
    end else begin
      sf_clear <= activate & (cfg[2] != clear_toggle_q);
      sf_begin <= begin_block4;
      sf_kill <= kill;
      sf_last_pair <= last_pair;
    end
    sf_kill_begun <= begun_q;
  end

  // saturating counters, one cycle behind their events to keep the strobe check short
  logic        drop_q;
  logic        discard_q;
  logic        loss_q;
  logic [1:0]  drop_count;
  logic [16:0] drops_sum;

  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_q <= 1'b0;
      discard_q <= 1'b0;
      loss_q <= 1'b0;
    end else begin
      drop_q <= drop;
      discard_q <= align_loss & pending_q;
      loss_q <= align_loss;
    end
  end

  assign drop_count = {1'b0, drop_q} + {1'b0, discard_q};
  assign drops_sum = {1'b0, strobe_drops} + {15'd0, drop_count};

  always_ff @(posedge gclk) begin
    if (rst) begin
      strobe_drops <= 16'd0;
      align_losses <= 16'd0;
    end else begin
      strobe_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      if (loss_q & (align_losses != 16'hFFFF))
        align_losses <= align_losses + 16'd1;
    end
  end

endmodule

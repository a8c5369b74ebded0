// Path tracker
//
// The slot state of the subfield's AWV is read into registers when block 4 starts. Once the peak
// list has settled, the list entries go one per cycle through the interpolation divider and the
// CORDIC, and every measured delay and phase is compared at once with every slot's prediction.
// Association, the alpha-beta update and the corrections then take one cycle each step, and the
// updated state is written back while the corrections leave.
module tracker #(
  parameter int NUM_PATHS = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        run,
  input  logic                        scan_en,

  // block 4 start
  input  logic                        sf_begin,
  input  logic [5:0]                  sf_awv,
  input  logic                        sf_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 sf_start,
  input  logic                        sf_cir,
  input  logic                        sf_buf,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                  sf_ka,
  input  logic [2:0]                  sf_kb,
  input  logic [3:0]                  sf_gate,

  // peak list
  input  logic                        list_valid,
  input  logic [2:0]                  list_count,
  input  logic [NUM_PATHS-1:0][6:0]   ent_tap,
  input  logic [NUM_PATHS-1:0][29:0]  ent_pm,
  input  logic [NUM_PATHS-1:0][29:0]  ent_p0,
  input  logic [NUM_PATHS-1:0][29:0]  ent_pp,
  input  logic [NUM_PATHS-1:0][15:0]  ent_i,
  input  logic [NUM_PATHS-1:0][15:0]  ent_q,

  // timing port
  output logic                        tmg_corr_valid,
  output logic [5:0]                  tmg_corr_awv,
  output logic [1:0]                  tmg_corr_path,
  output logic [15:0]                 tmg_corr_delay,
  output logic [15:0]                 tmg_corr_phase,

  // to the report
  output logic                        sf_complete,
  output logic [NUM_PATHS-1:0]        slot_valid,
  output logic [NUM_PATHS-1:0]        slot_new,
  output logic [NUM_PATHS-1:0][15:0]  slot_delay,
  output logic [NUM_PATHS-1:0][15:0]  slot_phase,
  output logic [NUM_PATHS-1:0][6:0]   slot_tap,
  output logic [NUM_PATHS-1:0][15:0]  slot_pow,
  output logic [2:0]                  slot_count
);

  localparam int N = NUM_PATHS;
  localparam logic [1:0] LAST = 2'(N - 1);
  localparam int SLOT_BITS = $clog2(N);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [14:0] sat15(input logic signed [16:0] value);
    if (value < 0)
      sat15 = 15'd0;
    else if (value > 17'sd32767)
      sat15 = 15'd32767;
    else
      sat15 = value[14:0];
  endfunction

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value < -17'sd32768)
      sat16 = 16'h8000;
    else if (value > 17'sd32767)
      sat16 = 16'h7FFF;
    else
      sat16 = value[15:0];
  endfunction

  // subfield settings
  logic [5:0] awv;
  logic       first;
  logic [2:0] ka;
  logic [2:0] kb;
  logic [3:0] gate;

  always_ff @(posedge gclk) begin
    if (sf_begin) begin
      awv <= sf_awv;
      first <= sf_first;
      ka <= sf_ka;
      kb <= sf_kb;
      gate <= sf_gate;
    end
  end

  // slot state and its predictions
  logic [N-1:0]        st_valid;
  logic [N-1:0][14:0]  st_x;
  logic [N-1:0][15:0]  st_v;
  logic [N-1:0][15:0]  st_p;
  logic [N-1:0][15:0]  st_r;
  logic [N-1:0][14:0]  next_x;
  logic [N-1:0][15:0]  next_p;

  for (genvar j = 0; j < N; j++) begin : g_predict
    assign next_x[j] = sat15($signed({2'b00, st_x[j]}) + $signed({st_v[j][15], st_v[j]}));
    assign next_p[j] = st_p[j] + st_r[j];
  end

  // state RAM
  // The registers keep the state of the last AWV read or updated, which equals the RAM once any
  // write-back ends. A new subfield of the same AWV takes them as they are, which also forwards
  // a write-back still in progress.
  logic        held;
  logic [5:0]  held_awv;
  logic        read_pending;
  logic [1:0]  read_slot;
  logic        write_pending;
  logic [1:0]  write_slot;
  logic [5:0]  write_awv;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_issue;
  logic        write_issue;
  logic        read_wait;
  logic        read_back;
  logic [1:0]  wait_slot;
  logic [1:0]  back_slot;
  logic        update;

  assign write_issue = write_pending;
  assign read_issue = read_pending & ~write_pending;

  always_ff @(posedge gclk) begin
    if (rst) begin
      held <= 1'b0;
      read_pending <= 1'b0;
    end else if (sf_begin) begin
      held <= 1'b1;
      read_pending <= ~(held && held_awv == sf_awv);
    end else if (read_issue && read_slot == LAST) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (sf_begin)
      held_awv <= sf_awv;
  end

  always_ff @(posedge gclk) begin
    if (rst | sf_begin)
      read_slot <= 2'd0;
    else if (read_issue)
      read_slot <= read_slot + 2'd1;
  end

  // a new subfield may start while the write-back runs, so it keeps its own AWV
  always_ff @(posedge gclk) begin
    if (update)
      write_awv <= awv;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_slot <= 2'd0;
    end else if (update) begin
      write_pending <= 1'b1;
      write_slot <= 2'd0;
    end else if (write_issue) begin
      write_pending <= write_slot != LAST;
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= read_issue | write_issue;
      ram_we <= write_issue;
    end
  end

  logic [63:0] write_word;

  always_comb begin
    write_word = '0;
    for (int j = 0; j < N; j++)
      if (write_slot == 2'(j))
        write_word = {st_valid[j], st_x[j], st_v[j], st_p[j], st_r[j]};
  end

  always_ff @(posedge gclk) begin
    if (write_issue) begin
      ram_addr <= {write_awv, write_slot};
      ram_wdata <= write_word;
    end else if (read_issue) begin
      ram_addr <= {held_awv, read_slot};
    end
  end

  sram_256x64 u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_wait <= read_issue;
      read_back <= read_wait;
    end
  end

  always_ff @(posedge gclk) begin
    wait_slot <= read_slot;
    back_slot <= wait_slot;
  end

  // path issue, one list entry per cycle
  logic       issue_run;
  logic [1:0] issue_slot;
  logic       issue;

  assign issue = list_valid | issue_run;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_run <= 1'b0;
      issue_slot <= 2'd0;
    end else if (issue) begin
      issue_run <= issue_slot != LAST;
      issue_slot <= issue_slot == LAST ? 2'd0 : issue_slot + 2'd1;
    end
  end

  // predictions and live slots of this update
  logic [N-1:0]        live;
  logic [N-1:0][14:0]  pred_x;
  logic [N-1:0][15:0]  pred_p;
  logic [N-1:0]        present;

  always_ff @(posedge gclk) begin
    if (list_valid) begin
      live <= first ? '0 : st_valid;
      pred_x <= next_x;
      pred_p <= next_p;
      for (int k = 0; k < N; k++)
        present[k] <= 3'(k) < list_count;
    end
  end

  // delay and phase
  logic                   delay_valid;
  logic [14:0]            delay;
  logic                   phase_valid;
  logic [15:0]            phase;
  logic [N-1:0][15:0]     phase_diff;

  interp_divider u_divider (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_tap    (ent_tap[issue_slot]),
    .in_pm     (ent_pm[issue_slot]),
    .in_p0     (ent_p0[issue_slot]),
    .in_pp     (ent_pp[issue_slot]),
    .out_valid (delay_valid),
    .out_delay (delay)
  );

  cordic_phase #(
    .NUM_OFFSETS (N)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_i      (ent_i[issue_slot]),
    .in_q      (ent_q[issue_slot]),
    .offset    (pred_p),
    .out_valid (phase_valid),
    .out_phase (phase),
    .out_diff  (phase_diff)
  );

  // distances to every prediction, one peak per cycle
  logic [1:0]                 delay_slot;
  logic [1:0]                 phase_slot;
  logic [N-1:0][14:0]         meas_delay;
  logic [N-1:0][15:1]         meas_phase;
  logic [N-1:0][N-1:0][15:0]  error;
  logic [N-1:0][N-1:0][14:0]  distance;
  logic [N-1:0][N-1:0][15:0]  phase_error;

  always_ff @(posedge gclk) begin
    if (rst)
      delay_slot <= 2'd0;
    else if (delay_valid)
      delay_slot <= delay_slot == LAST ? 2'd0 : delay_slot + 2'd1;
  end

  always_ff @(posedge gclk) begin
    if (rst)
      phase_slot <= 2'd0;
    else if (phase_valid)
      phase_slot <= phase_slot == LAST ? 2'd0 : phase_slot + 2'd1;
  end

  for (genvar j = 0; j < N; j++) begin : g_distance
    logic [15:0] ahead;
    logic [14:0] behind;

    assign ahead = {1'b0, delay} - {1'b0, pred_x[j]};
    assign behind = pred_x[j] - delay;

    always_ff @(posedge gclk) begin
      if (delay_valid) begin
        error[j][delay_slot] <= ahead;
        distance[j][delay_slot] <= ahead[15] ? behind : ahead[14:0];
      end
      if (phase_valid)
        phase_error[j][phase_slot] <= phase_diff[j];
    end
  end

  // Bit 0 of a CORDIC phase is the same for every input, so we keep bits 15:1 and take bit 0
  // from the CORDIC's output when a track starts.
  always_ff @(posedge gclk) begin
    if (delay_valid)
      meas_delay[delay_slot] <= delay;
    if (phase_valid)
      meas_phase[phase_slot] <= phase[15:1];
  end

  // step 1: compares
  logic                       step1;
  logic                       step2;
  logic                       step3;
  logic [N*N-1:0][N-1:0]      nearer;
  logic [N-1:0][N-1:0]        in_gate;

  always_ff @(posedge gclk) begin
    if (rst) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
    end else begin
      step1 <= delay_valid && delay_slot == LAST;
      step2 <= step1;
      step3 <= step2;
    end
  end

  assign update = step3;

  // nearer[j*N+k][m]: peak k wins over peak m for slot j, lower position on a tie
  // (flat, and read by rows: Icarus takes a variable index in the last select only)
  for (genvar j = 0; j < N; j++) begin : g_compare
    for (genvar k = 0; k < N; k++) begin : g_peak
      always_ff @(posedge gclk) begin
        if (step1) begin
          in_gate[j][k] <= distance[j][k] <= {3'b000, gate, 8'h00};
          for (int m = 0; m < N; m++) begin
            if (k < m)
              nearer[j*N+k][m] <= distance[j][k] <= distance[j][m];
            else
              nearer[j*N+k][m] <= distance[j][k] < distance[j][m];
          end
        end
      end
    end
  end

  // step 2: association in slot order, then new tracks in list order
  logic [N-1:0][N-1:0] claim;
  logic [N-1:0][N-1:0] start;
  logic [N-1:0][N-1:0] claim_next;
  logic [N-1:0][N-1:0] start_next;

  always_comb begin
    logic [N-1:0] taken;
    logic [N-1:0] free;
    logic [N-1:0] best;
    logic [N-1:0] beats;
    logic         placed;
    taken = '0;
    for (int j = 0; j < N; j++) begin
      for (int k = 0; k < N; k++) begin
        beats = nearer[j*N+k];
        best[k] = present[k] & ~taken[k];
        for (int m = 0; m < N; m++)
          if (m != k && present[m] && !taken[m] && !beats[m])
            best[k] = 1'b0;
      end
      claim_next[j] = live[j] ? best & in_gate[j] : '0;
      taken = taken | claim_next[j];
    end

    for (int j = 0; j < N; j++)
      free[j] = ~|claim_next[j];
    start_next = '0;
    for (int k = 0; k < N; k++) begin
      placed = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (present[k] && !taken[k] && free[j] && !placed) begin
          start_next[j] = start_next[j] | (N'(1) << k);
          free[j] = 1'b0;
          placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (step2) begin
      claim <= claim_next;
      start <= start_next;
    end
  end

  // step 3: alpha-beta update
  logic [N-1:0]        new_track;
  logic [N-1:0][6:0]   track_tap;
  logic [N-1:0][15:0]  track_pow;

  for (genvar j = 0; j < N; j++) begin : g_update
    logic [15:0]        e;
    logic [15:0]        f;
    logic [14:0]        new_delay;
    logic [15:0]        new_phase;
    logic [6:0]         tap;
    logic [15:0]        pow;
    logic signed [15:0] e_ka;
    logic signed [15:0] e_kb;
    logic signed [15:0] f_ka;
    logic signed [15:0] f_kb;

    always_comb begin
      e = '0;
      f = '0;
      new_delay = '0;
      new_phase = '0;
      tap = '0;
      pow = '0;
      for (int k = 0; k < N; k++) begin
        if (claim[j][k]) begin
          e = e | error[j][k];
          f = f | phase_error[j][k];
        end
        if (start[j][k]) begin
          new_delay = new_delay | meas_delay[k];
          new_phase = new_phase | {meas_phase[k], phase[0]};
        end
        if (claim[j][k] | start[j][k]) begin
          tap = tap | ent_tap[k];
          pow = pow | 16'(ent_p0[k] >> 14);
        end
      end
    end

    assign e_ka = $signed(e) >>> ka;
    assign e_kb = $signed(e) >>> kb;
    assign f_ka = $signed(f) >>> ka;
    assign f_kb = $signed(f) >>> kb;

    always_ff @(posedge gclk) begin
      if (rst) begin
        st_valid[j] <= 1'b0;
      end else if (read_back && back_slot == 2'(j)) begin
        st_valid[j] <= ram_rdata[63];
      end else if (update) begin
        st_valid[j] <= |claim[j] | |start[j];
      end
    end

    always_ff @(posedge gclk) begin
      if (read_back && back_slot == 2'(j)) begin
        st_x[j] <= ram_rdata[62:48];
        st_v[j] <= ram_rdata[47:32];
        st_p[j] <= ram_rdata[31:16];
        st_r[j] <= ram_rdata[15:0];
      end else if (update && |claim[j]) begin
        st_x[j] <= sat15($signed({2'b00, pred_x[j]}) + $signed({e_ka[15], e_ka}));
        st_v[j] <= sat16($signed({st_v[j][15], st_v[j]}) + $signed({e_kb[15], e_kb}));
        st_p[j] <= pred_p[j] + f_ka;
        st_r[j] <= sat16($signed({st_r[j][15], st_r[j]}) + $signed({f_kb[15], f_kb}));
      end else if (update && |start[j]) begin
        st_x[j] <= new_delay;
        st_v[j] <= '0;
        st_p[j] <= new_phase;
        st_r[j] <= '0;
      end
    end

    always_ff @(posedge gclk) begin
      if (update) begin
        new_track[j] <= |start[j];
        track_tap[j] <= tap;
        track_pow[j] <= pow;
      end
    end
  end

  // corrections, lowest valid slot first
  logic [N-1:0] pending;
  logic         sending;
  logic [N-1:0] lowest;
  logic [1:0]   lowest_slot;

  always_comb begin
    lowest = '0;
    lowest_slot = 2'd0;
    for (int j = N - 1; j >= 0; j--) begin
      if (pending[j]) begin
        lowest = '0;
        lowest[j] = 1'b1;
        lowest_slot = 2'(j);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sending <= 1'b0;
      pending <= '0;
      tmg_corr_valid <= 1'b0;
      sf_complete <= 1'b0;
    end else if (update) begin
      sending <= 1'b1;
      for (int j = 0; j < N; j++)
        pending[j] <= |claim[j] | |start[j];
      tmg_corr_valid <= 1'b0;
      sf_complete <= 1'b0;
    end else if (sending) begin
      sending <= |(pending & ~lowest);
      pending <= pending & ~lowest;
      tmg_corr_valid <= |pending;
      sf_complete <= ~|(pending & ~lowest);
    end else begin
      tmg_corr_valid <= 1'b0;
      sf_complete <= 1'b0;
    end
  end

  // port bits above the 15-bit delay and above the slot number are always 0 and not stored
  logic [SLOT_BITS-1:0] corr_path;
  logic [14:0]          corr_delay;

  always_ff @(posedge gclk) begin
    if (sending && |pending) begin
      tmg_corr_awv <= awv;
      corr_path <= lowest_slot[SLOT_BITS-1:0];
      corr_delay <= next_x[lowest_slot];
      tmg_corr_phase <= next_p[lowest_slot];
    end
  end

  assign tmg_corr_path = 2'(corr_path);
  assign tmg_corr_delay = {1'b0, corr_delay};

  // slot results for the report
  assign slot_valid = st_valid;
  assign slot_new = new_track;
  assign slot_tap = track_tap;
  assign slot_pow = track_pow;

  for (genvar j = 0; j < N; j++) begin : g_slot_out
    assign slot_delay[j] = st_valid[j] ? {1'b0, next_x[j]} : 16'd0;
    assign slot_phase[j] = st_valid[j] ? next_p[j] : 16'd0;
  end

  always_comb begin
    slot_count = 3'd0;
    for (int j = 0; j < N; j++)
      slot_count = slot_count + {2'b00, st_valid[j]};
  end

endmodule

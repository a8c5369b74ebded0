// Per-AWV CIR history in sixteen single-port banks, folded with each final CIR word.
// AWV a keeps its even words in bank 2(a/8) and its odd words in bank 2(a/8)+1, at address
// {a mod 8, w/2}. From block 4 start we prefetch the old words into an eight-entry buffer ahead of
// the CIR stream; a write has priority over a prefetch read, and since the two go to banks of
// opposite parity in most cycles the buffer keeps its lead. Flag changes asked for by a later
// subfield (CLEAR, or an abort before block 4) wait until the update in progress has finished.
module history (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // subfield control
  input  logic        sf_begin,
  input  logic [5:0]  sf_awv,
  input  logic [2:0]  sf_shift,
  input  logic        sf_clear,
  input  logic        sf_kill,
  input  logic        sf_kill_begun,

  // final CIR words
  input  logic        cir_valid,
  input  logic [5:0]  cir_index,
  input  logic [63:0] cir_word,

  // new history words to the peak search
  output logic        tap_valid,
  output logic [5:0]  tap_index,
  output logic [63:0] tap_word,
  output logic        sf_abort,
  output logic        sf_first
);

  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // update state
  logic        cancel;
  logic        update_q;
  logic [5:0]  awv_q;
  logic [2:0]  shift_q;
  logic        first_q;
  logic [63:0] flags_q;
  logic        clear_pending_q;
  logic        invalidate_pending_q;
  logic [5:0]  invalidate_awv_q;
  logic        last_write;

  assign cancel = sf_kill & sf_kill_begun;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      update_q <= 1'b0;
      flags_q <= 64'd0;
      clear_pending_q <= 1'b0;
      invalidate_pending_q <= 1'b0;
    end else begin
      if (sf_begin)
        update_q <= 1'b1;
      else if (cancel | last_write)
        update_q <= 1'b0;

      if (sf_clear)
        clear_pending_q <= 1'b1;
      else if (~update_q)
        clear_pending_q <= 1'b0;

      if (sf_kill & ~sf_kill_begun)
        invalidate_pending_q <= 1'b1;
      else if (~update_q)
        invalidate_pending_q <= 1'b0;

      // flags
      if (cancel)
        flags_q[awv_q] <= 1'b0;
      else if (last_write)
        flags_q[awv_q] <= 1'b1;
      else if (~update_q & clear_pending_q)
        flags_q <= 64'd0;
      else if (~update_q & invalidate_pending_q)
        flags_q[invalidate_awv_q] <= 1'b0;
    end

    if (sf_kill & ~sf_kill_begun)
      invalidate_awv_q <= sf_awv;

    if (sf_begin) begin
      awv_q <= sf_awv;
      first_q <= sf_first;
      shift_q <= sf_first ? 3'd0 : sf_shift;
    end
  end

  // first update: the AWV's flag, read ahead of block 4 start
  always_ff @(posedge run_clk)
    sf_first <= ~flags_q[sf_awv];

  // prefetch reads
  logic [6:0]  read_count_q;
  logic [6:0]  used_count_q;
  logic [6:0]  read_lead;
  logic        read_issue;
  logic        write_issue;
  logic        step1_valid_q;
  logic [5:0]  step1_index_q;

  assign read_lead = read_count_q - used_count_q;
  assign write_issue = step1_valid_q & ~cancel;
  assign read_issue = update_q & ~cancel & ~read_count_q[6] & (read_lead < 7'd8) &
                      ~(write_issue & (step1_index_q[0] == read_count_q[0]));

  always_ff @(posedge run_clk) begin
    if (sf_begin) begin
      read_count_q <= 7'd0;
      used_count_q <= 7'd0;
    end else begin
      if (read_issue)
        read_count_q <= read_count_q + 7'd1;
      if (cir_valid & update_q)
        used_count_q <= used_count_q + 7'd1;
    end
  end

  // bank controls, straight from registers
  logic [15:0]     ce_q;
  logic [1:0]      we_q;
  logic [1:0][7:0] addr_q;
  logic [63:0]     wdata_q;
  logic [3:0]      write_bank;
  logic [3:0]      read_bank;

  assign write_bank = {awv_q[5:3], step1_index_q[0]};
  assign read_bank = {awv_q[5:3], read_count_q[0]};

  always_ff @(posedge run_clk) begin
    if (rst) begin
      ce_q <= 16'd0;
    end else begin
      for (int b = 0; b < 16; b++)
        ce_q[b] <= (write_issue & (write_bank == 4'(b))) | (read_issue & (read_bank == 4'(b)));
    end

    if (write_issue) begin
      we_q[step1_index_q[0]] <= 1'b1;
      addr_q[step1_index_q[0]] <= {awv_q[2:0], step1_index_q[5:1]};
    end
    if (read_issue) begin
      we_q[read_count_q[0]] <= 1'b0;
      addr_q[read_count_q[0]] <= {awv_q[2:0], read_count_q[5:1]};
    end
  end

  // banks
  logic [15:0][63:0] bank_rdata;

  for (genvar b = 0; b < 16; b++) begin : bank
    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce_q[b]),
      .we      (we_q[b % 2]),
      .addr    (addr_q[b % 2]),
      .wdata   (wdata_q),
      .rdata   (bank_rdata[b])
    );
  end

  // read pipeline: bank access, local 4:1 per group of four banks, final 4:1 into the buffer
  logic       read1_q;
  logic       read2_q;
  logic       read3_q;
  logic [2:0] entry1_q;
  logic [2:0] entry2_q;
  logic [2:0] entry3_q;
  logic [3:0] bank1_q;
  logic [3:0] bank2_q;
  logic [1:0] group3_q;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      read3_q <= 1'b0;
    end else begin
      read1_q <= read_issue;
      read2_q <= read1_q;
      read3_q <= read2_q;
    end
    entry1_q <= read_count_q[2:0];
    entry2_q <= entry1_q;
    entry3_q <= entry2_q;
    bank1_q <= read_bank;
    bank2_q <= bank1_q;
    group3_q <= bank2_q[3:2];
  end

  logic              group_clk;
  logic [3:0][63:0]  group_q;

  clock_gate u_group_gate (
    .clk     (clk),
    .en      (read2_q | rst),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : group
    always_ff @(posedge group_clk)
      group_q[g] <= bank_rdata[4*g + int'(bank2_q[1:0])];
  end

  logic             prefetch_clk;
  logic [7:0][63:0] prefetch_q;

  clock_gate u_prefetch_gate (
    .clk     (clk),
    .en      (read3_q | rst),
    .scan_en (scan_en),
    .gclk    (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_q[entry3_q] <= group_q[group3_q];
  end

  // fold, step 1: base and difference
  logic              step1_clk;
  logic [63:0]       old_word;
  logic [3:0][15:0]  base_q;
  logic [3:0][16:0]  delta_q;

  assign old_word = prefetch_q[cir_index[2:0]];

  clock_gate u_step1_gate (
    .clk     (clk),
    .en      (cir_valid | rst),
    .scan_en (scan_en),
    .gclk    (step1_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : difference
    logic [16:0] new_ext;
    logic [16:0] old_ext;

    assign new_ext = {cir_word[16*c+15], cir_word[16*c +: 16]};
    assign old_ext = {old_word[16*c+15], old_word[16*c +: 16]};

    always_ff @(posedge step1_clk) begin
      base_q[c] <= first_q ? 16'd0 : old_word[16*c +: 16];
      delta_q[c] <= first_q ? new_ext : new_ext - old_ext;
    end
  end

  always_ff @(posedge step1_clk)
    step1_index_q <= cir_index;

  always_ff @(posedge run_clk) begin
    if (rst)
      step1_valid_q <= 1'b0;
    else
      step1_valid_q <= cir_valid & update_q & ~cancel;
  end

  // fold, step 2: new = old + ((cir - old) >>> k), or the CIR itself on a first update
  logic [63:0] folded;

  for (genvar c = 0; c < 4; c++) begin : fold
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = $signed(delta_q[c]) >>> shift_q;
    assign folded[16*c +: 16] = base_q[c] + shifted[15:0];
  end

  logic       step2_clk;
  logic       tap_valid_q;
  logic [5:0] tap_index_q;
  logic       abort_q;

  clock_gate u_step2_gate (
    .clk     (clk),
    .en      (step1_valid_q | rst),
    .scan_en (scan_en),
    .gclk    (step2_clk)
  );

  always_ff @(posedge step2_clk) begin
    wdata_q <= folded;
    tap_index_q <= step1_index_q;
  end

  assign last_write = write_issue & (step1_index_q == 6'd63);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      tap_valid_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      tap_valid_q <= write_issue;
      abort_q <= cancel;
    end
  end

  assign tap_valid = tap_valid_q;
  assign tap_index = tap_index_q;
  assign tap_word = wdata_q;
  assign sf_abort = abort_q;

endmodule

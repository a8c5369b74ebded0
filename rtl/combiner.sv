// CIR sums of a subfield in one of the two ping-pong register files.
// Each correlator pair is first realigned into a word of taps 2w and 2w+1 (an even start pairs the
// previous second sample with the current first one). The word is rounded and signed, added by
// read-modify-write to the partial sum of its buffer word, and on block 4 turned by j^d, written
// back and sent to the history. The report reads finished buffers through the same read ports.
module combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // correlator
  input  logic        early_valid,
  input  logic [8:0]  early_tag,
  input  logic        corr_valid,
  input  logic [63:0] corr_ga,
  input  logic [63:0] corr_gb,
  input  logic [9:0]  corr_tag,

  // subfield configuration, taken with the start tag
  input  logic        sf_parity,
  input  logic [3:0]  sf_signs,
  input  logic        sf_derot,
  input  logic        sf_buf,

  // final CIR words to the history
  output logic        cir_valid,
  output logic [5:0]  cir_index,
  output logic [63:0] cir_word,

  // report
  output logic        buf_reuse,
  output logic        buf_reuse_idx,
  input  logic        cir_rd_en,
  input  logic        cir_rd_buf,
  input  logic [5:0]  cir_rd_addr,
  output logic [63:0] cir_rd_data
);

  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // tag fields
  logic       tag_start;
  logic       tag_word;
  logic [1:0] tag_block;
  logic [5:0] tag_index;

  assign tag_start = corr_tag[9];
  assign tag_word = corr_tag[8];
  assign tag_block = corr_tag[7:6];
  assign tag_index = corr_tag[5:0];

  // configuration of the subfield in the combiner
  logic       parity_q;
  logic [3:0] signs_q;
  logic       derot_q;
  logic       buf_q;

  always_ff @(posedge run_clk) begin
    if (corr_valid & tag_start) begin
      parity_q <= sf_parity;
      signs_q <= sf_signs;
      derot_q <= sf_derot;
      buf_q <= sf_buf;
    end
  end

  // realignment
  logic        pair_clk;
  logic [31:0] previous_ga_q;
  logic [31:0] previous_gb_q;
  logic [63:0] current;
  logic [31:0] previous;
  logic [63:0] aligned_word;

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (corr_valid | rst),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    previous_ga_q <= corr_ga[63:32];
    previous_gb_q <= corr_gb[63:32];
  end

  // blocks 1 and 3 use Gb, blocks 2 and 4 Ga
  assign current = tag_block[0] ? corr_ga : corr_gb;
  assign previous = tag_block[0] ? previous_ga_q : previous_gb_q;
  assign aligned_word = parity_q ? current : {current[31:0], previous};

  // buffer read, issued from the tag one cycle ahead of the data so that the read data can be
  // registered before the add
  logic [1:0] comb_ren_q;
  logic [5:0] comb_raddr_q;
  logic       early_read;

  assign early_read = early_valid & early_tag[8] & (early_tag[7:6] != 2'd0);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      comb_ren_q <= 2'b00;
    end else begin
      comb_ren_q[0] <= early_read & ~buf_q;
      comb_ren_q[1] <= early_read & buf_q;
    end
    if (early_read)
      comb_raddr_q <= early_tag[5:0];
  end

  // step 1: aligned word
  logic        word_valid;
  logic        valid1_q;
  logic [63:0] word1_q;
  logic [1:0]  block1_q;
  logic [5:0]  index1_q;
  logic        sign1_q;
  logic        derot1_q;
  logic        buf1_q;

  assign word_valid = corr_valid & tag_word;

  always_ff @(posedge pair_clk) begin
    word1_q <= aligned_word;
    block1_q <= tag_block;
    index1_q <= tag_index;
    sign1_q <= signs_q[tag_block];
    derot1_q <= derot_q;
    buf1_q <= buf_q;
  end

  always_ff @(posedge run_clk) begin
    if (rst)
      valid1_q <= 1'b0;
    else
      valid1_q <= word_valid;
  end

  // step 2: rounding to a quarter and block sign, partial sum from the buffer, and the operands
  // of the final add. A turned tap takes its I or Q from the other component, and a negated output
  // is formed as ~old + (-c) + 1, so that step 3 is a plain add.
  logic             step2_clk;
  logic             valid2_q;
  logic [5:0]       index2_q;
  logic             final2_q;
  logic             reuse2_q;
  logic             buf2_q;
  logic [1:0][63:0] buffer_rdata;
  logic [63:0]      old_word;
  logic             turning;
  logic [3:0][15:0] term;
  logic [3:0][15:0] negated;
  logic [3:0][15:0] operand_a_q;
  logic [3:0][15:0] operand_b_q;
  logic [3:0]       carry_q;

  clock_gate u_step2_gate (
    .clk     (clk),
    .en      (valid1_q | rst),
    .scan_en (scan_en),
    .gclk    (step2_clk)
  );

  // (C + 2) >>> 2 and its negation (~C + 2) >>> 2
  for (genvar c = 0; c < 4; c++) begin : round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] plus;
    logic [15:0] minus;
    /* verilator lint_on UNUSEDSIGNAL */

    assign plus = word1_q[16*c +: 16] + 16'd2;
    assign minus = ~word1_q[16*c +: 16] + 16'd2;
    assign term[c] = sign1_q ? {{2{minus[15]}}, minus[15:2]} : {{2{plus[15]}}, plus[15:2]};
    assign negated[c] = sign1_q ? {{2{plus[15]}}, plus[15:2]} : {{2{minus[15]}}, minus[15:2]};
  end

  assign old_word = (block1_q == 2'd0) ? 64'd0 : buffer_rdata[buf1_q];
  assign turning = derot1_q & (block1_q == 2'd3);

  // tap 2w turns by 0 or 2 quarters and tap 2w+1 by 1 or 3
  for (genvar t = 0; t < 2; t++) begin : tap
    logic [1:0]  turn;
    logic [15:0] old_i;
    logic [15:0] old_q;

    assign turn = turning ? {index1_q[0], 1'(t)} : 2'd0;
    assign old_i = old_word[32*t +: 16];
    assign old_q = old_word[32*t+16 +: 16];

    always_ff @(posedge step2_clk) begin
      case (turn)
        2'd0: begin
          operand_a_q[2*t] <= old_i;
          operand_b_q[2*t] <= term[2*t];
          carry_q[2*t] <= 1'b0;
          operand_a_q[2*t+1] <= old_q;
          operand_b_q[2*t+1] <= term[2*t+1];
          carry_q[2*t+1] <= 1'b0;
        end
        2'd1: begin
          operand_a_q[2*t] <= ~old_q;
          operand_b_q[2*t] <= negated[2*t+1];
          carry_q[2*t] <= 1'b1;
          operand_a_q[2*t+1] <= old_i;
          operand_b_q[2*t+1] <= term[2*t];
          carry_q[2*t+1] <= 1'b0;
        end
        2'd2: begin
          operand_a_q[2*t] <= ~old_i;
          operand_b_q[2*t] <= negated[2*t];
          carry_q[2*t] <= 1'b1;
          operand_a_q[2*t+1] <= ~old_q;
          operand_b_q[2*t+1] <= negated[2*t+1];
          carry_q[2*t+1] <= 1'b1;
        end
        default: begin
          operand_a_q[2*t] <= old_q;
          operand_b_q[2*t] <= term[2*t+1];
          carry_q[2*t] <= 1'b0;
          operand_a_q[2*t+1] <= ~old_i;
          operand_b_q[2*t+1] <= negated[2*t];
          carry_q[2*t+1] <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge step2_clk) begin
    index2_q <= index1_q;
    buf2_q <= buf1_q;
    final2_q <= block1_q == 2'd3;
    reuse2_q <= (block1_q == 2'd0) & (index1_q == 6'd0);
  end

  always_ff @(posedge run_clk) begin
    if (rst)
      valid2_q <= 1'b0;
    else
      valid2_q <= valid1_q;
  end

  // step 3: final add
  logic        step3_clk;
  logic [63:0] sum_q;
  logic [1:0]  wen_q;
  logic [5:0]  waddr_q;
  logic        final_q;
  logic        reuse_q;
  logic        reuse_idx_q;

  clock_gate u_step3_gate (
    .clk     (clk),
    .en      (valid2_q | rst),
    .scan_en (scan_en),
    .gclk    (step3_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : add
    always_ff @(posedge step3_clk)
      sum_q[16*c +: 16] <= operand_a_q[c] + operand_b_q[c] + {15'd0, carry_q[c]};
  end

  always_ff @(posedge step3_clk)
    waddr_q <= index2_q;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      wen_q <= 2'b00;
      final_q <= 1'b0;
      reuse_q <= 1'b0;
    end else begin
      wen_q[0] <= valid2_q & ~buf2_q;
      wen_q[1] <= valid2_q & buf2_q;
      final_q <= valid2_q & final2_q;
      reuse_q <= valid2_q & reuse2_q;
    end
    if (valid2_q)
      reuse_idx_q <= buf2_q;
  end

  assign cir_valid = final_q;
  assign cir_index = waddr_q;
  assign cir_word = sum_q;
  assign buf_reuse = reuse_q;
  assign buf_reuse_idx = reuse_idx_q;

  // ping-pong buffers; the report reads a buffer that the combiner no longer reads
  logic       read_select_q;
  logic [1:0] ren;
  logic [1:0][5:0] raddr;

  always_ff @(posedge run_clk) begin
    if (cir_rd_en)
      read_select_q <= cir_rd_buf;
  end

  assign cir_rd_data = buffer_rdata[read_select_q];

  for (genvar b = 0; b < 2; b++) begin : ping_pong
    assign ren[b] = comb_ren_q[b] | (cir_rd_en & (cir_rd_buf == 1'(b)));
    assign raddr[b] = comb_ren_q[b] ? comb_raddr_q : cir_rd_addr;
  end

  rf_64x64 u_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (wen_q[0]),
    .waddr   (waddr_q),
    .wdata   (sum_q),
    .ren     (ren[0]),
    .raddr   (raddr[0]),
    .rdata   (buffer_rdata[0])
  );

  rf_64x64 u_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (wen_q[1]),
    .waddr   (waddr_q),
    .wdata   (sum_q),
    .ren     (ren[1]),
    .raddr   (raddr[1]),
    .rdata   (buffer_rdata[1])
  );

endmodule

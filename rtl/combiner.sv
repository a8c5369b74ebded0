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

  // step 1: aligned word and the buffer read
  logic        word_valid;
  logic        valid1_q;
  logic [63:0] word1_q;
  logic [1:0]  block1_q;
  logic [5:0]  index1_q;
  logic        sign1_q;
  logic        derot1_q;
  logic        buf1_q;
  logic [1:0]  comb_ren_q;
  logic [5:0]  comb_raddr_q;

  assign word_valid = corr_valid & tag_word;

  always_ff @(posedge pair_clk) begin
    word1_q <= aligned_word;
    block1_q <= tag_block;
    index1_q <= tag_index;
    sign1_q <= signs_q[tag_block];
    derot1_q <= derot_q;
    buf1_q <= buf_q;
    comb_raddr_q <= tag_index;
  end

  always_ff @(posedge run_clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      comb_ren_q <= 2'b00;
    end else begin
      valid1_q <= word_valid;
      comb_ren_q[0] <= word_valid & (tag_block != 2'd0) & ~buf_q;
      comb_ren_q[1] <= word_valid & (tag_block != 2'd0) & buf_q;
    end
  end

  // step 2: rounding to a quarter and block sign
  // (C + 2) >>> 2 and its negation (~C + 2) >>> 2 are both formed, because a turned tap needs
  // the negated term.
  logic        step2_clk;
  logic        valid2_q;
  logic [1:0]  block2_q;
  logic [5:0]  index2_q;
  logic        derot2_q;
  logic        buf2_q;
  logic [3:0][13:0] term_q;
  logic [3:0][13:0] negated_q;

  clock_gate u_step2_gate (
    .clk     (clk),
    .en      (valid1_q | rst),
    .scan_en (scan_en),
    .gclk    (step2_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] plus;
    logic [15:0] minus;
    /* verilator lint_on UNUSEDSIGNAL */

    assign plus = word1_q[16*c +: 16] + 16'd2;
    assign minus = ~word1_q[16*c +: 16] + 16'd2;

    always_ff @(posedge step2_clk) begin
      term_q[c] <= sign1_q ? minus[15:2] : plus[15:2];
      negated_q[c] <= sign1_q ? plus[15:2] : minus[15:2];
    end
  end

  always_ff @(posedge step2_clk) begin
    block2_q <= block1_q;
    index2_q <= index1_q;
    derot2_q <= derot1_q;
    buf2_q <= buf1_q;
  end

  always_ff @(posedge run_clk) begin
    if (rst)
      valid2_q <= 1'b0;
    else
      valid2_q <= valid1_q;
  end

  // step 3: add to the partial sum, turn by j^d on block 4
  logic [1:0][63:0] buffer_rdata;
  logic [63:0]      old_word;
  logic             turning;

  assign old_word = (block2_q == 2'd0) ? 64'd0 : buffer_rdata[buf2_q];
  assign turning = derot2_q & (block2_q == 2'd3);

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

  // Tap 2w turns by 0 or 2 quarters and tap 2w+1 by 1 or 3. A negated output is formed as
  // ~old + (-c) + 1, which keeps one adder per component.
  for (genvar t = 0; t < 2; t++) begin : tap
    logic [1:0]  turn;
    logic [15:0] old_i;
    logic [15:0] old_q;
    logic [15:0] term_i;
    logic [15:0] term_q_ext;
    logic [15:0] neg_i;
    logic [15:0] neg_q;
    logic [15:0] a_i;
    logic [15:0] b_i;
    logic        carry_i;
    logic [15:0] a_q;
    logic [15:0] b_q;
    logic        carry_q;

    assign turn = turning ? {index2_q[0], 1'(t)} : 2'd0;
    assign old_i = old_word[32*t +: 16];
    assign old_q = old_word[32*t+16 +: 16];
    assign term_i = {{2{term_q[2*t][13]}}, term_q[2*t]};
    assign term_q_ext = {{2{term_q[2*t+1][13]}}, term_q[2*t+1]};
    assign neg_i = {{2{negated_q[2*t][13]}}, negated_q[2*t]};
    assign neg_q = {{2{negated_q[2*t+1][13]}}, negated_q[2*t+1]};

    always_comb begin
      case (turn)
        2'd0: begin
          a_i = old_i;
          b_i = term_i;
          carry_i = 1'b0;
          a_q = old_q;
          b_q = term_q_ext;
          carry_q = 1'b0;
        end
        2'd1: begin
          a_i = ~old_q;
          b_i = neg_q;
          carry_i = 1'b1;
          a_q = old_i;
          b_q = term_i;
          carry_q = 1'b0;
        end
        2'd2: begin
          a_i = ~old_i;
          b_i = neg_i;
          carry_i = 1'b1;
          a_q = ~old_q;
          b_q = neg_q;
          carry_q = 1'b1;
        end
        default: begin
          a_i = old_q;
          b_i = term_q_ext;
          carry_i = 1'b0;
          a_q = ~old_i;
          b_q = neg_i;
          carry_q = 1'b1;
        end
      endcase
    end

    always_ff @(posedge step3_clk) begin
      sum_q[32*t +: 16] <= a_i + b_i + {15'd0, carry_i};
      sum_q[32*t+16 +: 16] <= a_q + b_q + {15'd0, carry_q};
    end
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
      final_q <= valid2_q & (block2_q == 2'd3);
      reuse_q <= valid2_q & (block2_q == 2'd0) & (index2_q == 6'd0);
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

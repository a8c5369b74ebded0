// Deskew of the four lane buffers. While unaligned we discard head words, first those
// without a start flag when any head has one, otherwise those behind the head that is
// furthest ahead, until four heads with equal indices and equal start flags line up. The
// head of a buffer that holds 16 words or more is discarded as well.
// While aligned we check one column at a time, pop it into a shift register and release
// it over four cycles, lane 0 first. A bad column or a lane that is no longer ready ends
// alignment at the next check, never in a cycle that releases a pair.
module deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         scan_en,

  // lane flags, lane clock domains
  input  logic [3:0]   lane_ready_async,
  input  logic [3:0]   lane_overflow_async,
  output logic [3:0]   lane_ready,
  output logic [3:0]   lane_overflow,

  // buffer heads, lane k in bits [46k+45:46k]
  input  logic [3:0]   head_valid,
  input  logic [183:0] head_data,
  input  logic [3:0]   deep,
  output logic [3:0]   pop,

  // sample pairs to the core
  output logic         smp_valid,
  output logic [31:0]  smp_data,
  output logic [15:0]  smp_index,
  output logic         aligned,
  output logic         align_loss
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // lane flag synchronizers
  sync_2ff #(.WIDTH(4)) u_ready_sync (
    .clk (gclk),
    .d   (lane_ready_async),
    .q   (lane_ready)
  );

  sync_2ff #(.WIDTH(4)) u_overflow_sync (
    .clk (gclk),
    .d   (lane_overflow_async),
    .q   (lane_overflow)
  );

  // head fields
  logic [3:0]       present;
  logic [3:0]       start;
  logic [3:0][12:0] index;
  logic [3:0][31:0] word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      present[k] = head_valid[k] && lane_ready[k];
      word[k] = head_data[46*k +: 32];
      start[k] = head_data[46*k + 32];
      index[k] = head_data[46*k + 33 +: 13];
    end
  end

  // column tests
  logic all_present;
  logic same_index;
  logic same_start;
  logic any_start;

  assign all_present = (present == 4'hF);
  assign same_index = (index[1] == index[0]) && (index[2] == index[0]) && (index[3] == index[0]);
  assign same_start = (start == 4'h0) || (start == 4'hF);
  assign any_start = |(start & present);

  // heads behind another present head, ahead meaning 1 to 4095 words modulo 2^13
  function automatic logic is_ahead(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] lead;
    lead = a - b;
    is_ahead = (lead != 13'd0) && !lead[12];
  endfunction

  logic [3:0] behind;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      behind[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != k && present[j] && is_ahead(index[j], index[k]))
          behind[k] = 1'b1;
      end
    end
  end

  // release state
  logic         aligned_q;
  logic         busy_q;
  logic [1:0]   phase_q;
  logic [127:0] column_q;
  logic [15:0]  index_q;
  logic         loss_q;

  // a check point is a cycle with no release or the last of a column
  logic check;
  logic take_column;
  logic lose;

  assign check = !busy_q || (phase_q == 2'd3);
  assign take_column = check && all_present && same_index &&
                       (aligned_q ? (start == 4'h0) : same_start);
  assign lose = aligned_q && check && ((lane_ready != 4'hF) || (all_present && !take_column));

  always_comb begin
    if (rst)
      pop = 4'h0;
    else if (take_column)
      pop = 4'hF;
    else if (aligned_q)
      pop = 4'h0;
    else if (any_start)
      pop = present & (~start | deep);
    else
      pop = present & (behind | deep);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      busy_q <= 1'b0;
      loss_q <= 1'b0;
    end else begin
      if (take_column)
        aligned_q <= 1'b1;
      else if (lose)
        aligned_q <= 1'b0;
      if (take_column)
        busy_q <= 1'b1;
      else if (phase_q == 2'd3)
        busy_q <= 1'b0;
      loss_q <= lose;
    end
  end

  always_ff @(posedge gclk) begin
    if (take_column)
      phase_q <= 2'd0;
    else if (busy_q)
      phase_q <= phase_q + 2'd1;
  end

  // column shift register, lane 0 word at the bottom
  always_ff @(posedge gclk) begin
    if (take_column) begin
      column_q <= {word[3], word[2], word[1], word[0]};
      index_q <= {index[0], 3'b000};
    end else if (busy_q) begin
      column_q <= {32'h0, column_q[127:32]};
      index_q <= index_q + 16'd2;
    end
  end

  assign smp_valid = busy_q;
  assign smp_data = column_q[31:0];
  assign smp_index = index_q;
  assign aligned = aligned_q;
  assign align_loss = loss_q;

endmodule

// Lane receiver. We register the lane word and lock at the pin, count lock cycles up to 16
// and raise ready at 16. A ready lane that sees the alignment marker becomes synchronized
// and offers every later word to its elastic buffer with a start flag and a 13-bit word
// index. A word that finds the buffer full is dropped, uses up its index and sets the
// sticky overflow flag.
module lane_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] lane_data,
  input  logic        lane_lock,
  input  logic        buffer_full,
  output logic        word_valid,
  output logic [45:0] word_entry,
  output logic        ready,
  output logic        overflow
);

  localparam logic [31:0] MARKER = 32'h8080_8080;

  // pin registers
  logic [31:0] data_q;
  logic        lock_q;

  always_ff @(posedge clk) begin
    data_q <= lane_data;
    lock_q <= lane_lock;
  end

  // lock count, bit 4 is ready
  logic [4:0] lock_count_q;

  always_ff @(posedge clk) begin
    if (rst || !lock_q)
      lock_count_q <= '0;
    else if (!lock_count_q[4])
      lock_count_q <= lock_count_q + 5'd1;
  end

  assign ready = lock_count_q[4];

  // marker hunt and word index
  logic        is_marker;
  logic        synced_q;
  logic        start_q;
  logic [12:0] index_q;

  assign is_marker = (data_q == MARKER);

  always_ff @(posedge clk) begin
    if (rst || !lock_q)
      synced_q <= 1'b0;
    else if (ready && is_marker)
      synced_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (is_marker) begin
      start_q <= 1'b1;
      index_q <= '0;
    end else if (word_valid) begin
      start_q <= 1'b0;
      index_q <= index_q + 13'd1;
    end
  end

  assign word_valid = lock_q && synced_q && !is_marker;
  assign word_entry = {index_q, start_q, data_q};

  // sticky overflow
  always_ff @(posedge clk) begin
    if (rst)
      overflow <= 1'b0;
    else if (word_valid && buffer_full)
      overflow <= 1'b1;
  end

endmodule

// Elastic buffer between one lane and the core, on a fakeregfile_32x46. Both pointers are
// 6-bit binary counts whose Gray codes are registered and passed through two-flop
// synchronizers. The core side reads ahead into a two-word queue, so the deskew sees a
// first-word-fall-through head. While the lane is not admitted, or the core is in reset,
// the core side drops its queue and runs its read pointer up to the synchronized write
// pointer without reading, which empties the buffer without any lane clock.
module elastic_buffer (
  // lane side
  input  logic        wclk,
  input  logic        wrst,
  input  logic        wr_valid,
  input  logic [45:0] wr_entry,
  output logic        wr_full,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        admit,
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head_data,
  output logic        deep
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] to_binary(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    to_binary = value;
  endfunction

  // Gray pointers, the sources of both crossings
  logic [5:0]  wr_gray_q;
  logic [5:0]  rd_gray_q;

  // lane side: write pointer, write stage and full flag
  logic [5:0]  wr_ptr_q;
  logic        wen_q;
  logic [4:0]  waddr_q;
  logic [45:0] wdata_q;
  logic [5:0]  rd_gray_sync;

  sync_2ff #(.WIDTH(6)) u_rd_sync (
    .clk (wclk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // full when the pointers differ only in their two top Gray bits
  assign wr_full = (to_gray(wr_ptr_q) == {~rd_gray_sync[5:4], rd_gray_sync[3:0]});

  always_ff @(posedge wclk) begin
    if (wrst)
      wen_q <= 1'b0;
    else
      wen_q <= wr_valid && !wr_full;
  end

  // The pointer counts the word in the write stage, while the Gray copy follows one
  // cycle later, at the edge that writes the word into the macro.
  always_ff @(posedge wclk) begin
    if (wr_valid && !wr_full && !wrst) begin
      wr_ptr_q <= wr_ptr_q + 6'd1;
      waddr_q <= wr_ptr_q[4:0];
      wdata_q <= wr_entry;
    end
    wr_gray_q <= to_gray(wr_ptr_q);
  end

  // core side clock
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // core side pointers
  logic [5:0]  wr_gray_sync;
  logic [5:0]  rd_ptr_q;
  logic        flush;
  logic        empty;

  sync_2ff #(.WIDTH(6)) u_wr_sync (
    .clk (gclk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  // We step the read pointer up to the write pointer, one count a cycle, instead of
  // loading it, because the lane side keeps sampling it during a core reset and a jump
  // would change several Gray bits at once. Reads resume once the two have met.
  logic catch_up_q;

  always_ff @(posedge gclk) begin
    if (rst || !admit)
      catch_up_q <= 1'b1;
    else if (empty)
      catch_up_q <= 1'b0;
  end

  assign flush = rst || !admit || catch_up_q;
  assign empty = (to_gray(rd_ptr_q) == wr_gray_sync);

  // read issue, a register ahead of the macro
  logic        ren_q;
  logic        arrive_q;
  logic [4:0]  raddr_q;
  logic [1:0]  count_q;
  logic [1:0]  in_use;
  logic        issue;
  logic [45:0] rdata;

  assign in_use = count_q + {1'b0, ren_q} + {1'b0, arrive_q};
  assign issue = !flush && !empty && (in_use < 2'd2);

  always_ff @(posedge gclk) begin
    if ((flush && !empty) || issue)
      rd_ptr_q <= rd_ptr_q + 6'd1;
    rd_gray_q <= to_gray(rd_ptr_q);
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      ren_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      ren_q <= issue;
      arrive_q <= ren_q;
    end
    raddr_q <= rd_ptr_q[4:0];
  end

  rf_32x46 u_mem (
    .wclk    (wclk),
    .wen     (wen_q),
    .waddr   (waddr_q),
    .wdata   (wdata_q),
    .rclk    (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata)
  );

  // two-word head queue, filled from the macro output in the cycle it arrives
  logic [45:0] queue0_q;
  logic [45:0] queue1_q;
  logic        take;

  assign take = pop && (count_q != 2'd0);

  always_ff @(posedge gclk) begin
    if (flush)
      count_q <= 2'd0;
    else
      count_q <= count_q - {1'b0, take} + {1'b0, arrive_q};
  end

  always_ff @(posedge gclk) begin
    if (take && count_q == 2'd2)
      queue0_q <= queue1_q;
    else if (arrive_q && count_q == {1'b0, take})
      queue0_q <= rdata;
    if (arrive_q)
      queue1_q <= rdata;
  end

  assign head_valid = (count_q != 2'd0);
  assign head_data = queue0_q;

  // 16 words or more not yet popped, registered because it only feeds a discard rule
  logic [5:0] unread;
  logic       deep_q;

  assign unread = to_binary(wr_gray_sync) - rd_ptr_q + {4'd0, in_use};

  always_ff @(posedge gclk) begin
    deep_q <= !flush && (unread >= 6'd16);
  end

  assign deep = deep_q;

  // the synchronized write pointer moves by at most one Gray step per cycle
  logic [5:0] wr_gray_sync_last_q;
  logic       wr_check_q;

  always_ff @(posedge gclk) begin
    wr_gray_sync_last_q <= wr_gray_sync;
    wr_check_q <= !rst;
  end

  always @(posedge gclk) begin
    if (wr_check_q && !rst)
      assert ($countones(wr_gray_sync ^ wr_gray_sync_last_q) <= 1)
      else $error("elastic buffer: write pointer moved by more than one Gray step");
  end

  // the read pointer crosses to the slower lane clock, so we check its source instead
  logic [5:0] rd_gray_last_q;

  always_ff @(posedge gclk) begin
    rd_gray_last_q <= rd_gray_q;
  end

  always @(posedge gclk) begin
    if (wr_check_q && !rst)
      assert ($countones(rd_gray_q ^ rd_gray_last_q) <= 1)
      else $error("elastic buffer: read pointer moved by more than one Gray step");
  end

endmodule

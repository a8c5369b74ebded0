// Run: tb/unit/back_run.sh report 3   (also 2 and 4; --bad must fail)
module report_tb #(
  parameter int NUM_PATHS = 3
);

  localparam int N = NUM_PATHS;
  localparam int BLOCK = 2 * N + 68;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sf_begin = 1'b0;
  logic [5:0] sf_awv = '0;
  logic sf_first = 1'b0;
  logic [15:0] sf_start = '0;
  logic sf_cir = 1'b0;
  logic sf_buf = 1'b0;
  logic sf_complete = 1'b0;
  logic [N-1:0] slot_valid = '0;
  logic [N-1:0] slot_new = '0;
  logic [N-1:0][15:0] slot_delay = '0;
  logic [N-1:0][15:0] slot_phase = '0;
  logic [N-1:0][6:0] slot_tap = '0;
  logic [N-1:0][15:0] slot_pow = '0;
  logic [2:0] slot_count = '0;
  logic buf_reuse = 1'b0;
  logic buf_reuse_idx = 1'b0;
  logic cir_rd_en;
  logic cir_rd_buf;
  logic [5:0] cir_rd_addr;
  logic [63:0] cir_rd_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic rpt_last;
  logic [63:0] rpt_data;
  logic [15:0] subfields;
  logic [15:0] report_drops;
  logic [15:0] report_truncs;

  always #5 clk = ~clk;

  report #(.NUM_PATHS(N)) dut (
    .clk (clk), .rst (rst), .run (1'b1), .scan_en (1'b0),
    .sf_begin (sf_begin), .sf_awv (sf_awv), .sf_first (sf_first), .sf_start (sf_start), .sf_cir (sf_cir),
    .sf_buf (sf_buf), .sf_ka (3'd0), .sf_kb (3'd0), .sf_gate (4'd0),
    .sf_complete (sf_complete), .slot_valid (slot_valid), .slot_new (slot_new), .slot_delay (slot_delay),
    .slot_phase (slot_phase), .slot_tap (slot_tap), .slot_pow (slot_pow), .slot_count (slot_count),
    .buf_reuse (buf_reuse), .buf_reuse_idx (buf_reuse_idx), .cir_rd_en (cir_rd_en),
    .cir_rd_buf (cir_rd_buf), .cir_rd_addr (cir_rd_addr), .cir_rd_data (cir_rd_data),
    .rpt_valid (rpt_valid), .rpt_ready (rpt_ready), .rpt_last (rpt_last), .rpt_data (rpt_data),
    .subfields (subfields), .report_drops (report_drops), .report_truncs (report_truncs)
  );

  logic [63:0] vectors [0:200000];
  int errors = 0;
  int cycle = 0;

  // ping-pong buffers: each holds the pattern of the subfield that last reused it
  int holder [0:1];

  function automatic logic [63:0] pattern(input int subfield, input int w);
    return 64'(subfield) * 64'h9E3779B97F4A7C15 + 64'(w) * 64'h632BE59BD9B4E019 + 64'h1234;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cir_rd_en)
      cir_rd_data <= pattern(holder[cir_rd_buf], int'(cir_rd_addr));
    else
      cir_rd_data <= 64'hDEAD_BEEF_DEAD_BEEF;
  end

  // receiver: every report is a prefix of the model's words and its status word
  int by_sequence [0:65535];
  int current = -1;
  int position = 0;
  int received = 0;
  int dropped = 0;
  int truncated = 0;
  int next_sequence = 1;
  logic held_valid = 1'b0;
  logic [64:0] held;

  always @(posedge clk) begin
    if (held_valid && (!rpt_valid || {rpt_last, rpt_data} != held)) begin
      $display("offered word changed before it was taken");
      errors++;
    end
    held_valid <= rpt_valid && !rpt_ready;
    held <= {rpt_last, rpt_data};
    if (rpt_valid && rpt_ready) begin
      if (current < 0) begin
        int number;
        number = int'(rpt_data[47:32]);
        if (rpt_data[63:56] != 8'hA5 || number < next_sequence || by_sequence[number] < 0) begin
          $display("unexpected header %h", rpt_data);
          errors++;
        end else begin
          dropped += number - next_sequence;
          next_sequence = number + 1;
          current = by_sequence[number];
          position = 0;
        end
      end
      if (current >= 0) begin
        int length;
        logic [63:0] want;
        length = int'(vectors[current + 1 + N]);
        want = vectors[current + 2 + N + position];
        if (rpt_last) begin
          logic [63:0] cut;
          cut = {8'h5A, 8'h00, 16'(next_sequence - 1), 9'd0, 7'(position), 14'd0, vectors[current][7], 1'b1};
          if (position == length - 1 ? rpt_data != want : rpt_data != cut) begin
            $display("status %h after %0d words, expected %h", rpt_data, position,
                     position == length - 1 ? want : cut);
            errors++;
          end
          if (position != length - 1)
            truncated++;
          received++;
          current = -1;
        end else if (rpt_data != want || position >= length - 1) begin
          $display("report %0d word %0d: %h, expected %h", next_sequence - 1, position, rpt_data, want);
          errors++;
          position++;
        end else begin
          position++;
        end
      end
    end
  end

  // MAC: long stalls now and then force drops and truncations
  int stall = 0;

  always @(negedge clk) begin
    if (stall > 0) begin
      stall--;
      rpt_ready = 1'b0;
    end else begin
      rpt_ready = $urandom_range(3) != 0;
      if ($urandom_range(400) == 0)
        stall = $urandom_range(900);
    end
  end

  initial begin
    string file;
    int count;
    int base;
    int completed;
    if (!$value$plusargs("vectors=%s", file))
      $fatal(1, "no +vectors");
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    for (int s = 0; s < 65536; s++)
      by_sequence[s] = -1;
    holder[0] = -1;
    holder[1] = -1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    completed = 0;
    for (int n = 0; n < count; n++) begin
      logic [63:0] desc;
      base = 1 + n * BLOCK;
      desc = vectors[base];
      // block 1 of subfield n reuses its buffer
      buf_reuse = 1'b1;
      buf_reuse_idx = 1'(n);
      holder[n % 2] = n;
      @(negedge clk);
      buf_reuse = 1'b0;
      repeat (100 + $urandom_range(150)) @(negedge clk);
      sf_begin = 1'b1;
      sf_buf = 1'(n);
      sf_awv = desc[5:0];
      sf_first = desc[6];
      sf_cir = desc[7];
      sf_start = desc[31:16];
      @(negedge clk);
      sf_begin = 1'b0;
      repeat (70 + $urandom_range(30)) @(negedge clk);
      if (!desc[8]) begin
        by_sequence[int'(desc[47:32])] = base;
        slot_count = '0;
        for (int j = 0; j < N; j++) begin
          logic [63:0] r;
          r = vectors[base + 1 + j];
          slot_valid[j] = r[0];
          slot_new[j] = r[1];
          slot_tap[j] = r[14:8];
          slot_pow[j] = r[31:16];
          slot_delay[j] = r[47:32];
          slot_phase[j] = r[63:48];
          slot_count += 3'(r[0]);
        end
        sf_complete = 1'b1;
        @(negedge clk);
        sf_complete = 1'b0;
        slot_valid = '0;
        completed++;
      end
      repeat ($urandom_range(120)) @(negedge clk);
    end
    stall = 0;
    repeat (2000) @(negedge clk);
    if (next_sequence - 1 != completed || subfields != 16'(completed) || report_drops != 16'(dropped) ||
        report_truncs != 16'(truncated)) begin
      $display("counters: %0d subfields %0d drops %0d truncs, seen %0d of %0d reports, %0d drops %0d truncs",
               subfields, report_drops, report_truncs, received, completed, dropped, truncated);
      errors++;
    end
    if (errors == 0 && received > 0)
      $display("REPORT PASS: %0d reports, %0d dropped, %0d truncated, NUM_PATHS %0d", received, dropped,
               truncated, N);
    else
      $display("REPORT FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Report stream
//
// Each subfield gets a descriptor at block 4 start, in the slot of its ping-pong buffer, and the
// tracker completes it with the slot results. The sender turns the oldest completed descriptor
// into words through a two-stage pipe (the second stage has the CIR read data) and pushes them
// into a two-entry output queue, issuing a word only when the queue is sure to have room, so
// that rpt_ready only pops. A header is issued into an empty queue, which makes it offered as
// soon as it is pushed, and buffer reuse then drops or truncates the report by that flag.
module report #(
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
  input  logic [15:0]                 sf_start,
  input  logic                        sf_cir,
  input  logic                        sf_buf,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  sf_ka,
  input  logic [2:0]                  sf_kb,
  input  logic [3:0]                  sf_gate,
  /* verilator lint_on UNUSEDSIGNAL */

  // tracker results
  input  logic                        sf_complete,
  input  logic [NUM_PATHS-1:0]        slot_valid,
  input  logic [NUM_PATHS-1:0]        slot_new,
  // the delay's bit 15 and the count's bits above NUM_PATHS are always 0 and not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_PATHS-1:0][15:0]  slot_delay,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_PATHS-1:0][15:0]  slot_phase,
  input  logic [NUM_PATHS-1:0][6:0]   slot_tap,
  input  logic [NUM_PATHS-1:0][15:0]  slot_pow,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  slot_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // combiner
  input  logic                        buf_reuse,
  input  logic                        buf_reuse_idx,
  output logic                        cir_rd_en,
  output logic                        cir_rd_buf,
  output logic [5:0]                  cir_rd_addr,
  input  logic [63:0]                 cir_rd_data,

  // report stream and counters
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic                        rpt_last,
  output logic [63:0]                 rpt_data,
  output logic [15:0]                 subfields,
  output logic [15:0]                 report_drops,
  output logic [15:0]                 report_truncs
);

  localparam int N = NUM_PATHS;
  localparam int PATH_BITS = 56;
  localparam int COUNT_BITS = $clog2(N + 1);
  localparam logic [6:0] BASE_WORDS = 7'(1 + N);
  localparam logic [6:0] CIR_WORDS = BASE_WORDS + 7'd64;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PATH = 2'd1;
  localparam logic [1:0] KIND_CIR = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // descriptors, one per ping-pong buffer
  logic [1:0]                    begun;
  logic [1:0]                    ready;
  logic                          newest;
  logic [1:0][5:0]               d_awv;
  logic [1:0]                    d_first;
  logic [1:0]                    d_cir;
  logic [1:0][15:0]              d_start;
  logic [1:0][15:0]              d_seq;
  logic [1:0][COUNT_BITS-1:0]    d_count;
  logic [1:0][N-1:0][PATH_BITS-1:0] d_path;
  logic [15:0]                   serial;
  logic [N-1:0][PATH_BITS-1:0]   slot_path;

  // sender
  logic        active;
  logic        slot;
  logic        cir;
  logic [15:0] seq;
  logic [6:0]  total;
  logic [6:0]  issued;
  logic [6:0]  pushed;
  logic        closing;
  logic        status_issued;
  logic        start_next;
  logic        next_slot;
  logic        expire;
  logic        expire_other;

  // the report length follows from the CIR flag, so only the flag is stored
  assign total = cir ? CIR_WORDS : BASE_WORDS;
  assign expire = buf_reuse && active && buf_reuse_idx == slot && !closing && !status_issued;
  assign expire_other = buf_reuse && ready[buf_reuse_idx];

  // descriptor state
  always_ff @(posedge gclk) begin
    if (rst) begin
      begun <= '0;
      ready <= '0;
      newest <= 1'b0;
    end else begin
      if (sf_begin) begin
        begun[sf_buf] <= 1'b1;
        ready[sf_buf] <= 1'b0;
        newest <= sf_buf;
        // an older descriptor still open belongs to an aborted subfield
        if (begun[~sf_buf] && !ready[~sf_buf])
          begun[~sf_buf] <= 1'b0;
      end
      if (sf_complete)
        ready[newest] <= 1'b1;
      if (start_next)
        ready[next_slot] <= 1'b0;
      if (expire_other) begin
        ready[buf_reuse_idx] <= 1'b0;
        begun[buf_reuse_idx] <= 1'b0;
      end
    end
  end

  // d_path moves by whole slots: Icarus takes a variable index in the last select only
  for (genvar j = 0; j < N; j++) begin : g_slot_path
    assign slot_path[j] = {slot_pow[j], slot_tap[j], slot_new[j], slot_valid[j], slot_phase[j],
                           slot_delay[j][14:0]};
  end

  always_ff @(posedge gclk) begin
    if (sf_begin) begin
      d_awv[sf_buf] <= sf_awv;
      d_first[sf_buf] <= sf_first;
      d_cir[sf_buf] <= sf_cir;
      d_start[sf_buf] <= sf_start;
    end
    if (sf_complete) begin
      d_seq[newest] <= serial + 16'd1;
      d_count[newest] <= slot_count[COUNT_BITS-1:0];
      d_path[newest] <= slot_path;
    end
  end

  // serial and counters
  always_ff @(posedge gclk) begin
    if (rst) begin
      serial <= '0;
      subfields <= '0;
      report_drops <= '0;
      report_truncs <= '0;
    end else begin
      if (sf_complete) begin
        serial <= serial + 16'd1;
        if (subfields != 16'hFFFF)
          subfields <= subfields + 16'd1;
      end
      if ((expire_other || (expire && pushed == 7'd0)) && report_drops != 16'hFFFF)
        report_drops <= report_drops + 16'd1;
      if (expire && pushed != 7'd0 && pushed != total && report_truncs != 16'hFFFF)
        report_truncs <= report_truncs + 16'd1;
    end
  end

  // word issue
  logic       s1_valid;
  logic [1:0] s1_kind;
  logic [6:0] s1_index;
  logic       s2_valid;
  logic [1:0] s2_kind;
  logic [6:0] s2_index;
  logic       q0_valid;
  logic       q1_valid;
  logic [2:0] in_flight;
  logic       room;
  logic       issue;
  logic [1:0] issue_kind;

  assign in_flight = {2'b00, s1_valid} + {2'b00, s2_valid};
  assign room = {2'b00, q0_valid} + {2'b00, q1_valid} + in_flight <= 3'd1;
  assign next_slot = ready[~newest] ? ~newest : newest;
  assign start_next = !active && |ready && !buf_reuse;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_STATUS;
    if (active && !closing && issued != total) begin
      if (issued == 7'd0) begin
        issue_kind = KIND_HEADER;
        issue = !q0_valid && !q1_valid && in_flight == 3'd0;
      end else begin
        issue_kind = issued < BASE_WORDS ? KIND_PATH : KIND_CIR;
        issue = room;
      end
    end else if (active && !status_issued && in_flight == 3'd0 && (closing || pushed == total)) begin
      issue = room;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      closing <= 1'b0;
      status_issued <= 1'b0;
    end else if (start_next) begin
      active <= 1'b1;
      closing <= 1'b0;
      status_issued <= 1'b0;
    end else if (expire && pushed == 7'd0) begin
      active <= 1'b0;
    end else if (expire) begin
      closing <= 1'b1;
    end else if (s2_valid && s2_kind == KIND_STATUS) begin
      active <= 1'b0;
    end else if (issue && issue_kind == KIND_STATUS) begin
      status_issued <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_next) begin
      slot <= next_slot;
      cir <= d_cir[next_slot];
      seq <= d_seq[next_slot];
      issued <= 7'd0;
      pushed <= 7'd0;
    end else begin
      if (issue && issue_kind != KIND_STATUS)
        issued <= issued + 7'd1;
      if (s2_valid && !expire && s2_kind != KIND_STATUS)
        pushed <= pushed + 7'd1;
    end
  end

  // words in flight are not offered yet, so an expiring report takes them back
  always_ff @(posedge gclk) begin
    if (rst | expire) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      cir_rd_en <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      cir_rd_en <= issue && issue_kind == KIND_CIR;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      s1_kind <= issue_kind;
      s1_index <= issued;
      cir_rd_buf <= slot;
      cir_rd_addr <= 6'(issued - BASE_WORDS);
    end
    if (s1_valid) begin
      s2_kind <= s1_kind;
      s2_index <= s1_index;
    end
  end

  // word formats
  logic [63:0]                 word;
  logic [N-1:0][PATH_BITS-1:0] paths;
  logic [PATH_BITS-1:0]        path;
  logic [1:0]                  path_slot;
  logic                        push;

  assign path_slot = 2'(s2_index - 7'd1);
  assign paths = d_path[slot];
  assign path = paths[path_slot];
  assign push = s2_valid && !expire;

  always_comb begin
    case (s2_kind)
      KIND_HEADER:
        word = {8'hA5, 8'h00, seq, d_start[slot], 5'd0, 3'(d_count[slot]), cir, d_first[slot],
                d_awv[slot]};
      KIND_PATH:
        word = {path[55:40], 5'd0, path[39:33], path[32], path[31], path_slot, path[30:15], 1'b0,
                path[14:0]};
      KIND_CIR:
        word = cir_rd_data;
      default:
        word = {8'h5A, 8'h00, seq, 9'd0, pushed, 14'd0, cir, pushed != total};
    endcase
  end

  // output queue: rpt_ready only pops
  logic [64:0] q0;
  logic [64:0] q1;
  logic        pop;
  logic [64:0] entry;

  assign pop = q0_valid & rpt_ready;
  assign entry = {s2_kind == KIND_STATUS, word};

  always_ff @(posedge gclk) begin
    if (rst) begin
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
    end else if (pop) begin
      q0_valid <= q1_valid | push;
      q1_valid <= q1_valid & push;
    end else begin
      q0_valid <= q0_valid | push;
      q1_valid <= q1_valid | (q0_valid & push);
    end
  end

  // The last flag of q0 is reset so that rpt_last is known from reset on; the data needs none.
  always_ff @(posedge gclk) begin
    if (rst) begin
      q0[64] <= 1'b0;
    end else if (pop) begin
      if (q1_valid)
        q0 <= q1;
      else if (push)
        q0 <= entry;
      if (q1_valid && push)
        q1 <= entry;
    end else begin
      if (!q0_valid && push)
        q0 <= entry;
      if (q0_valid && push)
        q1 <= entry;
    end
  end

  assign rpt_valid = q0_valid;
  assign rpt_last = q0[64];
  assign rpt_data = q0[63:0];

endmodule

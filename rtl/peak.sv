// Peak search
//
// We form the power of every new history tap from 8x8 partial products over three cycles, test
// the taps of the previous word for local peaks when the next word's powers arrive, and merge the
// candidates into a running list sorted by power. A word holds at most one local peak, because
// two neighbours cannot both be peaks, so one candidate per cycle is enough except at word 63,
// where the last word is tested at once against P(128) = 0 and gives the second candidate.
module peak #(
  parameter int NUM_PATHS = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        run,
  input  logic                        scan_en,

  input  logic                        tap_valid,
  input  logic [5:0]                  tap_index,
  input  logic [63:0]                 tap_word,
  input  logic                        sf_abort,

  output logic                        list_valid,
  output logic [2:0]                  list_count,
  output logic [NUM_PATHS-1:0][6:0]   ent_tap,
  output logic [NUM_PATHS-1:0][29:0]  ent_pm,
  output logic [NUM_PATHS-1:0][29:0]  ent_p0,
  output logic [NUM_PATHS-1:0][29:0]  ent_pp,
  output logic [NUM_PATHS-1:0][15:0]  ent_i,
  output logic [NUM_PATHS-1:0][15:0]  ent_q
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // partial products, cycle 1
  logic              s1_valid;
  logic [5:0]        s1_index;
  logic [63:0]       s1_word;
  logic [3:0][15:0]  s1_hh;
  logic [3:0][16:0]  s1_hl;
  logic [3:0][15:0]  s1_ll;

  always_ff @(posedge gclk) begin
    if (rst | sf_abort)
      s1_valid <= 1'b0;
    else
      s1_valid <= tap_valid;
  end

  always_ff @(posedge gclk) begin
    if (tap_valid) begin
      s1_index <= tap_index;
      s1_word <= tap_word;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_product
    logic signed [7:0]  high;
    logic        [7:0]  low;
    logic signed [15:0] hh;
    logic signed [16:0] hl;

    assign high = tap_word[16*c+8 +: 8];
    assign low = tap_word[16*c +: 8];
    assign hh = high * high;
    assign hl = high * $signed({1'b0, low});

    always_ff @(posedge gclk) begin
      if (tap_valid) begin
        s1_hh[c] <= hh;
        s1_hl[c] <= hl;
        s1_ll[c] <= low * low;
      end
    end
  end

  // I and Q terms added, cycle 2
  logic              s2_valid;
  logic [5:0]        s2_index;
  logic [63:0]       s2_word;
  logic [1:0][16:0]  s2_hh;
  logic [1:0][17:0]  s2_hl;
  logic [1:0][16:0]  s2_ll;

  always_ff @(posedge gclk) begin
    if (rst | sf_abort)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  for (genvar t = 0; t < 2; t++) begin : g_terms
    always_ff @(posedge gclk) begin
      if (s1_valid) begin
        s2_hh[t] <= {1'b0, s1_hh[2*t]} + {1'b0, s1_hh[2*t+1]};
        s2_hl[t] <= $signed({s1_hl[2*t][16], s1_hl[2*t]}) + $signed({s1_hl[2*t+1][16], s1_hl[2*t+1]});
        s2_ll[t] <= {1'b0, s1_ll[2*t]} + {1'b0, s1_ll[2*t+1]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_word <= s1_word;
    end
  end

  // powers, cycle 3
  logic              s3_valid;
  logic [5:0]        s3_index;
  logic [63:0]       s3_word;
  logic [1:0][29:0]  s3_power;

  always_ff @(posedge gclk) begin
    if (rst | sf_abort)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  for (genvar t = 0; t < 2; t++) begin : g_power
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum = {s2_hh[t][15:0], 16'h0000} + {{5{s2_hl[t][17]}}, s2_hl[t], 9'h000} + {15'h0000, s2_ll[t]};

    always_ff @(posedge gclk) begin
      if (s2_valid)
        s3_power[t] <= sum[29:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_index <= s2_index;
      s3_word <= s2_word;
    end
  end

  // local-peak test
  // The previous word waits here for the next one, whose first power is its right neighbour.
  logic              collecting;
  logic [29:0]       prev_left;
  logic [1:0][29:0]  prev_power;
  logic [63:0]       prev_word;
  logic [5:0]        prev_index;

  logic first_word;
  logic next_word;
  logic last_word;

  assign first_word = s3_valid && s3_index == 6'd0;
  assign next_word = s3_valid && collecting && s3_index != 6'd0;
  assign last_word = next_word && s3_index == 6'd63;

  always_ff @(posedge gclk) begin
    if (rst | sf_abort)
      collecting <= 1'b0;
    else if (first_word)
      collecting <= 1'b1;
    else if (last_word)
      collecting <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (first_word | next_word) begin
      prev_left <= first_word ? 30'd0 : prev_power[1];
      prev_power <= s3_power;
      prev_word <= s3_word;
      prev_index <= s3_index;
    end
  end

  logic even_over_left;
  logic even_over_odd;
  logic odd_over_next;
  logic next_over_last;

  assign even_over_left = prev_power[0] > prev_left;
  assign even_over_odd = prev_power[0] >= prev_power[1];
  assign odd_over_next = prev_power[1] >= s3_power[0];
  assign next_over_last = s3_power[0] >= s3_power[1];

  logic        peak_even;
  logic        peak_odd;
  logic        peak_next_even;
  logic        peak_next_odd;

  assign peak_even = even_over_left & even_over_odd;
  assign peak_odd = ~even_over_odd & odd_over_next;
  assign peak_next_even = ~odd_over_next & next_over_last;
  assign peak_next_odd = ~next_over_last;

  // candidates, A from the previous word and B from word 63
  logic        cand_a_valid;
  logic [6:0]  cand_a_tap;
  logic [29:0] cand_a_pm;
  logic [29:0] cand_a_p0;
  logic [29:0] cand_a_pp;
  logic [31:0] cand_a_iq;
  logic        cand_b_valid;
  logic        cand_b_odd;
  logic [29:0] cand_b_pm;
  logic [29:0] cand_b_p0;
  logic [29:0] cand_b_pp;
  logic [31:0] cand_b_iq;
  logic        list_clear;
  logic        list_last;

  always_ff @(posedge gclk) begin
    if (rst | sf_abort) begin
      cand_a_valid <= 1'b0;
      cand_b_valid <= 1'b0;
      list_last <= 1'b0;
    end else begin
      cand_a_valid <= next_word & (peak_even | peak_odd);
      cand_b_valid <= last_word & (peak_next_even | peak_next_odd);
      list_last <= last_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      list_clear <= 1'b1;
    else
      list_clear <= first_word;
  end

  always_ff @(posedge gclk) begin
    if (next_word) begin
      if (peak_even) begin
        cand_a_tap <= {prev_index, 1'b0};
        cand_a_pm <= prev_left;
        cand_a_p0 <= prev_power[0];
        cand_a_pp <= prev_power[1];
        cand_a_iq <= prev_word[31:0];
      end else begin
        cand_a_tap <= {prev_index, 1'b1};
        cand_a_pm <= prev_power[0];
        cand_a_p0 <= prev_power[1];
        cand_a_pp <= s3_power[0];
        cand_a_iq <= prev_word[63:32];
      end
      if (peak_next_even) begin
        cand_b_odd <= 1'b0;
        cand_b_pm <= prev_power[1];
        cand_b_p0 <= s3_power[0];
        cand_b_pp <= s3_power[1];
        cand_b_iq <= s3_word[31:0];
      end else begin
        cand_b_odd <= 1'b1;
        cand_b_pm <= s3_power[0];
        cand_b_p0 <= s3_power[1];
        cand_b_pp <= 30'd0;
        cand_b_iq <= s3_word[63:32];
      end
    end
  end

  // running list
  // The new list is the top NUM_PATHS of the old entries and both candidates, sorted by power
  // with the older item first on a tie. Every rank comes from compares against the old entries,
  // so the two insertions settle in one cycle instead of two chained ones.
  logic [NUM_PATHS-1:0]        ent_valid;
  logic [NUM_PATHS-1:0]        a_above;
  logic [NUM_PATHS-1:0]        b_above;
  logic                        b_over_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PATHS-1:0][2:0]   rank_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                  rank_a;
  logic [2:0]                  rank_b;

  assign b_over_a = cand_b_p0 > cand_a_p0;

  for (genvar e = 0; e < NUM_PATHS; e++) begin : g_rank
    assign a_above[e] = cand_a_p0 > ent_p0[e];
    assign b_above[e] = cand_b_p0 > ent_p0[e];
    assign rank_entry[e] = 3'(e) + {2'b00, cand_a_valid & a_above[e]} + {2'b00, cand_b_valid & b_above[e]};
  end

  always_comb begin
    rank_a = {2'b00, cand_b_valid & b_over_a};
    rank_b = {2'b00, cand_a_valid & ~b_over_a};
    for (int e = 0; e < NUM_PATHS; e++) begin
      rank_a = rank_a + {2'b00, ~a_above[e]};
      rank_b = rank_b + {2'b00, ~b_above[e]};
    end
  end

  // entry layout: valid, tap, P(d-1), P(d), P(d+1), I, Q
  logic [NUM_PATHS-1:0][129:0] entry;
  logic [129:0]                item_a;
  logic [129:0]                item_b;

  assign item_a = {1'b1, cand_a_tap, cand_a_pm, cand_a_p0, cand_a_pp, cand_a_iq[15:0], cand_a_iq[31:16]};
  assign item_b = {1'b1, 6'd63, cand_b_odd, cand_b_pm, cand_b_p0, cand_b_pp, cand_b_iq[15:0], cand_b_iq[31:16]};

  for (genvar r = 0; r < NUM_PATHS; r++) begin : g_slot
    logic         take_a;
    logic         take_b;
    logic         shift_one;
    logic         shift_two;
    logic [129:0] above_one;
    logic [129:0] above_two;

    assign take_a = cand_a_valid && rank_a == 3'(r);
    assign take_b = cand_b_valid && rank_b == 3'(r);

    if (r >= 1) begin : g_one
      assign shift_one = rank_entry[r-1] == 3'(r);
      assign above_one = entry[r-1];
    end else begin : g_none_one
      assign shift_one = 1'b0;
      assign above_one = '0;
    end

    if (r >= 2) begin : g_two
      assign shift_two = rank_entry[r-2] == 3'(r);
      assign above_two = entry[r-2];
    end else begin : g_none_two
      assign shift_two = 1'b0;
      assign above_two = '0;
    end

    always_ff @(posedge gclk) begin
      if (list_clear)
        entry[r] <= '0;
      else if (take_a)
        entry[r] <= item_a;
      else if (take_b)
        entry[r] <= item_b;
      else if (shift_one)
        entry[r] <= above_one;
      else if (shift_two)
        entry[r] <= above_two;
    end

    assign ent_valid[r] = entry[r][129];
    assign ent_tap[r] = entry[r][128:122];
    assign ent_pm[r] = entry[r][121:92];
    assign ent_p0[r] = entry[r][91:62];
    assign ent_pp[r] = entry[r][61:32];
    assign ent_i[r] = entry[r][31:16];
    assign ent_q[r] = entry[r][15:0];
  end

  always_ff @(posedge gclk) begin
    if (rst | sf_abort)
      list_valid <= 1'b0;
    else
      list_valid <= list_last;
  end

  always_comb begin
    list_count = 3'd0;
    for (int e = 0; e < NUM_PATHS; e++)
      list_count = list_count + {2'b00, ent_valid[e]};
  end

endmodule

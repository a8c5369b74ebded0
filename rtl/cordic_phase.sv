// Vectoring CORDIC phase, one value per cycle, seven cycles deep
//
// The first cycle folds the half-turn rotation for I < 0 into step 0, which always gives
// x = |I| + |Q|. Cycles 2 to 6 run two steps each, and the angle sum trails the x/y chain by a
// cycle because it only needs the step directions. Step 11 only turns z, so the chain stops at the
// sign of y11. The last cycle adds the final angles and also subtracts each offset, which lets
// the tracker have the phase error against every slot's prediction without another cycle.
module cordic_phase #(
  parameter int NUM_OFFSETS = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [15:0]                   in_i,
  input  logic [15:0]                   in_q,
  input  logic [NUM_OFFSETS-1:0][15:0]  offset,

  output logic                          out_valid,
  output logic [15:0]                   out_phase,
  output logic [NUM_OFFSETS-1:0][15:0]  out_diff
);

  // atan(2^-i) in 2^-16 turn
  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      default: angle = 16'd5;
    endcase
  endfunction

  logic [6:1] stage_valid;
  logic       gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rst | in_valid | (|stage_valid) | out_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], in_valid};
      out_valid <= stage_valid[6];
    end
  end

  // one step: returns {x, y}
  function automatic logic [33:0] rotate(input logic signed [16:0] x, input logic signed [16:0] y,
                                         input int step);
    logic signed [16:0] x_next;
    logic signed [16:0] y_next;
    if (!y[16]) begin
      x_next = x + (y >>> step);
      y_next = y - (x >>> step);
    end else begin
      x_next = x - (y >>> step);
      y_next = y + (x >>> step);
    end
    rotate = {x_next, y_next};
  endfunction

  // angle sum of two steps with known directions
  function automatic logic [15:0] angle_pair(input logic up_first, input logic up_second,
                                             input int step);
    logic [15:0] first;
    logic [15:0] second;
    first = up_first ? angle(step) : -angle(step);
    second = up_second ? angle(step + 1) : -angle(step + 1);
    angle_pair = first + second;
  endfunction

  // sum of the angles of steps 0 to last
  function automatic logic [15:0] angle_sum(input int last);
    angle_sum = '0;
    for (int i = 0; i <= last; i++)
      angle_sum = angle_sum + angle(i);
  endfunction

  // Turning a step the other way changes the angle by twice that step's angle, so the low bits
  // below the lowest set bit of these doubled angles come out the same for every input (bit 0
  // always does). The registers keep only the bits above them, because synthesis removes constant
  // register bits and the netlist-to-RTL proof then finds no partner for them.
  function automatic int fixed_bits(input int last);
    logic [15:0] used;
    used = '0;
    for (int i = 0; i <= last; i++)
      used = used | angle(i);
    fixed_bits = 15;
    for (int b = 14; b >= 0; b--)
      if (used[b])
        fixed_bits = b + 1;
  endfunction

  localparam int          C1_FIXED = fixed_bits(0);
  localparam logic [15:0] C1_SUM = angle_sum(0);
  localparam int          C2_FIXED = fixed_bits(1);
  localparam logic [15:0] C2_SUM = angle_sum(1);
  localparam int          PHASE_FIXED = fixed_bits(11);
  localparam logic [15:0] PHASE_SUM = angle_sum(11);

  // half turn and step 0
  logic signed [16:0] c1_x;
  logic signed [16:0] c1_y;
  logic [15:C1_FIXED] c1_z_high;
  logic [15:0]        c1_z;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        c1_z_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] sum;
  logic signed [16:0] diff;
  logic signed [16:0] neg_sum;
  logic signed [16:0] neg_diff;
  logic               i_negative;
  logic               q_negative;
  logic               q_zero;
  logic               y0_up;

  assign wide_i = {in_i[15], in_i};
  assign wide_q = {in_q[15], in_q};
  assign sum = wide_i + wide_q;
  assign diff = wide_i - wide_q;
  assign neg_sum = -wide_i - wide_q;
  assign neg_diff = wide_q - wide_i;
  assign i_negative = in_i[15];
  assign q_negative = in_q[15];
  assign q_zero = in_q == 16'd0;
  assign y0_up = i_negative ? (q_negative | q_zero) : ~q_negative;
  assign c1_z_next = {i_negative, 15'd0} + (y0_up ? angle(0) : -angle(0));
  assign c1_z = {c1_z_high, C1_SUM[C1_FIXED-1:0]};

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      case ({i_negative, y0_up})
        2'b01: begin
          c1_x <= sum;
          c1_y <= neg_diff;
        end
        2'b00: begin
          c1_x <= diff;
          c1_y <= sum;
        end
        2'b11: begin
          c1_x <= neg_sum;
          c1_y <= diff;
        end
        default: begin
          c1_x <= neg_diff;
          c1_y <= neg_sum;
        end
      endcase
      c1_z_high <= c1_z_next[15:C1_FIXED];
    end
  end

  // steps 1 and 2
  logic signed [16:0] c2_x;
  logic signed [16:0] c2_y;
  logic [15:C2_FIXED] c2_z_high;
  logic [15:0]        c2_z;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        c2_z_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               c2_up;
  logic [33:0]        c2_step1;
  logic [33:0]        c2_step2;

  assign c2_step1 = rotate(c1_x, c1_y, 1);
  assign c2_step2 = rotate(c2_step1[33:17], c2_step1[16:0], 2);
  assign c2_z_next = c1_z + (c1_y[16] ? -angle(1) : angle(1));
  assign c2_z = {c2_z_high, C2_SUM[C2_FIXED-1:0]};

  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      c2_x <= c2_step2[33:17];
      c2_y <= c2_step2[16:0];
      c2_up <= ~c2_step1[16];
      c2_z_high <= c2_z_next[15:C2_FIXED];
    end
  end

  // steps 3 to 10, two a cycle
  // x11 is never used, synthesis drops it
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [4:1][16:0] mid_x;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [4:1][16:0] mid_y;
  logic [4:1][15:0]        mid_z;
  logic [4:1]              mid_up;

  for (genvar s = 1; s < 5; s++) begin : g_stage
    localparam int          FIXED = fixed_bits(2*s+1);
    localparam logic [15:0] SUM = angle_sum(2*s+1);

    logic signed [16:0] x;
    logic signed [16:0] y;
    logic [15:0]        z;
    logic               up;
    logic [33:0]        first;
    logic [33:0]        second;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]        z_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:FIXED]    z_high;

    if (s == 1) begin : g_from_first
      assign x = c2_x;
      assign y = c2_y;
      assign z = c2_z;
      assign up = c2_up;
    end else begin : g_from_stage
      assign x = mid_x[s-1];
      assign y = mid_y[s-1];
      assign z = mid_z[s-1];
      assign up = mid_up[s-1];
    end

    assign first = rotate(x, y, 2*s+1);
    assign second = rotate(first[33:17], first[16:0], 2*s+2);
    assign z_next = z + angle_pair(up, ~y[16], 2*s);
    assign mid_z[s] = {z_high, SUM[FIXED-1:0]};

    always_ff @(posedge gclk) begin
      if (stage_valid[s+1]) begin
        mid_x[s] <= second[33:17];
        mid_y[s] <= second[16:0];
        mid_up[s] <= ~first[16];
        z_high <= z_next[15:FIXED];
      end
    end
  end

  // last angles and the error against every offset
  logic [15:0]           phase;
  logic [15:PHASE_FIXED] phase_high;

  assign phase = mid_z[4] + angle_pair(mid_up[4], ~mid_y[4][16], 10);
  assign out_phase = {phase_high, PHASE_SUM[PHASE_FIXED-1:0]};

  always_ff @(posedge gclk) begin
    if (stage_valid[6]) begin
      phase_high <= phase[15:PHASE_FIXED];
      for (int n = 0; n < NUM_OFFSETS; n++)
        out_diff[n] <= phase - offset[n];
    end
  end

endmodule

// Derotation and two-phase Golay correlator for Ga128 and Gb128.
// Each released pair is derotated by (-j)^n into the input register and then runs through seven
// delay-and-add stages in matched-filter order, so that the outputs of a sample t are the
// correlations of the window t-127..t. The delay lines advance only on valid pairs, while the
// pipeline valid bits and the tag that travels with each pair move every cycle.
module golay_corr #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [31:0]          in_data,
  input  logic [1:0]           in_turn,
  input  logic                 in_derot,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 early_valid,
  output logic [TAG_WIDTH-1:0] early_tag,
  output logic                 out_valid,
  output logic [63:0]          out_ga,
  output logic [63:0]          out_gb,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Stage k delays its a-branch by DELAYS[7k+6:7k] samples and weights it by -1 where NEGATE[k] is set.
  // A register follows the stages flagged in REGISTERED, which gives four pipeline steps.
  localparam logic [48:0] DELAYS = {7'd64, 7'd32, 7'd16, 7'd4, 7'd2, 7'd8, 7'd1};
  localparam logic [6:0] NEGATE = 7'b1101111;
  localparam logic [6:0] REGISTERED = 7'b1101010;

  // node k is the input of stage k: [phase][branch a, b][component I, Q]
  logic [7:0][1:0][1:0][1:0][15:0] node;
  logic [7:0]                      node_valid;
  logic [7:0][TAG_WIDTH-1:0]       node_tag;

  // run gate for valid bits
  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (run | rst),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  // derotation by (-j)^n
  logic        load_clk;
  logic [1:0][1:0] turn;
  logic [1:0][1:0][8:0] rotated;
  logic [1:0][1:0][8:0] sample_q;
  logic                 input_valid_q;
  logic [TAG_WIDTH-1:0] input_tag_q;

  assign turn[0] = in_derot ? in_turn : 2'd0;
  assign turn[1] = in_derot ? in_turn + 2'd1 : 2'd0;

  for (genvar p = 0; p < 2; p++) begin : derotate
    logic signed [8:0] raw_i;
    logic signed [8:0] raw_q;

    assign raw_i = {in_data[16*p+7], in_data[16*p+7 -: 8]};
    assign raw_q = {in_data[16*p+15], in_data[16*p+15 -: 8]};

    always_comb begin
      case (turn[p])
        2'd0: begin
          rotated[p][0] = raw_i;
          rotated[p][1] = raw_q;
        end
        2'd1: begin
          rotated[p][0] = raw_q;
          rotated[p][1] = -raw_i;
        end
        2'd2: begin
          rotated[p][0] = -raw_i;
          rotated[p][1] = -raw_q;
        end
        default: begin
          rotated[p][0] = -raw_q;
          rotated[p][1] = raw_i;
        end
      endcase
    end
  end

  clock_gate u_load_gate (
    .clk     (clk),
    .en      (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    sample_q <= rotated;
    input_tag_q <= in_tag;
  end

  always_ff @(posedge run_clk) begin
    if (rst)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= in_valid;
  end

  // both branches start from the derotated samples
  for (genvar p = 0; p < 2; p++) begin : start
    for (genvar c = 0; c < 2; c++) begin : component
      assign node[0][p][0][c] = {{7{sample_q[p][c][8]}}, sample_q[p][c]};
      assign node[0][p][1][c] = {{7{sample_q[p][c][8]}}, sample_q[p][c]};
    end
  end

  assign node_valid[0] = input_valid_q;
  assign node_tag[0] = input_tag_q;

  // delay-and-add stages
  for (genvar k = 0; k < 7; k++) begin : stage
    localparam int IN_WIDTH = 9 + k;
    localparam int DELAY = int'(DELAYS[7*k +: 7]);
    localparam int DEPTH = DELAY / 2;

    logic stage_clk;
    logic [1:0][1:0][IN_WIDTH-1:0] delayed;
    logic [1:0][1:0][1:0][15:0]    sum;

    clock_gate u_gate (
      .clk     (clk),
      .en      (node_valid[k] | rst),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    // Delay 1 crosses phases: the first sample of a pair needs the second sample of the
    // previous pair, and the second sample needs the first one of its own pair.
    if (DELAY == 1) begin : crossed
      logic [1:0][IN_WIDTH-1:0] previous_q;

      always_ff @(posedge stage_clk) begin
        previous_q[0] <= node[k][1][0][0][IN_WIDTH-1:0];
        previous_q[1] <= node[k][1][0][1][IN_WIDTH-1:0];
      end

      assign delayed[0] = previous_q;
      assign delayed[1][0] = node[k][0][0][0][IN_WIDTH-1:0];
      assign delayed[1][1] = node[k][0][0][1][IN_WIDTH-1:0];
    end else begin : line
      for (genvar p = 0; p < 2; p++) begin : phase
        for (genvar c = 0; c < 2; c++) begin : component
          logic [DEPTH-1:0][IN_WIDTH-1:0] taps_q;

          if (DEPTH == 1) begin : single
            always_ff @(posedge stage_clk)
              taps_q[0] <= node[k][p][0][c][IN_WIDTH-1:0];
          end else begin : shift
            always_ff @(posedge stage_clk)
              taps_q <= {taps_q[DEPTH-2:0], node[k][p][0][c][IN_WIDTH-1:0]};
          end

          assign delayed[p][c] = taps_q[DEPTH-1];
        end
      end
    end

    // a = W a(t - D) + b, b = W a(t - D) - b
    for (genvar p = 0; p < 2; p++) begin : add
      for (genvar c = 0; c < 2; c++) begin : component
        logic signed [15:0] extended;
        logic signed [15:0] weighted;

        assign extended = {{(16-IN_WIDTH){delayed[p][c][IN_WIDTH-1]}}, delayed[p][c]};

        if (NEGATE[k]) begin : negated
          assign weighted = -extended;
        end else begin : kept
          assign weighted = extended;
        end

        assign sum[p][0][c] = weighted + $signed(node[k][p][1][c]);
        assign sum[p][1][c] = weighted - $signed(node[k][p][1][c]);
      end
    end

    // registers keep only the bits that the stage can reach
    if (REGISTERED[k]) begin : pipe
      localparam int OUT_WIDTH = IN_WIDTH + 1;

      logic [1:0][1:0][1:0][OUT_WIDTH-1:0] sum_q;
      logic [TAG_WIDTH-1:0]                tag_q;
      logic                                valid_q;

      for (genvar p = 0; p < 2; p++) begin : phase
        for (genvar b = 0; b < 2; b++) begin : branch
          for (genvar c = 0; c < 2; c++) begin : component
            always_ff @(posedge stage_clk)
              sum_q[p][b][c] <= sum[p][b][c][OUT_WIDTH-1:0];

            if (OUT_WIDTH < 16) begin : extend
              assign node[k+1][p][b][c] = {{(16-OUT_WIDTH){sum_q[p][b][c][OUT_WIDTH-1]}}, sum_q[p][b][c]};
            end else begin : full
              assign node[k+1][p][b][c] = sum_q[p][b][c];
            end
          end
        end
      end

      always_ff @(posedge stage_clk)
        tag_q <= node_tag[k];

      always_ff @(posedge run_clk) begin
        if (rst)
          valid_q <= 1'b0;
        else
          valid_q <= node_valid[k];
      end

      assign node_tag[k+1] = tag_q;
      assign node_valid[k+1] = valid_q;
    end else begin : through
      assign node[k+1] = sum;
      assign node_tag[k+1] = node_tag[k];
      assign node_valid[k+1] = node_valid[k];
    end
  end

  // The tag one step ahead lets the combiner start its buffer read early.
  assign early_valid = node_valid[6];
  assign early_tag = node_tag[6];

  // outputs in the CIR word layout, first sample of the pair low
  assign out_valid = node_valid[7];
  assign out_tag = node_tag[7];
  assign out_ga = {node[7][1][0][1], node[7][1][0][0], node[7][0][0][1], node[7][0][0][0]};
  assign out_gb = {node[7][1][1][1], node[7][1][1][0], node[7][0][1][1], node[7][0][1][0]};

endmodule

// AHB-Lite register slave on hclk. Every transfer completes here with no wait state, so
// the core never stalls the bus. We keep the master copy of the configuration and send it
// whole to the core after every write to it, after an AHB reset and after the core leaves
// reset. Status registers show the last snapshot that the core handed over.
module ahb_regs #(
  parameter int NUM_PATHS = 3
) (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite, byte lanes and unused data bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // core reset, core clock domain
  input  logic        core_rst_async,

  // configuration to the core
  output logic        cfg_req,
  output logic [20:0] cfg_hold,
  input  logic        cfg_ack_async,

  // status from the core
  input  logic        sts_req_async,
  input  logic [88:0] sts_hold,
  output logic        sts_ack
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_SIGNS         = 10'h002;
  localparam logic [9:0] ADDR_FOLD          = 10'h003;
  localparam logic [9:0] ADDR_TRACK         = 10'h004;
  localparam logic [9:0] ADDR_STATUS        = 10'h040;
  localparam logic [9:0] ADDR_SUBFIELDS     = 10'h041;
  localparam logic [9:0] ADDR_STROBE_DROPS  = 10'h042;
  localparam logic [9:0] ADDR_REPORT_DROPS  = 10'h043;
  localparam logic [9:0] ADDR_REPORT_TRUNCS = 10'h044;
  localparam logic [9:0] ADDR_ALIGN_LOSSES  = 10'h045;

  localparam logic [2:0] PATHS = NUM_PATHS[2:0];

  // crossing synchronizers
  logic core_rst;
  logic cfg_ack;
  logic sts_req;

  sync_2ff u_core_rst_sync (
    .clk (clk),
    .d   (core_rst_async),
    .q   (core_rst)
  );

  sync_2ff u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack_async),
    .q   (cfg_ack)
  );

  sync_2ff u_sts_req_sync (
    .clk (clk),
    .d   (sts_req_async),
    .q   (sts_req)
  );

  // address phase
  logic       addr_valid_q;
  logic       addr_write_q;
  logic       addr_word_q;
  logic [9:0] addr_q;

  always_ff @(posedge clk) begin
    if (rst)
      addr_valid_q <= 1'b0;
    else
      addr_valid_q <= hsel && hready && htrans[1];
    addr_write_q <= hwrite;
    addr_word_q <= (hsize == 3'd2);
    addr_q <= haddr[11:2];
  end

  // data phase
  logic write;
  logic read;

  assign write = addr_valid_q && addr_write_q && addr_word_q && !rst;
  assign read = addr_valid_q && !addr_write_q && !rst;

  // master configuration
  logic       derot_q;
  logic       cir_q;
  logic       clear_toggle_q;
  logic [3:0] signs_q;
  logic [2:0] fold_shift_q;
  logic [2:0] track_ka_q;
  logic [2:0] track_kb_q;
  logic [3:0] track_gate_q;
  logic       cfg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      derot_q <= 1'b1;
      cir_q <= 1'b0;
      clear_toggle_q <= 1'b0;
      signs_q <= 4'h0;
      fold_shift_q <= 3'd3;
      track_ka_q <= 3'd2;
      track_kb_q <= 3'd4;
      track_gate_q <= 4'd2;
    end else if (write) begin
      case (addr_q)
        ADDR_CTRL: begin
          derot_q <= hwdata[0];
          cir_q <= hwdata[1];
          if (hwdata[2])
            clear_toggle_q <= ~clear_toggle_q;
        end
        ADDR_SIGNS: begin
          signs_q <= hwdata[4:1];
        end
        ADDR_FOLD: begin
          fold_shift_q <= hwdata[2:0];
        end
        ADDR_TRACK: begin
          track_ka_q <= hwdata[2:0];
          track_kb_q <= hwdata[6:4];
          track_gate_q <= hwdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_write = write && (addr_q == ADDR_CTRL || addr_q == ADDR_SIGNS ||
                               addr_q == ADDR_FOLD || addr_q == ADDR_TRACK);

  // configuration send
  logic core_rst_last_q;
  logic send_pending_q;
  logic resync_q;
  logic cfg_req_q;
  logic cfg_launch;

  // Never during reset, because the core may still be taking the held configuration.
  assign cfg_launch = send_pending_q && !cfg_req_q && !cfg_ack && !rst;

  always_ff @(posedge clk) begin
    core_rst_last_q <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pending_q <= 1'b1;
      resync_q <= 1'b1;
      cfg_req_q <= 1'b0;
    end else begin
      send_pending_q <= cfg_write || (core_rst_last_q && !core_rst) ||
                        (send_pending_q && !cfg_launch);
      if (cfg_launch)
        resync_q <= 1'b0;
      if (cfg_launch)
        cfg_req_q <= 1'b1;
      else if (cfg_ack)
        cfg_req_q <= 1'b0;
    end
  end

  // held while the request is up, so it needs no reset
  always_ff @(posedge clk) begin
    if (cfg_launch)
      cfg_hold <= {resync_q, track_gate_q, track_kb_q, track_ka_q, fold_shift_q, signs_q,
                   clear_toggle_q, cir_q, derot_q};
  end

  assign cfg_req = cfg_req_q;

  // status receive
  logic        sts_ack_q;
  logic [88:0] status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_ack_q <= 1'b0;
      status_q <= '0;
    end else if (sts_req && !sts_ack_q) begin
      sts_ack_q <= 1'b1;
      status_q <= sts_hold;
    end else if (!sts_req) begin
      sts_ack_q <= 1'b0;
    end
  end

  assign sts_ack = sts_ack_q;

  // read data, a mux of registers by the registered address because a zero-wait read
  // leaves only the data phase
  always_comb begin
    hrdata = 32'h0;
    if (read) begin
      case (addr_q)
        ADDR_ID:            hrdata = {16'h5442, 8'd1, 5'd0, PATHS};
        ADDR_CTRL:          hrdata = {30'd0, cir_q, derot_q};
        ADDR_SIGNS:         hrdata = {27'd0, signs_q, 1'b0};
        ADDR_FOLD:          hrdata = {29'd0, fold_shift_q};
        ADDR_TRACK:         hrdata = {20'd0, track_gate_q, 1'b0, track_kb_q, 1'b0, track_ka_q};
        ADDR_STATUS:        hrdata = {22'd0, status_q[8:1], status_q[0], core_rst};
        ADDR_SUBFIELDS:     hrdata = {16'd0, status_q[24:9]};
        ADDR_STROBE_DROPS:  hrdata = {16'd0, status_q[40:25]};
        ADDR_REPORT_DROPS:  hrdata = {16'd0, status_q[56:41]};
        ADDR_REPORT_TRUNCS: hrdata = {16'd0, status_q[72:57]};
        ADDR_ALIGN_LOSSES:  hrdata = {16'd0, status_q[88:73]};
        default:            hrdata = 32'h0;
      endcase
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule

// Sideband output registers

module rxd_sideband (
  input  logic        clk,
  input  logic        reset,

  // Flit checker requests
  input  logic        ack_valid,
  input  logic [8:0]  ack_seq,
  input  logic        peer_ack_valid,
  input  logic [8:0]  peer_ack_seq,
  input  logic        replay_valid,
  input  logic [8:0]  replay_seq,

  // Credits returned by the buffer, {write data, response, request}
  input  logic [5:0]  credit_return,

  // Configuration reply
  input  logic        reply_valid,
  input  logic        reply_write,
  input  logic [7:0]  reply_addr,
  input  logic [31:0] reply_data,
  input  logic        reply_error,

  // North edge
  output logic        sb_ack_valid,
  output logic [8:0]  sb_ack_seq,
  output logic        sb_peer_ack_valid,
  output logic [8:0]  sb_peer_ack_seq,
  output logic        sb_replay_valid,
  output logic [8:0]  sb_replay_seq,
  output logic [1:0]  sb_credit_req,
  output logic [1:0]  sb_credit_rsp,
  output logic [1:0]  sb_credit_wdata,
  output logic        sb_credit_cfg,
  output logic        sb_cfg_valid,
  output logic        sb_cfg_write,
  output logic [7:0]  sb_cfg_addr,
  output logic [31:0] sb_cfg_data,
  output logic        sb_cfg_error
);

  // Register the pulses and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      sb_ack_valid <= 1'b0;
      sb_peer_ack_valid <= 1'b0;
      sb_replay_valid <= 1'b0;
      sb_credit_req <= 2'd0;
      sb_credit_rsp <= 2'd0;
      sb_credit_wdata <= 2'd0;
      sb_credit_cfg <= 1'b0;
      sb_cfg_valid <= 1'b0;
    end else begin
      sb_ack_valid <= ack_valid;
      sb_peer_ack_valid <= peer_ack_valid;
      sb_replay_valid <= replay_valid;
      sb_credit_req <= credit_return[1:0];
      sb_credit_rsp <= credit_return[3:2];
      sb_credit_wdata <= credit_return[5:4];
      sb_credit_cfg <= reply_valid;
      sb_cfg_valid <= reply_valid;
    end
  end

  // Hold each field until its next pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      sb_ack_seq <= 9'd0;
      sb_peer_ack_seq <= 9'd0;
      sb_replay_seq <= 9'd0;
      sb_cfg_write <= 1'b0;
      sb_cfg_addr <= 8'd0;
      sb_cfg_data <= 32'd0;
      sb_cfg_error <= 1'b0;
    end else begin
      if (ack_valid) begin
        sb_ack_seq <= ack_seq;
      end
      if (peer_ack_valid) begin
        sb_peer_ack_seq <= peer_ack_seq;
      end
      if (replay_valid) begin
        sb_replay_seq <= replay_seq;
      end
      if (reply_valid) begin
        sb_cfg_write <= reply_write;
        sb_cfg_addr <= reply_addr;
        sb_cfg_data <= reply_data;
        sb_cfg_error <= reply_error;
      end
    end
  end

endmodule

// Configuration registers

module rxd_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Access from the configuration staging
  input  logic        exec_valid,
  input  logic        exec_write,
  input  logic [7:0]  exec_addr,
  input  logic [31:0] exec_data,

  // Status
  input  logic [8:0]  expected_seq,
  input  logic        aligned,
  input  logic        episode_open,

  // Counter events
  input  logic        event_accepted,
  input  logic        event_crc_error,
  input  logic        event_header_error,
  input  logic        event_sequence_error,
  input  logic        event_overflow,
  input  logic        event_alignment_loss,
  input  logic        event_framing_error,
  input  logic        event_replay_request,

  // Control
  output logic [7:0]  replay_retry,

  // Reply
  output logic        reply_valid,
  output logic        reply_write,
  output logic [7:0]  reply_addr,
  output logic [31:0] reply_data,
  output logic        reply_error
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FIRST_COUNTER = 8'h04;
  localparam logic [7:0] ADDR_DUPLICATES = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h4152_5844;
  localparam int COUNTERS = 8;

  logic [7:0]                 control_q;
  logic [31:0]                scratch_q;
  logic                       scratch_clk;
  logic [COUNTERS-1:0][15:0]  counter_q;
  logic [COUNTERS-1:0]        counter_event;
  logic [COUNTERS-1:0]        counter_select;

  logic        write_control;
  logic        write_scratch;
  logic        access_duplicates;
  logic [31:0] read_value;
  logic [31:0] reply_value;
  logic        reply_fault;

  logic        reply_valid_q;
  logic        reply_write_q;
  logic [7:0]  reply_addr_q;
  logic [31:0] reply_data_q;
  logic        reply_error_q;
  logic        reply_clk;

  // Decode the access
  assign write_control = exec_valid & exec_write & (exec_addr == ADDR_CONTROL);
  assign write_scratch = exec_valid & exec_write & (exec_addr == ADDR_SCRATCH);
  assign access_duplicates = exec_addr == ADDR_DUPLICATES;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_select
    assign counter_select[c] = exec_addr == ADDR_FIRST_COUNTER + 8'(c);
  end

  // Control and scratch
  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= 8'd3;
    end else if (write_control) begin
      control_q <= exec_data[7:0];
    end
  end

  rxd_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | reset),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch_q <= 32'd0;
    end else begin
      scratch_q <= exec_data;
    end
  end

  assign replay_retry = control_q;

  // Count events, a clearing write first
  assign counter_event = {event_replay_request, event_framing_error, event_alignment_loss, event_overflow,
                          event_sequence_error, event_header_error, event_crc_error, event_accepted};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter_q[c] <= 16'd0;
      end else if (exec_valid && exec_write && counter_select[c]) begin
        counter_q[c] <= 16'd0;
      end else if (counter_event[c] && counter_q[c] != 16'hFFFF) begin
        counter_q[c] <= counter_q[c] + 16'd1;
      end
    end
  end

  // Read the value before the access
  always_comb begin
    read_value = 32'd0;
    case (exec_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {24'd0, control_q};
      ADDR_SCRATCH: read_value = scratch_q;
      ADDR_STATUS:  read_value = {21'd0, episode_open, aligned, expected_seq};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (counter_select[c]) begin
            read_value = {16'd0, counter_q[c]};
          end
        end
      end
    endcase
  end

  // Form the reply: the value after the access
  always_comb begin
    reply_value = read_value;
    reply_fault = 1'b0;
    if (exec_write) begin
      if (exec_addr == ADDR_CONTROL) begin
        reply_value = {24'd0, exec_data[7:0]};
      end else if (exec_addr == ADDR_SCRATCH) begin
        reply_value = exec_data;
      end else begin
        reply_value = 32'd0;
        reply_fault = ~(|counter_select | access_duplicates);
      end
    end else begin
      reply_fault = ~(exec_addr <= ADDR_STATUS || |counter_select || access_duplicates);
    end
  end

  // Register the reply
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid_q <= 1'b0;
    end else begin
      reply_valid_q <= exec_valid;
    end
  end

  rxd_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (exec_valid),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_write_q <= exec_write;
    reply_addr_q <= exec_addr;
    reply_data_q <= reply_value;
    reply_error_q <= reply_fault;
  end

  assign reply_valid = reply_valid_q;
  assign reply_write = reply_write_q;
  assign reply_addr = reply_addr_q;
  assign reply_data = reply_data_q;
  assign reply_error = reply_error_q;

endmodule

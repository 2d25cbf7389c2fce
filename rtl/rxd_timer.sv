// Link-timer prescaler

module rxd_timer (
  input  logic tmr_clk,
  input  logic tmr_reset,
  output logic tick_toggle
);

  localparam logic [7:0] LAST_COUNT = 8'd159;

  logic [7:0] prescale_q;
  logic       toggle_q;

  // Divide by 160 and toggle at each wrap
  always_ff @(posedge tmr_clk) begin
    if (tmr_reset) begin
      prescale_q <= 8'd0;
      toggle_q <= 1'b0;
    end else if (prescale_q == LAST_COUNT) begin
      prescale_q <= 8'd0;
      toggle_q <= ~toggle_q;
    end else begin
      prescale_q <= prescale_q + 8'd1;
    end
  end

  assign tick_toggle = toggle_q;

endmodule

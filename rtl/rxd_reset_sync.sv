// Reset synchronizer

module rxd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic release_first_q;
  logic release_second_q;
  logic aligned_first_q;
  logic aligned_second_q;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_first_q <= 1'b0;
      release_second_q <= 1'b0;
    end else begin
      release_first_q <= 1'b1;
      release_second_q <= release_first_q;
    end
  end

  // Align assertion to the clock as well, since core logic resets synchronously
  always_ff @(posedge clk) begin
    aligned_first_q <= release_second_q;
    aligned_second_q <= aligned_first_q;
  end

  // Let the pin drive the reset in scan mode
  assign reset = scan_mode ? ~rst_n : ~aligned_second_q;

endmodule

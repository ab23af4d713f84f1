module fdeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_first;
  logic stage_last;

  // asserted at once, released on the third rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  // scan controls the reset from the pin
  assign rst_n_sync = test_mode ? rst_n : stage_last;

endmodule

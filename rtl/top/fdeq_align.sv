module fdeq_align (
  input  logic [3:0] exponent,
  input  logic [3:0] reference,
  output logic [3:0] shift
);

  logic signed [4:0] difference;

  assign difference = $signed({1'b0, exponent}) - $signed({1'b0, reference});

  // clamp to -4..4
  always_comb begin
    if (difference > 5'sd4) begin
      shift = 4'b0100;
    end else if (difference < -5'sd4) begin
      shift = 4'b1100;
    end else begin
      shift = difference[3:0];
    end
  end

endmodule

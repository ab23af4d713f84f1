module fdeq_filter_limit (
  input  logic signed [20:0] value,
  input  logic [3:0]         scale,
  output logic [9:0]         result
);

  logic signed [20:0] shifted;

  assign shifted = value >>> scale;

  always_comb begin
    if (shifted > 21'sd511) begin
      result = 10'h1ff;
    end else if (shifted < -21'sd512) begin
      result = 10'h200;
    end else begin
      result = shifted[9:0];
    end
  end

endmodule

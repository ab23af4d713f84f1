module fdeq_complex_multiplier #(
  parameter int COEFFICIENT_WIDTH = 10
) (
  input  logic signed [COEFFICIENT_WIDTH-1:0] coefficient_real,
  input  logic signed [COEFFICIENT_WIDTH-1:0] coefficient_imag,
  input  logic signed [7:0]                   data_real,
  input  logic signed [7:0]                   data_imag,
  output logic signed [COEFFICIENT_WIDTH+7:0] real_real,
  output logic signed [COEFFICIENT_WIDTH+7:0] imag_imag,
  output logic signed [COEFFICIENT_WIDTH+7:0] real_imag,
  output logic signed [COEFFICIENT_WIDTH+7:0] imag_real
);

  // the four partial products, signs are applied by the adder that follows
  assign real_real = coefficient_real * data_real;
  assign imag_imag = coefficient_imag * data_imag;
  assign real_imag = coefficient_real * data_imag;
  assign imag_real = coefficient_imag * data_real;

endmodule

module fdeq_port_west (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [3:0]   in_exponent,
  input  logic [255:0] in_data,
  input  logic         err_valid,
  input  logic         err_first,
  input  logic [3:0]   err_frame,
  input  logic [255:0] err_data,

  output logic         in_valid_q,
  output logic         in_first_q,
  output logic [3:0]   in_exponent_q,
  output logic [255:0] in_data_q,
  output logic         err_valid_q,
  output logic         err_first_q,
  output logic [3:0]   err_frame_q,
  output logic [255:0] err_data_q
);

  // beats are refused while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      err_valid_q <= 1'b0;
      err_first_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_first_q <= in_first;
      err_valid_q <= err_valid;
      err_first_q <= err_first;
    end
  end

  always_ff @(posedge clk) begin
    in_exponent_q <= in_exponent;
    in_data_q <= in_data;
    err_frame_q <= err_frame;
    err_data_q <= err_data;
  end

endmodule

module fdeq_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read,
  input  logic             read_side,
  input  logic [63:0]      pair_data,
  input  logic [3:0]       pair_scale,
  input  logic [3:0][63:0] tap_word,
  output logic             out_valid,
  output logic [39:0]      out_data
);

  logic               read_done;
  logic               read_done_side;
  logic               tap_valid;
  logic               product_valid;
  logic               half_valid;
  logic               sum_valid;
  logic               operand_clk;
  logic               product_clk;
  logic               half_clk;
  logic               sum_clk;
  logic               out_clk;
  logic [63:0]        operand;
  logic [3:0]         operand_scale;
  logic [3:0]         product_scale;
  logic [3:0]         half_scale;
  logic [3:0]         sum_scale;
  logic signed [17:0] product_next [4][2][4];
  logic signed [17:0] product [4][2][4];
  logic signed [19:0] half_real [2][2];
  logic signed [19:0] half_imag [2][2];
  logic signed [20:0] sum_real [2];
  logic signed [20:0] sum_imag [2];
  logic signed [20:0] round;
  logic [9:0]         result_real [2];
  logic [9:0]         result_imag [2];

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done     <= 1'b0;
      tap_valid     <= 1'b0;
      product_valid <= 1'b0;
      half_valid    <= 1'b0;
      sum_valid     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      read_done     <= read;
      tap_valid     <= read_done;
      product_valid <= tap_valid;
      half_valid    <= product_valid;
      sum_valid     <= half_valid;
      out_valid     <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_done_side <= read_side;
  end

  // clock gates
  fdeq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  fdeq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  fdeq_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  fdeq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // the output register is also opened by reset so that out_data starts at zero
  fdeq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // operands, own beat in the low half and the conjugated beat in the high half
  always_ff @(posedge operand_clk) begin
    if (read_done_side) begin
      operand <= {pair_data[31:0], pair_data[63:32]};
    end else begin
      operand <= pair_data;
    end
    operand_scale <= pair_scale;
  end

  // products of the ten upper bits of each tap part
  for (genvar term = 0; term < 4; term++) begin : g_term
    for (genvar part = 0; part < 2; part++) begin : g_part
      fdeq_complex_multiplier #(
        .COEFFICIENT_WIDTH (10)
      ) u_multiplier (
        .coefficient_real (tap_word[term][32*part+6 +: 10]),
        .coefficient_imag (tap_word[term][32*part+22 +: 10]),
        .data_real        (operand[16*term +: 8]),
        .data_imag        (operand[16*term+8 +: 8]),
        .real_real        (product_next[term][part][0]),
        .imag_imag        (product_next[term][part][1]),
        .real_imag        (product_next[term][part][2]),
        .imag_real        (product_next[term][part][3])
      );
    end
  end

  always_ff @(posedge product_clk) begin
    product       <= product_next;
    product_scale <= operand_scale;
  end

  // partial sums of the plain terms and of the conjugated terms
  always_ff @(posedge half_clk) begin
    for (int part = 0; part < 2; part++) begin
      half_real[part][0] <= 20'(product[0][part][0]) - 20'(product[0][part][1]) + 20'(product[1][part][0]) - 20'(product[1][part][1]);
      half_imag[part][0] <= 20'(product[0][part][2]) + 20'(product[0][part][3]) + 20'(product[1][part][2]) + 20'(product[1][part][3]);
      half_real[part][1] <= 20'(product[2][part][0]) + 20'(product[2][part][1]) + 20'(product[3][part][0]) + 20'(product[3][part][1]);
      half_imag[part][1] <= 20'(product[2][part][3]) - 20'(product[2][part][2]) + 20'(product[3][part][3]) - 20'(product[3][part][2]);
    end
    half_scale <= product_scale;
  end

  // full sums with the rounding constant
  assign round = 21'sd1 <<< (half_scale - 4'd1);

  always_ff @(posedge sum_clk) begin
    for (int part = 0; part < 2; part++) begin
      sum_real[part] <= half_real[part][0] + half_real[part][1] + round;
      sum_imag[part] <= half_imag[part][0] + half_imag[part][1] + round;
    end
    sum_scale <= half_scale;
  end

  // alignment shift and saturation
  for (genvar part = 0; part < 2; part++) begin : g_result
    fdeq_filter_limit u_limit_real (
      .value  (sum_real[part]),
      .scale  (sum_scale),
      .result (result_real[part])
    );

    fdeq_filter_limit u_limit_imag (
      .value  (sum_imag[part]),
      .scale  (sum_scale),
      .result (result_imag[part])
    );
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {result_imag[1], result_real[1], result_imag[0], result_real[0]};
    end
  end

endmodule

module fdeq_spine_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_present,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [3:0]  in_frame,
  input  logic [3:0]  in_shift,
  input  logic [31:0] in_data,

  input  logic        err_present,
  input  logic        err_valid,
  input  logic        err_first,
  input  logic        err_buffer,
  input  logic [3:0]  err_frame,
  input  logic [3:0]  err_shift,
  input  logic [2:0]  err_group,
  input  logic [31:0] err_data,

  input  logic [3:0]  cfg_step,

  input  logic        tap_valid,
  input  logic        tap_write,
  input  logic        tap_preset,
  input  logic [8:0]  tap_index,
  input  logic [31:0] tap_wdata,

  output logic        part_rst_n,
  output logic        part_in_valid,
  output logic        part_in_first,
  output logic [3:0]  part_in_frame,
  output logic [3:0]  part_in_shift,
  output logic [31:0] part_in_data,
  output logic        part_err_valid,
  output logic        part_err_first,
  output logic        part_err_buffer,
  output logic [3:0]  part_err_frame,
  output logic [3:0]  part_err_shift,
  output logic [2:0]  part_err_group,
  output logic [31:0] part_err_data,
  output logic [3:0]  part_cfg_step,
  output logic        part_tap_valid,
  output logic        part_tap_write,
  output logic        part_tap_preset,
  output logic [8:0]  part_tap_index,
  output logic [31:0] part_tap_wdata
);

  logic in_clk;
  logic err_clk;
  logic tap_clk;

  // the partition leaves reset one cycle after the top
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // strobes and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_in_valid <= 1'b0;
      part_in_first <= 1'b0;
      part_err_valid <= 1'b0;
      part_err_first <= 1'b0;
      part_cfg_step <= 4'd8;
      part_tap_valid <= 1'b0;
      part_tap_preset <= 1'b0;
    end else begin
      part_in_valid <= in_valid;
      part_in_first <= in_first;
      part_err_valid <= err_valid;
      part_err_first <= err_first;
      part_cfg_step <= cfg_step;
      part_tap_valid <= tap_valid;
      part_tap_preset <= tap_preset;
    end
  end

  // input lane
  fdeq_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_present),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    part_in_frame <= in_frame;
    part_in_shift <= in_shift;
    part_in_data <= in_data;
  end

  // error lane
  fdeq_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (err_present),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge err_clk) begin
    part_err_buffer <= err_buffer;
    part_err_frame <= err_frame;
    part_err_shift <= err_shift;
    part_err_group <= err_group;
    part_err_data <= err_data;
  end

  // tap request
  fdeq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    part_tap_write <= tap_write;
    part_tap_index <= tap_index;
    part_tap_wdata <= tap_wdata;
  end

endmodule

module fdeq_spine_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        data_enable,
  input  logic        tap_listen,

  input  logic [39:0] part_out_data,
  input  logic        part_tap_done,
  input  logic [31:0] part_tap_rdata,
  input  logic        part_err_drop,

  output logic [39:0] out_data,
  output logic        tap_done,
  output logic [31:0] tap_rdata,
  output logic        err_drop
);

  logic        data_clk;
  logic        tap_clk;
  logic        tap_heard;
  logic        tap_hit;
  logic [31:0] tap_word;

  // east port register, holding between beats
  fdeq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= part_out_data;
  end

  // tap response
  fdeq_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_listen),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_word <= part_tap_rdata;
  end

  // no reset, so that the partition outputs see no logic
  // the partition drives them low during its own reset, which ends after the top's
  always_ff @(posedge clk) begin
    tap_heard <= tap_listen;
    tap_hit <= part_tap_done;
    err_drop <= part_err_drop;
  end

  // only the lane that was listening answers, so that the lanes' returns can be ORed
  assign tap_done = tap_hit & tap_heard;
  assign tap_rdata = tap_heard ? tap_word : 32'd0;

endmodule

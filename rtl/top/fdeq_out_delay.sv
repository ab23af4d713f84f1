module fdeq_out_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pair_valid,
  input  logic       pair_first,
  input  logic [3:0] pair_frame,
  output logic       data_enable,
  output logic       out_valid,
  output logic       out_first,
  output logic [3:0] out_frame
);

  // eight stages take a slot from its second input beat to its first output beat
  localparam int STAGES = 8;

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_first;
  logic [STAGES:1][3:0] stage_frame;
  logic                 second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], pair_valid};
      stage_first <= {stage_first[STAGES-1:1], pair_valid & pair_first};
    end
  end

  always_ff @(posedge clk) begin
    stage_frame <= {stage_frame[STAGES-1:1], pair_frame};
  end

  // east port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_frame <= 4'd0;
      data_enable <= 1'b0;
    end else begin
      second_beat <= stage_valid[STAGES];
      out_valid <= stage_valid[STAGES] | second_beat;
      out_first <= stage_first[STAGES];
      if (stage_valid[STAGES]) begin
        out_frame <= stage_frame[STAGES];
      end
      data_enable <= stage_valid[STAGES-1] | stage_valid[STAGES];
    end
  end

endmodule

module fdeq_tap_return #(
  parameter int LANES = 4
) (
  input  logic                  clk,

  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES-1:0][31:0] lane_rdata,
  input  logic [LANES-1:0]      lane_drop,

  output logic                  done,
  output logic [31:0]           rdata,
  output logic [2:0]            drops
);

  logic        done_any;
  logic [31:0] rdata_any;
  logic [2:0]  drop_sum;

  // at most one lane listens, the others return zero
  always_comb begin
    done_any = 1'b0;
    rdata_any = 32'd0;
    drop_sum = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      done_any = done_any | lane_done[lane];
      rdata_any = rdata_any | lane_rdata[lane];
      drop_sum = drop_sum + 3'(lane_drop[lane]);
    end
  end

  // no reset, the lanes return zero one cycle after the core reset
  always_ff @(posedge clk) begin
    done <= done_any;
    rdata <= rdata_any;
    drops <= drop_sum;
  end

endmodule

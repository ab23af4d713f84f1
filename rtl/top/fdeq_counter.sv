module fdeq_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  step,
  output logic [31:0] count
);

  // the count is kept in four bytes so that no carry runs further than eight bits, and a flag
  // for each upper byte records that it holds 0xff, so the carry into it comes from registers
  logic [8:0]  lower_sum;
  logic        carry;
  logic [2:1]  byte_full;
  logic [3:1]  byte_step;

  assign lower_sum = {1'b0, count[7:0]} + {5'd0, step};
  assign carry = lower_sum[8];

  assign byte_step[1] = carry;
  assign byte_step[2] = carry & byte_full[1];
  assign byte_step[3] = carry & byte_full[1] & byte_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
      byte_full <= 2'd0;
    end else begin
      count[7:0] <= lower_sum[7:0];
      for (int i = 1; i < 4; i++) begin
        if (byte_step[i]) begin
          count[8*i +: 8] <= count[8*i +: 8] + 8'd1;
        end
      end
      for (int i = 1; i < 3; i++) begin
        if (byte_step[i]) begin
          byte_full[i] <= count[8*i +: 8] == 8'hfe;
        end
      end
    end
  end

endmodule

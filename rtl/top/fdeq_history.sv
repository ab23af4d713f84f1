module fdeq_history (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open,
  input  logic [3:0] open_frame,
  input  logic [3:0] open_shift,
  input  logic       close,
  input  logic [2:0] close_entry,
  input  logic [3:0] lookup_frame,
  output logic       lookup_hit,
  output logic [3:0] lookup_shift
);

  logic [7:0]      entry_valid;
  logic [7:0]      entry_upper;
  logic [7:0][3:0] entry_shift;

  // the entry index is the lower three bits of the frame number, so only bit 3 is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (open) begin
      entry_valid[open_frame[2:0]] <= 1'b0;
    end else if (close) begin
      entry_valid[close_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      entry_upper[open_frame[2:0]] <= open_frame[3];
      entry_shift[open_frame[2:0]] <= open_shift;
    end
  end

  assign lookup_hit = entry_valid[lookup_frame[2:0]] & (entry_upper[lookup_frame[2:0]] == lookup_frame[3]);
  assign lookup_shift = entry_shift[lookup_frame[2:0]];

endmodule

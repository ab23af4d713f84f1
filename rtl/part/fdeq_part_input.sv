module fdeq_part_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [3:0]  in_frame,
  input  logic [3:0]  in_shift,
  input  logic [31:0] in_data,
  output logic        store_write,
  output logic [6:0]  store_address,
  output logic [63:0] store_data,
  output logic        filter_read,
  output logic [5:0]  filter_word,
  output logic [63:0] pair_data,
  output logic [3:0]  pair_scale,
  output logic        frame_start,
  output logic [3:0]  frame_latest,
  output logic [31:0] slot_stored,
  output logic        pair_done,
  output logic [4:0]  pair_slot,
  output logic        pair_next,
  output logic [4:0]  pair_next_slot
);

  logic        beat_valid;
  logic        beat_first;
  logic [3:0]  beat_frame;
  logic [3:0]  beat_shift;
  logic [31:0] beat_data;
  logic        frame_active;
  logic [5:0]  beat_count;
  logic        active_next;
  logic [5:0]  count_next;
  logic [31:0] first_beat;
  logic [3:0]  frame_number;
  logic [3:0]  frame_scale;
  logic [31:0] slot_written;
  logic        second_read;
  logic [4:0]  second_slot;

  // input registers, nothing ahead of them but the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
    beat_frame <= in_frame;
    beat_shift <= in_shift;
    beat_data  <= in_data;
  end

  assign frame_start = beat_valid & beat_first;

  // beat position within the frame
  assign pair_slot = beat_count[5:1];
  assign pair_done = beat_valid & ~beat_first & frame_active & beat_count[0];

  always_comb begin
    active_next = frame_active;
    count_next  = beat_count;
    if (frame_start) begin
      active_next = 1'b1;
      count_next  = 6'd1;
    end else if (frame_active) begin
      count_next = beat_count + 6'd1;
      if (!beat_valid || beat_count == 6'd63) begin
        active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat_count   <= '0;
    end else begin
      frame_active <= active_next;
      beat_count   <= count_next;
    end
  end

  // a pair can complete on the next edge, if its second beat comes
  assign pair_next      = active_next & count_next[0];
  assign pair_next_slot = count_next[5:1];

  always_ff @(posedge clk) begin
    if (frame_start || (beat_valid && frame_active && !beat_count[0])) begin
      first_beat <= beat_data;
    end
  end

  // frame number, shift and written slots
  // These registers take a new frame one edge after its first beat, so that edge sees the
  // new frame through frame_latest and slot_stored. A pair of the previous frame that
  // completes on the edge of the first beat still uses the old frame's address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '0;
      slot_written <= '0;
    end else if (frame_start) begin
      frame_number <= beat_frame;
      slot_written <= '0;
    end else if (pair_done) begin
      slot_written[pair_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_scale <= 4'd8 - beat_shift;
    end
  end

  assign frame_latest = frame_start ? beat_frame : frame_number;
  assign slot_stored  = frame_start ? '0 : slot_written;

  // input store write
  assign store_write   = pair_done;
  assign store_address = {frame_number[1:0], pair_slot};
  assign store_data    = {beat_data, first_beat};

  // tap reads, side 0 on the second beat and side 1 one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_read <= 1'b0;
    end else begin
      second_read <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      second_slot <= pair_slot;
      pair_data   <= {beat_data, first_beat};
      pair_scale  <= frame_scale;
    end
  end

  assign filter_read = pair_done | second_read;
  assign filter_word = second_read ? {second_slot, 1'b1} : {pair_slot, 1'b0};

endmodule

module fdeq_error_stage #(
  parameter int GROUP_BITS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       err_valid,
  input  logic                       err_first,
  input  logic                       err_buffer,
  input  logic [3:0]                 err_frame,
  input  logic [3:0]                 err_shift,
  input  logic [GROUP_BITS-1:0]      err_group,
  input  logic [31:0]                err_data,
  input  logic                       frame_start,
  input  logic [3:0]                 frame_latest,
  output logic                       store_write,
  output logic [5:0]                 store_address,
  output logic [63:0]                store_data,
  output logic [1:0]                 takeover,
  output logic [1:0][3:0]            buffer_frame,
  output logic [1:0][3:0]            buffer_shift,
  output logic [1:0][GROUP_BITS-1:0] buffer_group,
  output logic [1:0][2:0]            buffer_age
);

  function automatic logic [2:0] age_step(input logic [2:0] age);
    return (age == 3'd7) ? 3'd7 : age + 3'd1;
  endfunction

  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_buffer;
  logic [3:0]                 beat_frame;
  logic [3:0]                 beat_shift;
  logic [GROUP_BITS-1:0]      beat_group;
  logic [31:0]                beat_data;
  logic                       accept;
  logic [3:0]                 accept_distance;
  logic [2:0]                 accept_age;
  logic                       current_buffer;
  logic                       frame_active;
  logic [5:0]                 beat_count;
  logic [31:0]                first_beat;
  logic                       pair_done;
  logic [4:0]                 slot;
  logic [1:0][3:0]            held_frame;
  logic [1:0][3:0]            held_shift;
  logic [1:0][GROUP_BITS-1:0] held_group;
  logic [1:0][2:0]            held_age;
  logic [1:0][2:0]            age;

  // input registers, nothing ahead of them but the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first  <= err_first;
    beat_buffer <= err_buffer;
    beat_frame  <= err_frame;
    beat_shift  <= err_shift;
    beat_group  <= err_group;
    beat_data   <= err_data;
  end

  assign accept = beat_valid & beat_first;

  // age at acceptance, (F - n) mod 16 held in three bits
  assign accept_distance = frame_latest - beat_frame;
  assign accept_age      = accept_distance > 4'd7 ? 3'd7 : accept_distance[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_buffer <= 1'b0;
    end else if (accept) begin
      current_buffer <= beat_buffer;
    end
  end

  // beat position, error frames may pause between beats
  assign slot      = beat_count[5:1];
  assign pair_done = beat_valid & ~beat_first & frame_active & beat_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat_count   <= '0;
    end else if (accept) begin
      frame_active <= 1'b1;
      beat_count   <= 6'd1;
    end else if (frame_active && beat_valid) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd63) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept || (beat_valid && frame_active && !beat_count[0])) begin
      first_beat <= beat_data;
    end
  end

  // error store write, slot 0 hands the buffer to its new frame
  assign store_write   = pair_done;
  assign store_address = {current_buffer, slot};
  assign store_data    = {beat_data, first_beat};

  assign takeover[0] = pair_done & (slot == 5'd0) & ~current_buffer;
  assign takeover[1] = pair_done & (slot == 5'd0) & current_buffer;

  // held and current frame of each buffer, ages raised by every input frame start
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (accept && beat_buffer == buffer[0]) begin
        held_frame[buffer] <= beat_frame;
        held_shift[buffer] <= beat_shift;
        held_group[buffer] <= beat_group;
      end
      if (takeover[buffer]) begin
        buffer_frame[buffer] <= held_frame[buffer];
        buffer_shift[buffer] <= held_shift[buffer];
        buffer_group[buffer] <= held_group[buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_age <= '0;
      age      <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (accept && beat_buffer == buffer[0]) begin
          held_age[buffer] <= accept_age;
        end else if (frame_start) begin
          held_age[buffer] <= age_step(held_age[buffer]);
        end
        if (takeover[buffer]) begin
          age[buffer] <= frame_start ? age_step(held_age[buffer]) : held_age[buffer];
        end else if (frame_start) begin
          age[buffer] <= age_step(age[buffer]);
        end
      end
    end
  end

  // ages as they stand once a frame start of this cycle is counted
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_age[buffer] = frame_start ? age_step(age[buffer]) : age[buffer];
    end
  end

endmodule

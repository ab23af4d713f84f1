module fdeq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [3:0]  in_exponent,
  input  logic        err_valid,
  input  logic        err_first,
  input  logic [3:0]  err_frame,

  input  logic        adapt,
  input  logic [3:0]  ref_exp,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [3:0]  beat_frame,
  output logic [3:0]  beat_shift,

  output logic        pair_valid,
  output logic        pair_first,
  output logic [3:0]  pair_frame,

  output logic        error_valid,
  output logic        error_first,
  output logic        error_buffer,
  output logic [3:0]  error_frame,
  output logic [3:0]  error_shift,
  output logic [2:0]  error_group,

  output logic        energy_valid,
  output logic        energy_first,
  output logic        energy_last,
  output logic [3:0]  energy_frame,

  output logic [31:0] frame_count,
  output logic [31:0] cut_count,
  output logic [31:0] accepted_count,
  output logic [31:0] rejected_count
);

  // must match the default of fdeq_part
  localparam int UPDATE_FRAMES = 4;

  localparam logic [8:0] SETTLE_CYCLES = 9'd320;

  logic       in_open;
  logic       in_continue;
  logic       in_cut;
  logic       in_complete;
  logic       in_active;
  logic [5:0] in_beat;
  logic [3:0] in_frame;
  logic [3:0] next_frame;

  logic       err_open;
  logic       err_continue;
  logic       err_complete;
  logic       err_active;
  logic       err_taken;
  logic [5:0] err_beat;
  logic [3:0] err_current;
  logic       accept;
  logic       history_hit;
  logic [3:0] history_shift;
  logic [3:0] reference;

  logic [8:0] settle_count;
  logic       settled;

  logic [2:0] accepted_low;
  logic       complete_event;
  logic       cut_event;
  logic       accept_event;
  logic       reject_event;

  // input framing
  assign in_open = in_valid & in_first;
  assign in_continue = in_valid & ~in_first & in_active;
  assign in_cut = in_active & (~in_valid | in_first);
  assign in_complete = in_continue & (in_beat == 6'd63);
  assign next_frame = in_frame + 4'd1;

  // the frame number starts one below zero, so that the first frame after a reset is 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_active <= 1'b0;
      in_beat <= 6'd0;
      in_frame <= 4'hf;
    end else if (in_open) begin
      in_active <= 1'b1;
      in_beat <= 6'd1;
      in_frame <= next_frame;
    end else if (in_continue) begin
      in_active <= ~in_complete;
      in_beat <= in_beat + 6'd1;
    end else if (in_cut) begin
      in_active <= 1'b0;
    end
  end

  // REF_EXP is copied beside the input ports, because the register file lies across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= 4'd0;
    end else begin
      reference <= ref_exp;
    end
  end

  fdeq_align u_align (
    .exponent  (in_exponent),
    .reference (reference),
    .shift     (beat_shift)
  );

  // number and shift are read with the first beat only
  assign beat_valid = in_open | in_continue;
  assign beat_first = in_open;
  assign beat_frame = next_frame;

  // a slot leaves when its second beat is accepted
  assign pair_valid = in_continue & in_beat[0];
  assign pair_first = in_beat == 6'd1;
  assign pair_frame = in_frame;

  fdeq_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (in_open),
    .open_frame   (next_frame),
    .open_shift   (beat_shift),
    .close        (in_complete),
    .close_entry  (in_frame[2:0]),
    .lookup_frame (err_frame),
    .lookup_hit   (history_hit),
    .lookup_shift (history_shift)
  );

  // cycles since the core reset was released
  assign settled = settle_count == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 9'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 9'd1;
    end
  end

  // error framing and acceptance
  assign err_open = err_valid & err_first;
  assign err_continue = err_valid & ~err_first & err_active;
  assign err_complete = err_continue & (err_beat == 6'd63);
  assign accept = err_open & adapt & settled & history_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_active <= 1'b0;
      err_taken <= 1'b0;
      err_beat <= 6'd0;
    end else if (err_open) begin
      err_active <= 1'b1;
      err_taken <= accept;
      err_beat <= 6'd1;
    end else if (err_continue) begin
      err_active <= ~err_complete;
      err_beat <= err_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (err_open) begin
      err_current <= err_frame;
    end
  end

  // fields are read with the first beat only
  assign error_valid = accept | (err_continue & err_taken);
  assign error_first = accept;

  // buffer and group follow the accepted frames, counted here at once because the
  // status counters below lag by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_low <= 3'd0;
    end else if (accept) begin
      accepted_low <= accepted_low + 3'd1;
    end
  end

  assign error_buffer = accepted_low[0];
  assign error_frame = err_frame;
  assign error_shift = history_shift;
  assign error_group = accepted_low & 3'(UPDATE_FRAMES - 1);

  assign energy_valid = err_open | err_continue;
  assign energy_first = err_open;
  assign energy_last = err_complete;
  assign energy_frame = err_current;

  // status counters, one cycle behind their events to keep the acceptance path short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_event <= 1'b0;
      cut_event <= 1'b0;
      accept_event <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      complete_event <= in_complete;
      cut_event <= in_cut;
      accept_event <= accept;
      reject_event <= err_open & ~accept;
    end
  end

  fdeq_counter u_frame_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({3'd0, complete_event}),
    .count (frame_count)
  );

  fdeq_counter u_cut_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({3'd0, cut_event}),
    .count (cut_count)
  );

  fdeq_counter u_accepted_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({3'd0, accept_event}),
    .count (accepted_count)
  );

  fdeq_counter u_rejected_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({3'd0, reject_event}),
    .count (rejected_count)
  );

endmodule

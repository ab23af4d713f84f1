module fdeq_gradient #(
  parameter int UPDATE_FRAMES = 4,
  localparam int GROUP_BITS = (UPDATE_FRAMES == 2) ? 1 : (UPDATE_FRAMES == 4) ? 2 : 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       frame_start,
  input  logic [31:0]                slot_stored,
  input  logic [3:0]                 cfg_step,
  input  logic                       store_write,
  input  logic [5:0]                 store_address,
  input  logic [1:0]                 takeover,
  input  logic [1:0][3:0]            buffer_frame,
  input  logic [1:0][3:0]            buffer_shift,
  input  logic [1:0][GROUP_BITS-1:0] buffer_group,
  input  logic [1:0][2:0]            buffer_age,
  output logic                       store_read,
  output logic [5:0]                 error_address,
  input  logic [63:0]                error_word,
  output logic [6:0]                 input_address,
  input  logic [63:0]                input_word,
  output logic                       err_drop,
  input  logic [3:0][63:0]           tap_word,
  input  logic [3:0]                 other_write,
  input  logic [3:0][5:0]            other_word,
  input  logic [3:0][1:0]            other_half,
  output logic [3:0]                 tap_read,
  output logic [5:0]                 tap_read_word,
  output logic [3:0]                 tap_read_next,
  output logic [5:0]                 tap_read_word_next,
  output logic [3:0]                 tap_write,
  output logic [3:0]                 tap_write_next,
  output logic [5:0]                 tap_write_word,
  output logic [3:0][1:0]            tap_write_half,
  output logic [3:0][63:0]           tap_write_data,
  output logic [3:0][63:0]           tap_written_data
);

  // complex multipliers, and tap macros written by one update
  localparam int LANES = 8 / UPDATE_FRAMES;
  localparam int WRITE_LANES = (UPDATE_FRAMES == 2) ? 2 : 1;
  localparam int STAGES = 7;

  // term of a multiplier lane
  function automatic logic [1:0] lane_term(input logic [GROUP_BITS-1:0] group, input logic lane_high);
    logic [2:0] wide;
    wide = 3'(group);
    if (UPDATE_FRAMES == 2) begin
      return {wide[0], lane_high};
    end else if (UPDATE_FRAMES == 4) begin
      return wide[1:0];
    end else begin
      return wide[2:1];
    end
  endfunction

  // side of a lane, both sides in turn or one side of the group
  function automatic logic lane_side(input logic group_low, input logic step);
    if (UPDATE_FRAMES == 8) begin
      return group_low;
    end else begin
      return step;
    end
  endfunction

  // output of a lane, x and y in turn when one multiplier does both
  function automatic logic lane_output(input logic lane_low, input logic step);
    if (UPDATE_FRAMES == 8) begin
      return step;
    end else begin
      return lane_low;
    end
  endfunction

  function automatic logic [1:0] write_macro(input logic [GROUP_BITS-1:0] group, input logic write_lane);
    logic [2:0] wide;
    wide = 3'(group);
    if (UPDATE_FRAMES == 2) begin
      return {wide[0], write_lane};
    end else if (UPDATE_FRAMES == 4) begin
      return wide[1:0];
    end else begin
      return wide[2:1];
    end
  endfunction

  // an update cancelled by a tap write of its word after the read and before its own write
  function automatic logic cancel_window(input int stage, input int side);
    if (UPDATE_FRAMES == 8) begin
      return stage >= 3 + side;
    end else begin
      return stage == 3 + side || stage == 4 + side;
    end
  endfunction

  function automatic logic [15:0] add_saturate(input logic [15:0] tap, input logic [16:0] delta);
    logic signed [17:0] total;
    total = 18'(signed'(tap)) + 18'(signed'(delta));
    if (total > 18'sd32767) begin
      return 16'h7fff;
    end else if (total < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return total[15:0];
    end
  endfunction

  function automatic logic older_buffer(input logic [1:0] pending, input logic newer);
    if (pending == 2'b11) begin
      return ~newer;
    end else begin
      return pending[1];
    end
  endfunction

  logic [5:0]                  phase;
  logic [5:0]                  phase_now;
  logic [5:0]                  phase_next;
  logic [3:0]                  step;
  logic [1:0][31:0]            written;
  logic [1:0][31:0]            written_next;
  logic [1:0][31:0]            restore_mask;
  logic                        newer;
  logic                        newer_next;
  logic                        keep_pending;
  logic [4:0]                  keep_slot;
  logic                        keep_buffer;
  logic                        relock_pending;
  logic                        relock_buffer;
  logic [1:0]                  keep_flags;
  logic [1:0]                  relock_flags;
  logic [4:0]                  keep_slot_odd;
  logic [4:0]                  read_slot;
  logic                        read_buffer;
  logic [5:0]                  shift_total;
  logic [4:0]                  shift_clamped;
  logic [2:0]                  visit_age;
  logic                        visit_stored;
  logic [3:0]                  age_total;
  logic                        apply_now;
  logic [2:0]                  kill;
  logic [2:0]                  consumed;
  logic [2:0]                  reused;
  logic [2:0]                  restore;
  logic [2:0]                  kill_drop;
  logic                        age_drop;
  logic [31:0]                 replaced;
  logic [31:0]                 replaced_slots;
  logic [3:0][3:0]             replaced_part;
  logic [3:0][3:0]             replaced_count;
  logic [6:0]                  drop_backlog;
  logic [STAGES-1:1]           stage_apply;
  logic [2:0]                  stage_valid;
  logic [4:0]                  visit_slot;
  logic                        visit_buffer;
  logic                        visit_reuse;
  logic [GROUP_BITS-1:0]       visit_group;
  logic [4:0]                  visit_shift;
  logic [2:1]                  stage_buffer;
  logic [2:1]                  stage_reuse;
  logic [4:0]                  stage_slot [1:STAGES-1];
  logic [GROUP_BITS-1:0]       stage_group [1:STAGES-1];
  logic [4:0]                  stage_shift [1:4];
  logic [4:0]                  record_slot [3];
  logic [2:0]                  record_buffer;
  logic [2:0]                  record_reuse;
  logic [1:0][WRITE_LANES-1:0][1:0] stage_live [3:6];
  logic [1:0][WRITE_LANES-1:0][1:0] live_next [4:6];
  logic                        visit_clk;
  logic                        record_clk;
  logic                        store_clk;
  logic                        operand_clk;
  logic                        product_clk;
  logic                        sum_clk;
  logic                        delta_clk;
  logic                        word_clk;
  logic                        written_clk;
  logic [63:0]                 error_hold;
  logic [63:0]                 input_hold;
  logic [15:0]                 operand_error [LANES];
  logic [15:0]                 operand_input [LANES];
  logic signed [15:0]          product_next [LANES][4];
  logic signed [15:0]          product [LANES][4];
  logic [GROUP_BITS-1:0]       sum_group;
  logic [4:0]                  sum_shift;
  logic signed [17:0]          round;
  logic signed [17:0]          sum_real [LANES];
  logic signed [17:0]          sum_imag [LANES];
  logic [4:0]                  delta_shift;
  logic signed [17:0]          delta_real_wide [LANES];
  logic signed [17:0]          delta_imag_wide [LANES];
  logic [16:0]                 delta_real [LANES];
  logic [16:0]                 delta_imag [LANES];
  logic [63:0]                 new_word [WRITE_LANES];
  logic [63:0]                 written_word [WRITE_LANES];
  logic [5:0]                  write_word_next;
  logic [3:0][1:0]             write_half_next;

  always_ff @(posedge clk) begin
    step <= cfg_step;
  end

  // sweep phase
  // A frame start seen in this cycle puts the phase at 2, so the visit of slot 1 is read
  // on the next edge, as if the phase had been relocked from the pins one edge earlier.
  assign phase_now  = frame_start ? 6'd2 : phase;
  assign phase_next = phase_now + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // visit read, chosen one cycle ahead
  // Two candidates are registered, the next slot of the running grid and slot 1 of a grid
  // that a frame start would open, and the registered frame start picks one of them.
  assign store_read    = frame_start ? relock_pending : keep_pending;
  assign read_slot     = frame_start ? 5'd1 : keep_slot;
  assign read_buffer   = frame_start ? relock_buffer : keep_buffer;
  assign error_address = {read_buffer, read_slot};
  assign input_address = {buffer_frame[read_buffer][1:0], read_slot};

  // written flags
  // A store write wins over the visit of the same edge, a visit wins over the restore of a
  // cancelled visit, and a takeover clears the buffer's previous frame.
  always_comb begin
    restore_mask = '0;
    for (int k = 0; k < 3; k++) begin
      if (restore[k]) begin
        restore_mask[record_buffer[k]][record_slot[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 32; index++) begin
        written_next[buffer][index] =
          (store_write && store_address == {buffer[0], index[4:0]}) ||
          (!takeover[buffer] && !(store_read && read_buffer == buffer[0] && read_slot == index[4:0]) &&
           (written[buffer][index] || restore_mask[buffer][index]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      newer   <= 1'b0;
    end else begin
      written <= written_next;
      newer   <= newer_next;
    end
  end

  assign newer_next = takeover[1] ? 1'b1 : takeover[0] ? 1'b0 : newer;

  // candidates for the next edge
  // The running grid visits on the next edge only if no frame start is seen now and the
  // phase is odd, and then this edge reads no visit and restores nothing, so its candidate
  // needs only the flags and this edge's store write and takeover. A relock visit of slot 1
  // also finds a slot whose visit is in flight and will be cancelled by that frame start,
  // unless its buffer has been taken over since.
  assign keep_slot_odd  = phase[5:1] + 5'd1;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      keep_flags[buffer]   = ~frame_start & phase[0] &
        ((store_write & store_address == {buffer[0], keep_slot_odd}) |
         (~takeover[buffer] & written[buffer][keep_slot_odd]));
      relock_flags[buffer] = written_next[buffer][1] |
        (store_read & read_slot == 5'd1 & read_buffer == buffer[0] & ~takeover[buffer]);
      for (int k = 0; k < 2; k++) begin
        relock_flags[buffer] = relock_flags[buffer] |
          (stage_valid[k] & record_slot[k] == 5'd1 & record_buffer[k] == buffer[0] &
           ~record_reuse[k] & ~takeover[buffer]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_pending   <= 1'b0;
      relock_pending <= 1'b0;
    end else begin
      keep_pending   <= |keep_flags;
      relock_pending <= |relock_flags;
    end
  end

  always_ff @(posedge clk) begin
    keep_slot     <= keep_slot_odd;
    keep_buffer   <= older_buffer(keep_flags, newer_next);
    relock_buffer <= older_buffer(relock_flags, newer_next);
  end

  // gradient shift 4 + m - sh, beyond 17 every delta rounds to zero
  assign shift_total   = 6'd4 + {2'b00, step} - {{2{buffer_shift[read_buffer][3]}}, buffer_shift[read_buffer]};
  assign shift_clamped = shift_total > 6'd17 ? 5'd17 : shift_total[4:0];

  // visit records, stage k holds the visit k edges old
  fdeq_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (store_read),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_slot   <= read_slot;
    visit_buffer <= read_buffer;
    visit_reuse  <= takeover[read_buffer];
    visit_group  <= buffer_group[read_buffer];
    visit_shift  <= shift_clamped;
    visit_age    <= buffer_age[read_buffer];
    visit_stored <= slot_stored[read_slot];
  end

  assign record_slot[0] = visit_slot;
  assign record_slot[1] = stage_slot[1];
  assign record_slot[2] = stage_slot[2];
  assign record_buffer  = {stage_buffer[2], stage_buffer[1], visit_buffer};
  assign record_reuse   = {stage_reuse[2], stage_reuse[1], visit_reuse};

  // age check, 1 <= A + w <= 4
  // A takeover on the edge of a visit of slot 0 overwrites the slot as it is read, so that
  // visit is dropped and counted.
  assign age_total = {1'b0, visit_age} + {3'b000, visit_stored};
  assign apply_now = age_total != 4'd0 && age_total <= 4'd4 && !(visit_reuse && visit_slot == 5'd0);

  // cancelled visits
  // A frame start seen in this cycle cancels the visits read on this edge and the two
  // before, except slot 0 one edge before, which the new frame's grid keeps. A cancelled
  // slot is pending again unless the relock visit takes it on this edge, or its buffer has
  // been taken over, in which case it is dropped.
  assign kill[0] = frame_start;
  assign kill[1] = frame_start & (stage_slot[1] != 5'd0);
  assign kill[2] = frame_start;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      consumed[k]  = store_read & read_slot == record_slot[k] & read_buffer == record_buffer[k] & ~record_reuse[k];
      reused[k]    = record_reuse[k] | takeover[record_buffer[k]];
      restore[k]   = stage_valid[k] & kill[k] & ~consumed[k] & ~reused[k];
      kill_drop[k] = stage_valid[k] & kill[k] & ~consumed[k] & reused[k];
    end
  end

  assign age_drop = stage_valid[2] & ~stage_apply[2] & ~kill[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_apply <= '0;
    end else begin
      stage_valid[0]   <= store_read;
      stage_valid[1]   <= stage_valid[0] & ~kill[0];
      stage_valid[2]   <= stage_valid[1] & ~kill[1];
      stage_apply[1]   <= stage_valid[0] & apply_now & ~kill[0];
      stage_apply[2]   <= stage_apply[1] & ~kill[1];
      stage_apply[3]   <= stage_apply[2] & ~kill[2];
      stage_apply[6:4] <= stage_apply[5:3];
    end
  end

  fdeq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((|stage_valid) | (|stage_apply[5:3])),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    stage_buffer[1] <= visit_buffer;
    stage_reuse[1]  <= visit_reuse | takeover[visit_buffer];
    stage_slot[1]   <= visit_slot;
    stage_group[1]  <= visit_group;
    stage_shift[1]  <= visit_shift;
    stage_buffer[2] <= stage_buffer[1];
    stage_reuse[2]  <= stage_reuse[1] | takeover[stage_buffer[1]];
    for (int k = 2; k < STAGES; k++) begin
      stage_slot[k]  <= stage_slot[k-1];
      stage_group[k] <= stage_group[k-1];
    end
    for (int k = 2; k < 5; k++) begin
      stage_shift[k] <= stage_shift[k-1];
    end
  end

  // dropped slots, one err_drop cycle for each
  // A takeover can drop up to 32 slots on one edge, so the drops queue in a count. The
  // count stays below 127, because every slot is dropped at most once and the queue
  // drains one slot a cycle while the store writes at most one slot every two.
  always_comb begin
    replaced = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (takeover[buffer]) begin
        for (int index = 0; index < 32; index++) begin
          replaced[index] = written[buffer][index] &
            ~(store_read & read_buffer == buffer[0] & read_slot == index[4:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced_slots <= '0;
    end else begin
      replaced_slots <= replaced;
    end
  end

  // replaced slots counted by quarters, a cycle each for the count and the sum
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      replaced_part[quarter] = '0;
      for (int index = 0; index < 8; index++) begin
        replaced_part[quarter] = replaced_part[quarter] + {3'd0, replaced_slots[8*quarter+index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced_count <= '0;
    end else begin
      replaced_count <= replaced_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_backlog <= '0;
      err_drop     <= 1'b0;
    end else begin
      drop_backlog <= drop_backlog
                      + {3'd0, replaced_count[0]} + {3'd0, replaced_count[1]}
                      + {3'd0, replaced_count[2]} + {3'd0, replaced_count[3]}
                      + {6'd0, age_drop} + {6'd0, kill_drop[0]} + {6'd0, kill_drop[1]} + {6'd0, kill_drop[2]}
                      - {6'd0, drop_backlog != 7'd0};
      err_drop     <= drop_backlog != 7'd0;
    end
  end

  // store words, and the operands of step 0 straight from the stores
  fdeq_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    error_hold <= error_word;
    input_hold <= input_word;
  end

  fdeq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // operands, step 0 from the store outputs and step 1 from the held words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  operand_step;
    logic [GROUP_BITS-1:0] operand_group;
    logic [63:0]           error_source;
    logic [63:0]           input_source;
    logic [1:0]            term;
    logic                  side;
    logic                  part;

    assign operand_step  = ~stage_valid[0];
    assign operand_group = operand_step ? stage_group[1] : visit_group;
    assign error_source  = operand_step ? error_hold : error_word;
    assign input_source  = operand_step ? input_hold : input_word;

    assign term = lane_term(operand_group, lane / 2 == 1);
    assign side = lane_side(operand_group[0], operand_step);
    assign part = lane_output(lane % 2 == 1, operand_step);

    always_ff @(posedge operand_clk) begin
      operand_error[lane] <= error_source[{side, part, 4'b0000} +: 16];
      operand_input[lane] <= input_source[{term[1] ^ side, term[0], 4'b0000} +: 16];
    end

    fdeq_complex_multiplier #(
      .COEFFICIENT_WIDTH (8)
    ) u_multiplier (
      .coefficient_real (operand_error[lane][7:0]),
      .coefficient_imag (operand_error[lane][15:8]),
      .data_real        (operand_input[lane][7:0]),
      .data_imag        (operand_input[lane][15:8]),
      .real_real        (product_next[lane][0]),
      .imag_imag        (product_next[lane][1]),
      .real_imag        (product_next[lane][2]),
      .imag_real        (product_next[lane][3])
    );
  end

  // products, step 0 two edges after the visit and step 1 the next
  fdeq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[1] | stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // gradient sums with the rounding constant, conjugates folded in
  assign sum_group = stage_apply[3] ? stage_group[3] : stage_group[2];
  assign sum_shift = stage_apply[3] ? stage_shift[3] : stage_shift[2];
  assign round     = sum_shift == 5'd0 ? 18'sd0 : 18'sd1 <<< (sum_shift - 5'd1);

  fdeq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_apply[2] | stage_apply[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_term(sum_group, lane / 2 == 1) >= 2'd2) begin
        sum_real[lane] <= 18'(product[lane][0]) - 18'(product[lane][1]) + round;
        sum_imag[lane] <= 18'(product[lane][2]) + 18'(product[lane][3]) + round;
      end else begin
        sum_real[lane] <= 18'(product[lane][0]) + 18'(product[lane][1]) + round;
        sum_imag[lane] <= 18'(product[lane][3]) - 18'(product[lane][2]) + round;
      end
    end
  end

  // rounding shift
  assign delta_shift = stage_apply[4] ? stage_shift[4] : stage_shift[3];

  fdeq_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (stage_apply[3] | stage_apply[4]),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      delta_real_wide[lane] = sum_real[lane] >>> delta_shift;
      delta_imag_wide[lane] = sum_imag[lane] >>> delta_shift;
    end
  end

  always_ff @(posedge delta_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      delta_real[lane] <= delta_real_wide[lane][16:0];
      delta_imag[lane] <= delta_imag_wide[lane][16:0];
    end
  end

  // new tap words
  if (UPDATE_FRAMES == 8) begin : g_single
    // One multiplier does x then y, so the y delta comes a cycle after the x delta and
    // the group's side is written on the seventh edge after the visit.
    logic        hold_clk;
    logic [16:0] delta_real_hold;
    logic [16:0] delta_imag_hold;
    logic [63:0] old_hold;
    logic [63:0] old_word;

    fdeq_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (stage_apply[4]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      delta_real_hold <= delta_real[0];
      delta_imag_hold <= delta_imag[0];
      old_hold        <= tap_word[write_macro(stage_group[4], 1'b0)];
    end

    assign old_word = stage_group[5][0] ? tap_word[write_macro(stage_group[5], 1'b0)] : old_hold;

    fdeq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (stage_apply[5]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      new_word[0][15:0]  <= add_saturate(old_word[15:0], delta_real_hold);
      new_word[0][31:16] <= add_saturate(old_word[31:16], delta_imag_hold);
      new_word[0][47:32] <= add_saturate(old_word[47:32], delta_real[0]);
      new_word[0][63:48] <= add_saturate(old_word[63:48], delta_imag[0]);
    end

    fdeq_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (stage_apply[6]),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );
  end else begin : g_pair
    logic [GROUP_BITS-1:0] word_group;

    assign word_group = stage_apply[5] ? stage_group[5] : stage_group[4];

    fdeq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (stage_apply[4] | stage_apply[5]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
        new_word[write_lane][15:0]  <= add_saturate(tap_word[write_macro(word_group, write_lane[0])][15:0], delta_real[2*write_lane]);
        new_word[write_lane][31:16] <= add_saturate(tap_word[write_macro(word_group, write_lane[0])][31:16], delta_imag[2*write_lane]);
        new_word[write_lane][47:32] <= add_saturate(tap_word[write_macro(word_group, write_lane[0])][47:32], delta_real[2*write_lane+1]);
        new_word[write_lane][63:48] <= add_saturate(tap_word[write_macro(word_group, write_lane[0])][63:48], delta_imag[2*write_lane+1]);
      end
    end

    fdeq_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (stage_apply[5] | stage_apply[6]),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );
  end

  // the word of each write stays one more cycle for a read on the same edge
  always_ff @(posedge written_clk) begin
    written_word <= new_word;
  end

  // halves still to be written, per side, write lane and half
  // A preset or tap write that lands on the word after its read clears the half it writes.
  always_comb begin
    for (int k = 3; k < 6; k++) begin
      for (int side = 0; side < 2; side++) begin
        for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
          for (int half = 0; half < 2; half++) begin
            logic [1:0] macro;
            macro = write_macro(stage_group[k], write_lane[0]);
            live_next[k+1][side][write_lane][half] = stage_live[k][side][write_lane][half] &
              ~(cancel_window(k, side) && other_write[macro] && other_half[macro][half] &&
                other_word[macro] == {stage_slot[k], side[0]});
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 3; k < 7; k++) begin
        stage_live[k] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
          stage_live[3][side][write_lane] <= {2{stage_apply[2] & ~kill[2] &
            ((UPDATE_FRAMES != 8) || stage_group[2][0] == side[0])}};
        end
      end
      for (int k = 4; k < 7; k++) begin
        stage_live[k] <= live_next[k];
      end
    end
  end

  // write port, registered one edge ahead
  always_comb begin
    tap_write_next  = '0;
    write_half_next = '0;
    if (UPDATE_FRAMES == 8) begin
      write_word_next = {stage_slot[5], stage_group[5][0]};
      write_half_next[write_macro(stage_group[5], 1'b0)] = live_next[6][stage_group[5][0]][0];
    end else if (|live_next[5][0]) begin
      write_word_next = {stage_slot[4], 1'b0};
      for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
        write_half_next[write_macro(stage_group[4], write_lane[0])] = live_next[5][0][write_lane];
      end
    end else begin
      write_word_next = {stage_slot[5], 1'b1};
      for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
        write_half_next[write_macro(stage_group[5], write_lane[0])] = live_next[6][1][write_lane];
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      tap_write_next[macro] = |write_half_next[macro];
    end
  end

  // the halves are zero outside a write, because the tap bank ORs them into the mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write      <= '0;
      tap_write_half <= '0;
    end else begin
      tap_write      <= tap_write_next;
      tap_write_half <= write_half_next;
    end
  end

  always_ff @(posedge clk) begin
    tap_write_word <= write_word_next;
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      tap_write_data[macro]   = new_word[(WRITE_LANES == 2) ? macro % 2 : 0];
      tap_written_data[macro] = written_word[(WRITE_LANES == 2) ? macro % 2 : 0];
    end
  end

  // own reads of the tap bank, registered one edge ahead
  // Side 0 is read three edges after the visit and side 1 four. The filter's read takes
  // the port when it reads too, and then it reads the same word.
  always_comb begin
    logic read_first;
    logic read_second;
    logic [GROUP_BITS-1:0] read_group;
    read_first  = stage_apply[1] & ~kill[1] & ((UPDATE_FRAMES != 8) || !stage_group[1][0]);
    read_second = stage_apply[2] & ~kill[2] & ((UPDATE_FRAMES != 8) || stage_group[2][0]);
    read_group  = read_first ? stage_group[1] : stage_group[2];
    tap_read_word_next = read_first ? {stage_slot[1], 1'b0} : {stage_slot[2], 1'b1};
    tap_read_next = '0;
    for (int write_lane = 0; write_lane < WRITE_LANES; write_lane++) begin
      tap_read_next[write_macro(read_group, write_lane[0])] = read_first | read_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read <= '0;
    end else begin
      tap_read <= tap_read_next;
    end
  end

  always_ff @(posedge clk) begin
    tap_read_word <= tap_read_word_next;
  end

endmodule

module fdeq_energy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_present,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [3:0]   beat_frame,
  input  logic [255:0] beat_data,
  output logic [25:0]  energy,
  output logic [3:0]   energy_frame,
  output logic         energy_seen
);

  // a byte is split as x = 16h + l (h signed, l unsigned), so x^2 = 256h^2 + l^2 + 32hl
  // the three kinds of term are summed apart and weighted once per beat, which keeps every
  // product at 4 bits and every carry chain short

  localparam int STAGES = 5;

  logic pair_clk;
  logic group_clk;
  logic beat_clk;
  logic weight_clk;
  logic low_clk;
  logic high_clk;
  logic result_clk;

  logic [15:0][7:0]          pair_high;
  logic [15:0][8:0]          pair_low;
  logic [15:0][8:0]          pair_cross;
  logic [15:0][7:0]          pair_high_q;
  logic [15:0][8:0]          pair_low_q;
  logic [15:0][8:0]          pair_cross_q;
  logic [3:0][9:0]           group_high;
  logic [3:0][10:0]          group_low;
  logic [3:0][10:0]          group_cross;
  logic [3:0][9:0]           group_high_q;
  logic [3:0][10:0]          group_low_q;
  logic [3:0][10:0]          group_cross_q;
  logic [11:0]               beat_high_q;
  logic [12:0]               beat_low_q;
  logic [12:0]               beat_cross_q;
  logic [19:0]               beat_energy_q;
  logic [13:0]               low_next;
  logic [12:0]               high_next;
  logic [12:0]               total_low;
  logic                      total_carry;
  logic [12:0]               total_high;
  logic [6:0]                beat_upper_q;
  logic                      result_load;

  logic [STAGES:1]           stage_valid;
  logic [STAGES:1]           stage_first;
  logic [STAGES:1]           stage_last;
  logic [STAGES:1][3:0]      stage_frame;

  // four operands in carry-save form, leaving one carry chain
  // sums are taken modulo 2^20, which every result here fits, negative terms included
  function automatic logic [19:0] add_four(input logic [19:0] first, input logic [19:0] second,
                                           input logic [19:0] third, input logic [19:0] fourth);
    logic [19:0] sum_upper;
    logic [19:0] carry_upper;
    logic [19:0] sum_lower;
    logic [19:0] carry_lower;
    sum_upper = first ^ second ^ third;
    carry_upper = ((first & second) | (first & third) | (second & third)) << 1;
    sum_lower = sum_upper ^ carry_upper ^ fourth;
    carry_lower = ((sum_upper & carry_upper) | (sum_upper & fourth) | (carry_upper & fourth)) << 1;
    return sum_lower + carry_lower;
  endfunction

  // stage controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], beat_valid};
      stage_first <= {stage_first[STAGES-1:1], beat_first};
      stage_last <= {stage_last[STAGES-1:1], beat_last};
    end
  end

  // terms of each complex error (real byte, imaginary byte)
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic signed [3:0] real_high;
      logic signed [3:0] imag_high;
      logic [3:0]        real_low;
      logic [3:0]        imag_low;
      real_high = beat_data[16*p+4 +: 4];
      real_low = beat_data[16*p +: 4];
      imag_high = beat_data[16*p+12 +: 4];
      imag_low = beat_data[16*p+8 +: 4];
      pair_high[p] = 8'(9'(real_high * real_high + imag_high * imag_high));
      pair_low[p] = 9'(real_low * real_low) + 9'(imag_low * imag_low);
      pair_cross[p] = 9'(real_high * $signed({1'b0, real_low}) + imag_high * $signed({1'b0, imag_low}));
    end
  end

  fdeq_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (beat_present),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_high_q <= pair_high;
    pair_low_q <= pair_low;
    pair_cross_q <= pair_cross;
    stage_frame[1] <= beat_frame;
  end

  // four complex errors at a time
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_high[g] = 10'(add_four(20'(pair_high_q[4*g]), 20'(pair_high_q[4*g+1]),
                                   20'(pair_high_q[4*g+2]), 20'(pair_high_q[4*g+3])));
      group_low[g] = 11'(add_four(20'(pair_low_q[4*g]), 20'(pair_low_q[4*g+1]),
                                  20'(pair_low_q[4*g+2]), 20'(pair_low_q[4*g+3])));
      group_cross[g] = 11'(add_four(20'($signed(pair_cross_q[4*g])), 20'($signed(pair_cross_q[4*g+1])),
                                    20'($signed(pair_cross_q[4*g+2])), 20'($signed(pair_cross_q[4*g+3]))));
    end
  end

  fdeq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_high_q <= group_high;
    group_low_q <= group_low;
    group_cross_q <= group_cross;
    stage_frame[2] <= stage_frame[1];
  end

  // whole beat
  fdeq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_high_q <= 12'(add_four(20'(group_high_q[0]), 20'(group_high_q[1]), 20'(group_high_q[2]), 20'(group_high_q[3])));
    beat_low_q <= 13'(add_four(20'(group_low_q[0]), 20'(group_low_q[1]), 20'(group_low_q[2]), 20'(group_low_q[3])));
    beat_cross_q <= 13'(add_four(20'($signed(group_cross_q[0])), 20'($signed(group_cross_q[1])),
                                 20'($signed(group_cross_q[2])), 20'($signed(group_cross_q[3]))));
    stage_frame[3] <= stage_frame[2];
  end

  // weighted beat sum
  fdeq_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    beat_energy_q <= add_four({beat_high_q, 8'd0}, 20'(beat_low_q), 20'($signed(beat_cross_q) * 32), 20'd0);
    stage_frame[4] <= stage_frame[3];
  end

  // frame total, with the lower half one cycle ahead of the upper half so that no carry runs
  // through all 26 bits
  assign low_next = {1'b0, stage_first[4] ? 13'd0 : total_low} + {1'b0, beat_energy_q[12:0]};
  assign high_next = (stage_first[5] ? 13'd0 : total_high) + 13'(beat_upper_q) + 13'(total_carry);

  fdeq_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    total_low <= low_next[12:0];
    total_carry <= low_next[13];
    beat_upper_q <= beat_energy_q[19:13];
    stage_frame[5] <= stage_frame[4];
  end

  fdeq_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    total_high <= high_next;
  end

  // the reset needs the clock, so it opens the gate too
  assign result_load = stage_last[5] | ~rst_n;

  fdeq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      energy <= 26'd0;
      energy_frame <= 4'd0;
      energy_seen <= 1'b0;
    end else begin
      energy <= {high_next, total_low};
      energy_frame <= stage_frame[5];
      energy_seen <= 1'b1;
    end
  end

endmodule

module fdeq_tap_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             filter_read,
  input  logic [5:0]       filter_word,
  input  logic [3:0]       update_read,
  input  logic [5:0]       update_read_word,
  input  logic [3:0]       update_write,
  input  logic [5:0]       update_write_word,
  input  logic [3:0][1:0]  update_half,
  input  logic [3:0][63:0] update_data,
  input  logic [3:0][63:0] update_written,
  input  logic [3:0]       access_read,
  input  logic [3:0]       access_steal,
  input  logic [3:0]       access_write,
  input  logic [5:0]       access_word,
  input  logic             access_half,
  input  logic [63:0]      access_data,
  input  logic             preset_write,
  input  logic [5:0]       preset_word,
  output logic [3:0][63:0] tap_word,
  output logic [3:0][63:0] read_value,
  output logic [3:0]       mirror_valid,
  output logic [3:0]       read_enable,
  output logic [3:0][5:0]  read_word,
  output logic [3:0]       other_write,
  output logic [3:0][5:0]  other_word,
  output logic [3:0][1:0]  other_half
);

  localparam logic [1:0] FROM_PRESET = 2'd0;
  localparam logic [1:0] FROM_UPDATE = 2'd1;
  localparam logic [1:0] FROM_ACCESS = 2'd2;

  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_word;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;
  logic [3:0]       read_done;
  logic [3:0]       collision;
  logic [3:0]       forward;
  logic [3:0][1:0]  forward_source;
  logic [3:0][1:0]  write_half;
  logic [3:0][1:0]  forward_half;
  logic [3:0][63:0] forward_mask;
  logic [3:0][63:0] read_data;
  logic [3:0][63:0] tap_next;
  logic [3:0][63:0] written;
  logic [3:0]       mirror_read;
  logic [3:0][1:0]  mirror_half;
  logic [3:0][63:0] mirror_mask;
  logic [3:0]       mirror_clk;
  logic [3:0]       stolen;
  logic [3:0][63:0] mirror;
  logic [3:0][63:0] mirror_kept;
  logic [3:0][63:0] identity;
  logic [3:0]       tap_clk;
  logic [63:0]      tap_0;
  logic [63:0]      tap_1;
  logic [63:0]      tap_2;
  logic [63:0]      tap_3;

  // identity taps, x tap of term 0 and y tap of term 1 at unity gain
  assign identity[0] = 64'h0000_0000_0000_4000;
  assign identity[1] = 64'h0000_4000_0000_0000;
  assign identity[2] = 64'h0;
  assign identity[3] = 64'h0;

  // port selection
  // Every requester registers its enable one edge ahead, so the macro enables are an OR of
  // flops apart from the filter's. The filter, then the gradient unit, then the tap access
  // unit take the read address, and the preset, then an update, then the tap access unit
  // take the write port. Readers that meet always want the same word. An update that meets
  // the preset is discarded, and a tap write that meets it is tried again. A tap read that
  // steals the edge after a frame's first beat takes the read address before all of them,
  // and the readers of word 0 on that edge get the copy of word 0 instead.
  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    assign read_enable[macro] = filter_read | update_read[macro] | access_read[macro];

    always_comb begin
      if (access_steal[macro]) begin
        read_word[macro] = access_word;
      end else if (filter_read) begin
        read_word[macro] = filter_word;
      end else if (update_read[macro]) begin
        read_word[macro] = update_read_word;
      end else begin
        read_word[macro] = access_word;
      end
    end

    assign other_write[macro] = preset_write | access_write[macro];
    assign other_word[macro]  = preset_write ? preset_word : access_word;
    assign other_half[macro]  = preset_write ? 2'b11 : {access_half, ~access_half};

    assign write_enable[macro] = preset_write | update_write[macro] | access_write[macro];

    always_comb begin
      if (preset_write) begin
        write_word[macro] = preset_word;
        write_data[macro] = identity[macro];
      end else if (update_write[macro]) begin
        write_word[macro] = update_write_word;
        write_data[macro] = update_data[macro];
      end else begin
        write_word[macro] = access_word;
        write_data[macro] = access_data;
      end
    end

    // Only one writer drives a macro, apart from a preset that writes every bit, so the
    // halves need no priority and stay a short OR of flops for their 32 loads each.
    assign write_half[macro] = {2{preset_write}} | update_half[macro] |
                               ({2{access_write[macro]}} & {access_half, ~access_half});

    assign write_mask[macro]   = {{32{write_half[macro][1]}}, {32{write_half[macro][0]}}};
    assign forward_mask[macro] = {{32{forward_half[macro][1]}}, {32{forward_half[macro][0]}}};

    assign collision[macro] = read_enable[macro] & write_enable[macro] & (read_word[macro] == write_word[macro]);
  end

  // forwarding of a write that meets a read of the same word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done    <= '0;
      forward      <= '0;
      mirror_read  <= '0;
      mirror_half  <= '0;
      stolen       <= '0;
    end else begin
      read_done <= read_enable;
      forward   <= collision;
      for (int macro = 0; macro < 4; macro++) begin
        mirror_read[macro]  <= read_enable[macro] & (read_word[macro] == 6'd0);
        mirror_half[macro]  <= write_enable[macro] && write_word[macro] == 6'd0 ? write_half[macro] : 2'b00;
        stolen[macro]       <= access_steal[macro] & (filter_read | update_read[macro]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      forward_half[macro] <= write_half[macro];
      if (preset_write) begin
        forward_source[macro] <= FROM_PRESET;
      end else if (update_write[macro]) begin
        forward_source[macro] <= FROM_UPDATE;
      end else begin
        forward_source[macro] <= FROM_ACCESS;
      end
    end
  end

  // A masked update leaves the half that a tap write cancelled, and that half still holds
  // the tap access unit's data, so it completes the forwarded word. A tap write never meets
  // a read of its own word.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      if (!forward[macro]) begin
        read_value[macro] = read_data[macro];
      end else if (forward_source[macro] == FROM_PRESET) begin
        read_value[macro] = identity[macro];
      end else if (forward_source[macro] == FROM_UPDATE) begin
        read_value[macro] = (update_written[macro] & forward_mask[macro]) | (access_data & ~forward_mask[macro]);
      end else begin
        read_value[macro] = (access_data & forward_mask[macro]) | (read_data[macro] & ~forward_mask[macro]);
      end
    end
  end

  // copy of word 0 of each macro
  // It takes every read of word 0 and every write to it, so that after the first of them it
  // holds the word as a read on the edge before would return it. The copy is loaded one edge
  // after the event and a write of the edge before is laid over it where the copy is read.
  for (genvar macro = 0; macro < 4; macro++) begin : g_mirror
    always_comb begin
      if (forward_source[macro] == FROM_PRESET) begin
        written[macro] = identity[macro];
      end else if (forward_source[macro] == FROM_UPDATE) begin
        written[macro] = update_written[macro];
      end else begin
        written[macro] = access_data;
      end
    end

    assign mirror_mask[macro] = {{32{mirror_half[macro][1]}}, {32{mirror_half[macro][0]}}};
    assign mirror_kept[macro] = (written[macro] & mirror_mask[macro]) | (mirror[macro] & ~mirror_mask[macro]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mirror_valid[macro] <= 1'b0;
      end else if (mirror_read[macro] || &mirror_half[macro]) begin
        mirror_valid[macro] <= 1'b1;
      end
    end

    fdeq_clock_gate u_mirror_gate (
      .clk         (clk),
      .enable      (mirror_read[macro] | (|mirror_half[macro])),
      .test_enable (scan_en),
      .gated_clk   (mirror_clk[macro])
    );

    always_ff @(posedge mirror_clk[macro]) begin
      mirror[macro] <= mirror_read[macro] ? read_value[macro] : mirror_kept[macro];
    end

    // the filter and the gradient unit read the copy on an edge that a tap read stole
    assign tap_next[macro] = stolen[macro] ? mirror_kept[macro] : read_value[macro];
  end

  // tap macros
  fdeq_regfile_64x64 u_tap_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_word[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_word[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  fdeq_regfile_64x64 u_tap_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_word[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_word[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  fdeq_regfile_64x64 u_tap_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_word[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_word[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  fdeq_regfile_64x64 u_tap_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_word[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_word[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  // tap registers, loaded the cycle after each read
  fdeq_clock_gate u_tap_gate_0 (
    .clk         (clk),
    .enable      (read_done[0]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk[0])
  );

  fdeq_clock_gate u_tap_gate_1 (
    .clk         (clk),
    .enable      (read_done[1]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk[1])
  );

  fdeq_clock_gate u_tap_gate_2 (
    .clk         (clk),
    .enable      (read_done[2]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk[2])
  );

  fdeq_clock_gate u_tap_gate_3 (
    .clk         (clk),
    .enable      (read_done[3]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk[3])
  );

  assign tap_word = {tap_3, tap_2, tap_1, tap_0};

  always_ff @(posedge tap_clk[0]) begin
    tap_0 <= tap_next[0];
  end

  always_ff @(posedge tap_clk[1]) begin
    tap_1 <= tap_next[1];
  end

  always_ff @(posedge tap_clk[2]) begin
    tap_2 <= tap_next[2];
  end

  always_ff @(posedge tap_clk[3]) begin
    tap_3 <= tap_next[3];
  end

endmodule

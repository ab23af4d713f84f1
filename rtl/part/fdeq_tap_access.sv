module fdeq_tap_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tap_valid,
  input  logic             tap_write,
  input  logic             tap_preset,
  input  logic [8:0]       tap_index,
  input  logic [31:0]      tap_wdata,
  output logic             tap_done,
  output logic [31:0]      tap_rdata,
  output logic             preset_write,
  output logic [5:0]       preset_word,
  output logic [3:0]       access_read,
  output logic [3:0]       access_steal,
  output logic [3:0]       access_write,
  output logic [5:0]       access_word,
  output logic             access_half,
  output logic [63:0]      access_data,
  input  logic             pair_done,
  input  logic [4:0]       pair_slot,
  input  logic             pair_next,
  input  logic [4:0]       pair_next_slot,
  input  logic [3:0]       update_read_next,
  input  logic [5:0]       update_read_word_next,
  input  logic [3:0]       update_write_next,
  input  logic             frame_start,
  input  logic [3:0]       mirror_valid,
  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_word,
  input  logic [3:0][63:0] read_value
);

  typedef enum logic [2:0] {
    IDLE,
    SEEK,
    FLIGHT,
    CAPTURE,
    STORE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_valid;
  logic        request_preset;
  logic [8:0]  request_index;
  logic [31:0] request_data;
  logic        preset_run;
  logic [5:0]  preset_count;
  logic        preset_next;
  logic        access_write_next;
  logic [1:0]  access_macro;
  logic        load;
  logic        served;
  logic        stored;
  logic        read_clash;
  logic [1:0]  seek_macro;
  logic [5:0]  seek_word;
  logic        steal_next;
  logic [8:0]  index;
  logic        write;
  logic [31:0] data;

  // input registers, nothing ahead of them but the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_preset <= 1'b0;
    end else begin
      request_valid  <= tap_valid;
      request_preset <= tap_preset;
    end
  end

  always_ff @(posedge clk) begin
    write <= tap_write;
    index <= tap_index;
    data  <= tap_wdata;
  end

  // identity preset, word j of every macro on the j-th cycle after the request
  assign preset_write = request_preset | preset_run;
  assign preset_word  = request_preset ? 6'd0 : preset_count;
  assign preset_next  = request_preset | (preset_run & ~(&preset_count));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_run   <= 1'b0;
      preset_count <= '0;
    end else if (request_preset) begin
      preset_run   <= 1'b1;
      preset_count <= 6'd1;
    end else if (preset_run) begin
      preset_count <= preset_count + 6'd1;
      if (&preset_count) begin
        preset_run <= 1'b0;
      end
    end
  end

  // request
  assign load = state == IDLE && request_valid;

  always_ff @(posedge clk) begin
    if (load) begin
      request_index <= index;
      request_data  <= data;
    end
  end

  assign access_macro = request_index[8:7];
  assign access_word  = request_index[6:1];
  assign access_half  = request_index[0];

  // The write data stays here until the next request, and the tap bank relies on that to
  // complete a gradient word whose other half this write cancelled.
  assign access_data = {request_data, request_data};

  // reads, served by any read of the word once no preset runs, a stolen edge included
  assign served = state == SEEK && !preset_write && read_enable[access_macro] && read_word[access_macro] == access_word;

  // A frame's filter reads take the read port on every edge of its beats, so a word that no
  // frame reaches is never read while frames follow each other with no idle edge. The edge
  // after a frame's first beat is the one edge on which the filter can read only word 0, and
  // the tap bank holds a copy of word 0 of every macro. On that edge the tap bank gives the
  // seeking read the macro's port and the filter and the gradient unit the copy, so a read is
  // served within one frame start of its request. The gradient unit keeps the port when it
  // reads another word on that edge, and a preset keeps every word.
  assign seek_macro = load ? index[8:7] : access_macro;
  assign seek_word  = load ? index[6:1] : access_word;
  assign steal_next = state_next == SEEK && frame_start && mirror_valid[seek_macro] &&
                      seek_word != 6'd0 && !preset_next &&
                      !(update_read_next[seek_macro] && update_read_word_next != 6'd0);

  // writes, to a cycle in which neither the preset nor an update writes the macro and no
  // read takes the word, so that a read never meets a half-word write
  assign read_clash = (pair_done && {pair_slot, 1'b1} == access_word) ||
                      (pair_next && {pair_next_slot, 1'b0} == access_word) ||
                      (update_read_next[access_macro] && update_read_word_next == access_word);
  assign stored     = state == STORE && access_write[access_macro] && !preset_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_valid) begin
          state_next = write ? STORE : SEEK;
        end
      end
      SEEK: begin
        if (served) begin
          state_next = FLIGHT;
        end
      end
      FLIGHT: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        state_next = IDLE;
      end
      STORE: begin
        if (stored) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign access_write_next = state == STORE && !stored && !preset_next &&
                             !update_write_next[access_macro] && !read_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_read  <= '0;
      access_steal <= '0;
      access_write <= '0;
      tap_done     <= 1'b0;
      tap_rdata    <= '0;
    end else begin
      state        <= state_next;
      access_read  <= '0;
      access_steal <= '0;
      access_write <= '0;
      tap_done     <= stored || state == CAPTURE;
      if (state_next == SEEK) begin
        access_read[seek_macro] <= 1'b1;
      end
      if (steal_next) begin
        access_steal[seek_macro] <= 1'b1;
      end
      if (access_write_next) begin
        access_write[access_macro] <= 1'b1;
      end
      // the value of the served read, before the tap register can take the filter's copy
      if (state == FLIGHT) begin
        tap_rdata <= access_half ? read_value[access_macro][63:32] : read_value[access_macro][31:0];
      end
    end
  end

endmodule

module fdeq_regfile (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             acknowledge_error,
  output logic [31:0]      acknowledge_rdata,

  output logic             adapt,
  output logic [3:0]       step,
  output logic [3:0]       ref_exp,

  input  logic [31:0]      frame_count,
  input  logic [31:0]      cut_count,
  input  logic [31:0]      accepted_count,
  input  logic [31:0]      rejected_count,
  input  logic [25:0]      energy,
  input  logic [3:0]       energy_frame,
  input  logic             energy_seen,
  input  logic [1:0][2:0]  err_drops,

  output logic [7:0]       relay_valid,
  output logic             relay_write,
  output logic             relay_preset,
  output logic [8:0]       relay_index,
  output logic [31:0]      relay_wdata,
  output logic [7:0]       tap_listen,
  input  logic [1:0]       tap_done,
  input  logic [1:0][31:0] tap_rdata
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_REF_EXP = 10'h001;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h004;
  localparam logic [9:0] WORD_CUT_FRAMES = 10'h005;
  localparam logic [9:0] WORD_ERR_ACCEPTED = 10'h006;
  localparam logic [9:0] WORD_ERR_REJECTED = 10'h007;
  localparam logic [9:0] WORD_ERR_DROPPED = 10'h008;
  localparam logic [9:0] WORD_ERR_ENERGY = 10'h009;
  localparam logic [9:0] WORD_ERR_ENERGY_FRAME = 10'h00a;
  localparam logic [9:0] WORD_TAP_INDEX = 10'h00c;
  localparam logic [9:0] WORD_TAP_DATA = 10'h00d;

  // identity preset, from the write to the last word with margin
  localparam logic [6:0] PRESET_CYCLES = 7'd72;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TAP_QUEUE,
    STATE_TAP_WAIT,
    STATE_FINISH,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic [43:0] request_bus;
  logic [43:0] request_sync;
  logic        request_level;
  logic        request_delayed;
  logic        armed;
  logic        withdrawn;
  logic        busy;

  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_tap;
  logic        access_error;
  logic        word_mapped;
  logic        word_writable;
  logic [31:0] read_value;

  logic [11:0] tap_index;
  logic [2:0]  tap_partition;
  logic        tap_issue;
  logic        tap_served;
  logic        tap_answer;
  logic [31:0] tap_word;
  logic [6:0]  preset_count;
  logic        preset_busy;
  logic        preset_request;
  logic [31:0] dropped_count;
  logic [3:0]  drop_total;
  logic [3:0]  drop_total_q;

  // request fields from pclk
  assign request_bus = {request, request_write, request_address, request_wdata};

  for (genvar i = 0; i < 44; i++) begin : g_request_sync
    fdeq_sync u_sync (
      .clk      (clk),
      .data_in  (request_bus[i]),
      .data_out (request_sync[i])
    );
  end

  assign request_level = request_sync[43];

  // one more stage, so that the fields have settled when the request is seen
  // after a core reset only a low request level arms the side, so that a request still raised
  // from before the reset completes with an error instead of being carried out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_delayed <= request_level;
      if (!request_level) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_delayed) begin
      access_write <= request_sync[42];
      access_word <= request_sync[41:32];
      access_wdata <= request_sync[31:0];
    end
  end

  // address decode
  always_comb begin
    word_mapped = 1'b1;
    word_writable = 1'b0;
    read_value = 32'd0;
    case (access_word)
      WORD_CTRL: begin
        word_writable = 1'b1;
        read_value = {24'd0, step, 2'd0, preset_busy, adapt};
      end
      WORD_REF_EXP: begin
        word_writable = 1'b1;
        read_value = {28'd0, ref_exp};
      end
      WORD_FRAME_COUNT: read_value = frame_count;
      WORD_CUT_FRAMES: read_value = cut_count;
      WORD_ERR_ACCEPTED: read_value = accepted_count;
      WORD_ERR_REJECTED: read_value = rejected_count;
      WORD_ERR_DROPPED: read_value = dropped_count;
      WORD_ERR_ENERGY: read_value = {6'd0, energy};
      WORD_ERR_ENERGY_FRAME: read_value = {23'd0, energy_seen, 4'd0, energy_frame};
      WORD_TAP_INDEX: begin
        word_writable = 1'b1;
        read_value = {20'd0, tap_index};
      end
      WORD_TAP_DATA: word_writable = 1'b1;
      default: word_mapped = 1'b0;
    endcase
  end

  assign access_tap = access_word == WORD_TAP_DATA;
  assign access_error = !word_mapped || (access_write && !word_writable);

  // the rows' tap responses, registered here so that the access sequence stays in this strip
  always_ff @(posedge clk) begin
    tap_answer <= |tap_done;
    tap_word <= tap_rdata[0] | tap_rdata[1];
  end

  // access sequence
  assign tap_partition = tap_index[11:9];
  assign tap_issue = state == STATE_TAP_QUEUE && !preset_busy;
  assign tap_served = state == STATE_TAP_WAIT && tap_answer;
  assign busy = state == STATE_DECODE || state == STATE_TAP_QUEUE || state == STATE_TAP_WAIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_delayed && armed) begin
            state <= STATE_DECODE;
          end else if (request_delayed) begin
            state <= STATE_FINISH;
          end
        end
        STATE_DECODE: begin
          if (access_tap) begin
            state <= STATE_TAP_QUEUE;
          end else begin
            state <= STATE_FINISH;
          end
        end
        STATE_TAP_QUEUE: begin
          if (!preset_busy) begin
            state <= STATE_TAP_WAIT;
          end
        end
        STATE_TAP_WAIT: begin
          if (tap_served) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (request_delayed && !withdrawn) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACKNOWLEDGE: begin
          if (!request_delayed) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase

      // a request dropped by an APB reset is still carried out, without an acknowledge
      if (state == STATE_IDLE) begin
        withdrawn <= 1'b0;
      end else if (busy && !request_delayed) begin
        withdrawn <= 1'b1;
      end
    end
  end

  // response held for the pclk side, not reset so that it stays still under a core reset
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_delayed && !armed) begin
      acknowledge_error <= 1'b1;
      acknowledge_rdata <= 32'd0;
    end else if (state == STATE_DECODE && !access_tap) begin
      acknowledge_error <= access_error;
      acknowledge_rdata <= (access_error || access_write) ? 32'd0 : read_value;
    end else if (tap_served) begin
      acknowledge_error <= 1'b0;
      acknowledge_rdata <= access_write ? 32'd0 : tap_word;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      step <= 4'd8;
      ref_exp <= 4'd0;
    end else if (state == STATE_DECODE && access_write) begin
      if (access_word == WORD_CTRL) begin
        adapt <= access_wdata[0];
        step <= access_wdata[7:4];
      end
      if (access_word == WORD_REF_EXP) begin
        ref_exp <= access_wdata[3:0];
      end
    end
  end

  // tap preset
  assign preset_busy = preset_count != 7'd0;
  assign preset_request = state == STATE_DECODE && access_write && access_word == WORD_CTRL && access_wdata[1] && !preset_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_count <= 7'd0;
    end else if (preset_request) begin
      preset_count <= PRESET_CYCLES;
    end else if (preset_busy) begin
      preset_count <= preset_count - 7'd1;
    end
  end

  // tap index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_index <= 12'd0;
    end else if (state == STATE_DECODE && access_write && access_word == WORD_TAP_INDEX) begin
      tap_index <= access_wdata[11:0];
    end else if (tap_served) begin
      tap_index <= tap_index + 12'd1;
    end
  end

  // tap relay stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 8'd0;
      relay_preset <= 1'b0;
      tap_listen <= 8'd0;
    end else begin
      relay_valid <= tap_issue ? 8'd1 << tap_partition : 8'd0;
      relay_preset <= preset_request;
      if (tap_issue) begin
        tap_listen <= 8'd1 << tap_partition;
      end else if (tap_served) begin
        tap_listen <= 8'd0;
      end
    end
  end

  // fields are steady through the access, so they load every cycle
  always_ff @(posedge clk) begin
    relay_write <= access_write;
    relay_index <= tap_index[8:0];
    relay_wdata <= access_wdata;
  end

  // slots dropped by the age check
  assign drop_total = 4'(err_drops[0]) + 4'(err_drops[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_total_q <= 4'd0;
    end else begin
      drop_total_q <= drop_total;
    end
  end

  fdeq_counter u_dropped_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (drop_total_q),
    .count (dropped_count)
  );

endmodule

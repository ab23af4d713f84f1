module fdeq_part #(
  parameter int UPDATE_FRAMES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [3:0]  in_frame,
  input  logic [3:0]  in_shift,
  input  logic [31:0] in_data,
  input  logic        err_valid,
  input  logic        err_first,
  input  logic        err_buffer,
  input  logic [3:0]  err_frame,
  input  logic [3:0]  err_shift,
  input  logic [2:0]  err_group,
  input  logic [31:0] err_data,
  output logic        err_drop,
  output logic        out_valid,
  output logic [39:0] out_data,
  input  logic [3:0]  cfg_step,
  input  logic        tap_valid,
  input  logic        tap_write,
  input  logic        tap_preset,
  input  logic [8:0]  tap_index,
  input  logic [31:0] tap_wdata,
  output logic        tap_done,
  output logic [31:0] tap_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int GROUP_BITS = (UPDATE_FRAMES == 2) ? 1 : (UPDATE_FRAMES == 4) ? 2 : 3;

  logic                       reset_n;
  logic                       unused;
  logic                       input_write;
  logic [6:0]                 input_write_address;
  logic [63:0]                input_write_data;
  logic [6:0]                 input_read_address;
  logic [63:0]                input_read_data;
  logic                       filter_read;
  logic [5:0]                 filter_word;
  logic [63:0]                pair_data;
  logic [3:0]                 pair_scale;
  logic                       frame_start;
  logic [3:0]                 frame_latest;
  logic [31:0]                slot_stored;
  logic                       pair_done;
  logic [4:0]                 pair_slot;
  logic                       pair_next;
  logic [4:0]                 pair_next_slot;
  logic                       error_write;
  logic [5:0]                 error_write_address;
  logic [63:0]                error_write_data;
  logic [1:0]                 takeover;
  logic [1:0][3:0]            buffer_frame;
  logic [1:0][3:0]            buffer_shift;
  logic [1:0][GROUP_BITS-1:0] buffer_group;
  logic [1:0][2:0]            buffer_age;
  logic                       store_read;
  logic [5:0]                 error_read_address;
  logic [63:0]                error_read_data;
  logic [3:0]                 update_read;
  logic [5:0]                 update_read_word;
  logic [3:0]                 update_read_next;
  logic [5:0]                 update_read_word_next;
  logic [3:0]                 update_write;
  logic [3:0]                 update_write_next;
  logic [5:0]                 update_write_word;
  logic [3:0][1:0]            update_half;
  logic [3:0][63:0]           update_data;
  logic [3:0][63:0]           update_written;
  logic [3:0]                 access_read;
  logic [3:0]                 access_steal;
  logic [3:0]                 access_write;
  logic [5:0]                 access_word;
  logic                       access_half;
  logic [63:0]                access_data;
  logic                       preset_write;
  logic [5:0]                 preset_word;
  logic [3:0][63:0]           tap_word;
  logic [3:0][63:0]           read_value;
  logic [3:0]                 mirror_valid;
  logic [3:0]                 read_enable;
  logic [3:0][5:0]            read_word;
  logic [3:0]                 other_write;
  logic [3:0][5:0]            other_word;
  logic [3:0][1:0]            other_half;

  // local reset, already synchronized by the top
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // pins read only by the flow or by other builds
  assign unused = ^{test_mode, scan_in, err_group};

  fdeq_part_input u_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_frame       (in_frame),
    .in_shift       (in_shift),
    .in_data        (in_data),
    .store_write    (input_write),
    .store_address  (input_write_address),
    .store_data     (input_write_data),
    .filter_read    (filter_read),
    .filter_word    (filter_word),
    .pair_data      (pair_data),
    .pair_scale     (pair_scale),
    .frame_start    (frame_start),
    .frame_latest   (frame_latest),
    .slot_stored    (slot_stored),
    .pair_done      (pair_done),
    .pair_slot      (pair_slot),
    .pair_next      (pair_next),
    .pair_next_slot (pair_next_slot)
  );

  fdeq_regfile_128x64 u_input_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (store_read),
    .read_address  (input_read_address),
    .read_data     (input_read_data),
    .write_enable  (input_write),
    .write_address (input_write_address),
    .write_data    (input_write_data),
    .write_mask    ('1)
  );

  fdeq_tap_bank u_tap_bank (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .filter_read       (filter_read),
    .filter_word       (filter_word),
    .update_read       (update_read),
    .update_read_word  (update_read_word),
    .update_write      (update_write),
    .update_write_word (update_write_word),
    .update_half       (update_half),
    .update_data       (update_data),
    .update_written    (update_written),
    .access_read       (access_read),
    .access_steal      (access_steal),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_half       (access_half),
    .access_data       (access_data),
    .preset_write      (preset_write),
    .preset_word       (preset_word),
    .tap_word          (tap_word),
    .read_value        (read_value),
    .mirror_valid      (mirror_valid),
    .read_enable       (read_enable),
    .read_word         (read_word),
    .other_write       (other_write),
    .other_word        (other_word),
    .other_half        (other_half)
  );

  fdeq_filter u_filter (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .read       (filter_read),
    .read_side  (filter_word[0]),
    .pair_data  (pair_data),
    .pair_scale (pair_scale),
    .tap_word   (tap_word),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  fdeq_error_stage #(
    .GROUP_BITS (GROUP_BITS)
  ) u_error (
    .clk           (clk),
    .rst_n         (reset_n),
    .err_valid     (err_valid),
    .err_first     (err_first),
    .err_buffer    (err_buffer),
    .err_frame     (err_frame),
    .err_shift     (err_shift),
    .err_group     (err_group[GROUP_BITS-1:0]),
    .err_data      (err_data),
    .frame_start   (frame_start),
    .frame_latest  (frame_latest),
    .store_write   (error_write),
    .store_address (error_write_address),
    .store_data    (error_write_data),
    .takeover      (takeover),
    .buffer_frame  (buffer_frame),
    .buffer_shift  (buffer_shift),
    .buffer_group  (buffer_group),
    .buffer_age    (buffer_age)
  );

  fdeq_regfile_64x64 u_error_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (store_read),
    .read_address  (error_read_address),
    .read_data     (error_read_data),
    .write_enable  (error_write),
    .write_address (error_write_address),
    .write_data    (error_write_data),
    .write_mask    ('1)
  );

  fdeq_gradient #(
    .UPDATE_FRAMES (UPDATE_FRAMES)
  ) u_gradient (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .slot_stored        (slot_stored),
    .cfg_step           (cfg_step),
    .store_write        (error_write),
    .store_address      (error_write_address),
    .takeover           (takeover),
    .buffer_frame       (buffer_frame),
    .buffer_shift       (buffer_shift),
    .buffer_group       (buffer_group),
    .buffer_age         (buffer_age),
    .store_read         (store_read),
    .error_address      (error_read_address),
    .error_word         (error_read_data),
    .input_address      (input_read_address),
    .input_word         (input_read_data),
    .err_drop           (err_drop),
    .tap_word           (tap_word),
    .other_write        (other_write),
    .other_word         (other_word),
    .other_half         (other_half),
    .tap_read           (update_read),
    .tap_read_word      (update_read_word),
    .tap_read_next      (update_read_next),
    .tap_read_word_next (update_read_word_next),
    .tap_write          (update_write),
    .tap_write_next     (update_write_next),
    .tap_write_word     (update_write_word),
    .tap_write_half     (update_half),
    .tap_write_data     (update_data),
    .tap_written_data   (update_written)
  );

  fdeq_tap_access u_tap_access (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .tap_valid             (tap_valid),
    .tap_write             (tap_write),
    .tap_preset            (tap_preset),
    .tap_index             (tap_index),
    .tap_wdata             (tap_wdata),
    .tap_done              (tap_done),
    .tap_rdata             (tap_rdata),
    .preset_write          (preset_write),
    .preset_word           (preset_word),
    .access_read           (access_read),
    .access_steal          (access_steal),
    .access_write          (access_write),
    .access_word           (access_word),
    .access_half           (access_half),
    .access_data           (access_data),
    .pair_done             (pair_done),
    .pair_slot             (pair_slot),
    .pair_next             (pair_next),
    .pair_next_slot        (pair_next_slot),
    .update_read_next      (update_read_next),
    .update_read_word_next (update_read_word_next),
    .update_write_next     (update_write_next),
    .frame_start           (frame_start),
    .mirror_valid          (mirror_valid),
    .read_enable           (read_enable),
    .read_word             (read_word),
    .read_value            (read_value)
  );

endmodule

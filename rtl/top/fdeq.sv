module fdeq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [3:0]   in_exponent,
  input  logic [255:0] in_data,

  input  logic         err_valid,
  input  logic         err_first,
  input  logic [3:0]   err_frame,
  input  logic [255:0] err_data,

  output logic         out_valid,
  output logic         out_first,
  output logic [3:0]   out_frame,
  output logic [319:0] out_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;

  logic             in_valid_q;
  logic             in_first_q;
  logic [3:0]       in_exponent_q;
  logic [255:0]     in_data_q;
  logic             err_valid_q;
  logic             err_first_q;
  logic [3:0]       err_frame_q;
  logic [255:0]     err_data_q;

  logic             adapt;
  logic [3:0]       step;
  logic [3:0]       ref_exp;

  logic             beat_valid;
  logic             beat_first;
  logic [3:0]       beat_frame;
  logic [3:0]       beat_shift;
  logic             pair_valid;
  logic             pair_first;
  logic [3:0]       pair_frame;
  logic             error_valid;
  logic             error_first;
  logic             error_buffer;
  logic [3:0]       error_frame;
  logic [3:0]       error_shift;
  logic [2:0]       error_group;
  logic             energy_valid;
  logic             energy_first;
  logic             energy_last;
  logic [3:0]       energy_frame_number;

  logic [31:0]      frame_count;
  logic [31:0]      cut_count;
  logic [31:0]      accepted_count;
  logic [31:0]      rejected_count;
  logic [25:0]      energy;
  logic [3:0]       energy_frame;
  logic             energy_seen;

  logic             request;
  logic             request_write;
  logic [9:0]       request_address;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic             acknowledge_error;
  logic [31:0]      acknowledge_rdata;

  logic [7:0]       relay_valid;
  logic             relay_write;
  logic             relay_preset;
  logic [8:0]       relay_index;
  logic [31:0]      relay_wdata;
  logic [7:0]       tap_listen;
  logic [7:0]       tap_done;
  logic [7:0][31:0] tap_rdata;
  logic [7:0]       err_drop;
  logic [1:0]       return_done;
  logic [1:0][31:0] return_rdata;
  logic [1:0][2:0]  return_drops;

  logic             data_enable;

  logic [7:0]       part_rst_n;
  logic [7:0]       part_in_valid;
  logic [7:0]       part_in_first;
  logic [7:0][3:0]  part_in_frame;
  logic [7:0][3:0]  part_in_shift;
  logic [7:0][31:0] part_in_data;
  logic [7:0]       part_err_valid;
  logic [7:0]       part_err_first;
  logic [7:0]       part_err_buffer;
  logic [7:0][3:0]  part_err_frame;
  logic [7:0][3:0]  part_err_shift;
  logic [7:0][2:0]  part_err_group;
  logic [7:0][31:0] part_err_data;
  logic [7:0]       part_err_drop;
  logic [7:0][39:0] part_out_data;
  logic [7:0][3:0]  part_cfg_step;
  logic [7:0]       part_tap_valid;
  logic [7:0]       part_tap_write;
  logic [7:0]       part_tap_preset;
  logic [7:0][8:0]  part_tap_index;
  logic [7:0][31:0] part_tap_wdata;
  logic [7:0]       part_tap_done;
  logic [7:0][31:0] part_tap_rdata;

  // resets
  fdeq_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  fdeq_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // west port registers
  fdeq_port_west u_port_west (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_exponent   (in_exponent),
    .in_data       (in_data),
    .err_valid     (err_valid),
    .err_first     (err_first),
    .err_frame     (err_frame),
    .err_data      (err_data),
    .in_valid_q    (in_valid_q),
    .in_first_q    (in_first_q),
    .in_exponent_q (in_exponent_q),
    .in_data_q     (in_data_q),
    .err_valid_q   (err_valid_q),
    .err_first_q   (err_first_q),
    .err_frame_q   (err_frame_q),
    .err_data_q    (err_data_q)
  );

  // frame sequencer
  fdeq_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid_q),
    .in_first       (in_first_q),
    .in_exponent    (in_exponent_q),
    .err_valid      (err_valid_q),
    .err_first      (err_first_q),
    .err_frame      (err_frame_q),
    .adapt          (adapt),
    .ref_exp        (ref_exp),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_frame     (beat_frame),
    .beat_shift     (beat_shift),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_frame     (pair_frame),
    .error_valid    (error_valid),
    .error_first    (error_first),
    .error_buffer   (error_buffer),
    .error_frame    (error_frame),
    .error_shift    (error_shift),
    .error_group    (error_group),
    .energy_valid   (energy_valid),
    .energy_first   (energy_first),
    .energy_last    (energy_last),
    .energy_frame   (energy_frame_number),
    .frame_count    (frame_count),
    .cut_count      (cut_count),
    .accepted_count (accepted_count),
    .rejected_count (rejected_count)
  );

  // error-energy monitor
  fdeq_energy u_energy (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_present (err_valid_q),
    .beat_valid   (energy_valid),
    .beat_first   (energy_first),
    .beat_last    (energy_last),
    .beat_frame   (energy_frame_number),
    .beat_data    (err_data_q),
    .energy       (energy),
    .energy_frame (energy_frame),
    .energy_seen  (energy_seen)
  );

  // output framing and east control ports
  fdeq_out_delay u_out_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_frame  (pair_frame),
    .data_enable (data_enable),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_frame   (out_frame)
  );

  // registers
  fdeq_regfile u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .adapt             (adapt),
    .step              (step),
    .ref_exp           (ref_exp),
    .frame_count       (frame_count),
    .cut_count         (cut_count),
    .accepted_count    (accepted_count),
    .rejected_count    (rejected_count),
    .energy            (energy),
    .energy_frame      (energy_frame),
    .energy_seen       (energy_seen),
    .err_drops         (return_drops),
    .relay_valid       (relay_valid),
    .relay_write       (relay_write),
    .relay_preset      (relay_preset),
    .relay_index       (relay_index),
    .relay_wdata       (relay_wdata),
    .tap_listen        (tap_listen),
    .tap_done          (return_done),
    .tap_rdata         (return_rdata)
  );

  // APB slave
  fdeq_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr[11:2]),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .core_rst_n        (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  // spine stages, one set of registers for each partition
  for (genvar p = 0; p < 8; p++) begin : g_lane
    fdeq_spine_in u_spine_in (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_present      (in_valid_q),
      .in_valid        (beat_valid),
      .in_first        (beat_first),
      .in_frame        (beat_frame),
      .in_shift        (beat_shift),
      .in_data         (in_data_q[32*p +: 32]),
      .err_present     (err_valid_q),
      .err_valid       (error_valid),
      .err_first       (error_first),
      .err_buffer      (error_buffer),
      .err_frame       (error_frame),
      .err_shift       (error_shift),
      .err_group       (error_group),
      .err_data        (err_data_q[32*p +: 32]),
      .cfg_step        (step),
      .tap_valid       (relay_valid[p]),
      .tap_write       (relay_write),
      .tap_preset      (relay_preset),
      .tap_index       (relay_index),
      .tap_wdata       (relay_wdata),
      .part_rst_n      (part_rst_n[p]),
      .part_in_valid   (part_in_valid[p]),
      .part_in_first   (part_in_first[p]),
      .part_in_frame   (part_in_frame[p]),
      .part_in_shift   (part_in_shift[p]),
      .part_in_data    (part_in_data[p]),
      .part_err_valid  (part_err_valid[p]),
      .part_err_first  (part_err_first[p]),
      .part_err_buffer (part_err_buffer[p]),
      .part_err_frame  (part_err_frame[p]),
      .part_err_shift  (part_err_shift[p]),
      .part_err_group  (part_err_group[p]),
      .part_err_data   (part_err_data[p]),
      .part_cfg_step   (part_cfg_step[p]),
      .part_tap_valid  (part_tap_valid[p]),
      .part_tap_write  (part_tap_write[p]),
      .part_tap_preset (part_tap_preset[p]),
      .part_tap_index  (part_tap_index[p]),
      .part_tap_wdata  (part_tap_wdata[p])
    );

    fdeq_spine_out u_spine_out (
      .clk            (clk),
      .scan_en        (scan_en),
      .data_enable    (data_enable),
      .tap_listen     (tap_listen[p]),
      .part_out_data  (part_out_data[p]),
      .part_tap_done  (part_tap_done[p]),
      .part_tap_rdata (part_tap_rdata[p]),
      .part_err_drop  (part_err_drop[p]),
      .out_data       (out_data[40*p +: 40]),
      .tap_done       (tap_done[p]),
      .tap_rdata      (tap_rdata[p]),
      .err_drop       (err_drop[p])
    );
  end

  // tap responses and drops of each row, ORed along its spine
  fdeq_tap_return #(.LANES(5)) u_return_south (
    .clk        (clk),
    .lane_done  (tap_done[4:0]),
    .lane_rdata (tap_rdata[4:0]),
    .lane_drop  (err_drop[4:0]),
    .done       (return_done[0]),
    .rdata      (return_rdata[0]),
    .drops      (return_drops[0])
  );

  fdeq_tap_return #(.LANES(3)) u_return_middle (
    .clk        (clk),
    .lane_done  (tap_done[7:5]),
    .lane_rdata (tap_rdata[7:5]),
    .lane_drop  (err_drop[7:5]),
    .done       (return_done[1]),
    .rdata      (return_rdata[1]),
    .drops      (return_drops[1])
  );

  // partitions
  fdeq_part u_part_0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .in_valid   (part_in_valid[0]),
    .in_first   (part_in_first[0]),
    .in_frame   (part_in_frame[0]),
    .in_shift   (part_in_shift[0]),
    .in_data    (part_in_data[0]),
    .err_valid  (part_err_valid[0]),
    .err_first  (part_err_first[0]),
    .err_buffer (part_err_buffer[0]),
    .err_frame  (part_err_frame[0]),
    .err_shift  (part_err_shift[0]),
    .err_group  (part_err_group[0]),
    .err_data   (part_err_data[0]),
    .err_drop   (part_err_drop[0]),
    .out_valid  (),
    .out_data   (part_out_data[0]),
    .cfg_step   (part_cfg_step[0]),
    .tap_valid  (part_tap_valid[0]),
    .tap_write  (part_tap_write[0]),
    .tap_preset (part_tap_preset[0]),
    .tap_index  (part_tap_index[0]),
    .tap_wdata  (part_tap_wdata[0]),
    .tap_done   (part_tap_done[0]),
    .tap_rdata  (part_tap_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  fdeq_part u_part_1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .in_valid   (part_in_valid[1]),
    .in_first   (part_in_first[1]),
    .in_frame   (part_in_frame[1]),
    .in_shift   (part_in_shift[1]),
    .in_data    (part_in_data[1]),
    .err_valid  (part_err_valid[1]),
    .err_first  (part_err_first[1]),
    .err_buffer (part_err_buffer[1]),
    .err_frame  (part_err_frame[1]),
    .err_shift  (part_err_shift[1]),
    .err_group  (part_err_group[1]),
    .err_data   (part_err_data[1]),
    .err_drop   (part_err_drop[1]),
    .out_valid  (),
    .out_data   (part_out_data[1]),
    .cfg_step   (part_cfg_step[1]),
    .tap_valid  (part_tap_valid[1]),
    .tap_write  (part_tap_write[1]),
    .tap_preset (part_tap_preset[1]),
    .tap_index  (part_tap_index[1]),
    .tap_wdata  (part_tap_wdata[1]),
    .tap_done   (part_tap_done[1]),
    .tap_rdata  (part_tap_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  fdeq_part u_part_2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .in_valid   (part_in_valid[2]),
    .in_first   (part_in_first[2]),
    .in_frame   (part_in_frame[2]),
    .in_shift   (part_in_shift[2]),
    .in_data    (part_in_data[2]),
    .err_valid  (part_err_valid[2]),
    .err_first  (part_err_first[2]),
    .err_buffer (part_err_buffer[2]),
    .err_frame  (part_err_frame[2]),
    .err_shift  (part_err_shift[2]),
    .err_group  (part_err_group[2]),
    .err_data   (part_err_data[2]),
    .err_drop   (part_err_drop[2]),
    .out_valid  (),
    .out_data   (part_out_data[2]),
    .cfg_step   (part_cfg_step[2]),
    .tap_valid  (part_tap_valid[2]),
    .tap_write  (part_tap_write[2]),
    .tap_preset (part_tap_preset[2]),
    .tap_index  (part_tap_index[2]),
    .tap_wdata  (part_tap_wdata[2]),
    .tap_done   (part_tap_done[2]),
    .tap_rdata  (part_tap_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  fdeq_part u_part_3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .in_valid   (part_in_valid[3]),
    .in_first   (part_in_first[3]),
    .in_frame   (part_in_frame[3]),
    .in_shift   (part_in_shift[3]),
    .in_data    (part_in_data[3]),
    .err_valid  (part_err_valid[3]),
    .err_first  (part_err_first[3]),
    .err_buffer (part_err_buffer[3]),
    .err_frame  (part_err_frame[3]),
    .err_shift  (part_err_shift[3]),
    .err_group  (part_err_group[3]),
    .err_data   (part_err_data[3]),
    .err_drop   (part_err_drop[3]),
    .out_valid  (),
    .out_data   (part_out_data[3]),
    .cfg_step   (part_cfg_step[3]),
    .tap_valid  (part_tap_valid[3]),
    .tap_write  (part_tap_write[3]),
    .tap_preset (part_tap_preset[3]),
    .tap_index  (part_tap_index[3]),
    .tap_wdata  (part_tap_wdata[3]),
    .tap_done   (part_tap_done[3]),
    .tap_rdata  (part_tap_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  fdeq_part u_part_4 (
    .clk        (clk),
    .rst_n      (part_rst_n[4]),
    .in_valid   (part_in_valid[4]),
    .in_first   (part_in_first[4]),
    .in_frame   (part_in_frame[4]),
    .in_shift   (part_in_shift[4]),
    .in_data    (part_in_data[4]),
    .err_valid  (part_err_valid[4]),
    .err_first  (part_err_first[4]),
    .err_buffer (part_err_buffer[4]),
    .err_frame  (part_err_frame[4]),
    .err_shift  (part_err_shift[4]),
    .err_group  (part_err_group[4]),
    .err_data   (part_err_data[4]),
    .err_drop   (part_err_drop[4]),
    .out_valid  (),
    .out_data   (part_out_data[4]),
    .cfg_step   (part_cfg_step[4]),
    .tap_valid  (part_tap_valid[4]),
    .tap_write  (part_tap_write[4]),
    .tap_preset (part_tap_preset[4]),
    .tap_index  (part_tap_index[4]),
    .tap_wdata  (part_tap_wdata[4]),
    .tap_done   (part_tap_done[4]),
    .tap_rdata  (part_tap_rdata[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  fdeq_part u_part_5 (
    .clk        (clk),
    .rst_n      (part_rst_n[5]),
    .in_valid   (part_in_valid[5]),
    .in_first   (part_in_first[5]),
    .in_frame   (part_in_frame[5]),
    .in_shift   (part_in_shift[5]),
    .in_data    (part_in_data[5]),
    .err_valid  (part_err_valid[5]),
    .err_first  (part_err_first[5]),
    .err_buffer (part_err_buffer[5]),
    .err_frame  (part_err_frame[5]),
    .err_shift  (part_err_shift[5]),
    .err_group  (part_err_group[5]),
    .err_data   (part_err_data[5]),
    .err_drop   (part_err_drop[5]),
    .out_valid  (),
    .out_data   (part_out_data[5]),
    .cfg_step   (part_cfg_step[5]),
    .tap_valid  (part_tap_valid[5]),
    .tap_write  (part_tap_write[5]),
    .tap_preset (part_tap_preset[5]),
    .tap_index  (part_tap_index[5]),
    .tap_wdata  (part_tap_wdata[5]),
    .tap_done   (part_tap_done[5]),
    .tap_rdata  (part_tap_rdata[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  fdeq_part u_part_6 (
    .clk        (clk),
    .rst_n      (part_rst_n[6]),
    .in_valid   (part_in_valid[6]),
    .in_first   (part_in_first[6]),
    .in_frame   (part_in_frame[6]),
    .in_shift   (part_in_shift[6]),
    .in_data    (part_in_data[6]),
    .err_valid  (part_err_valid[6]),
    .err_first  (part_err_first[6]),
    .err_buffer (part_err_buffer[6]),
    .err_frame  (part_err_frame[6]),
    .err_shift  (part_err_shift[6]),
    .err_group  (part_err_group[6]),
    .err_data   (part_err_data[6]),
    .err_drop   (part_err_drop[6]),
    .out_valid  (),
    .out_data   (part_out_data[6]),
    .cfg_step   (part_cfg_step[6]),
    .tap_valid  (part_tap_valid[6]),
    .tap_write  (part_tap_write[6]),
    .tap_preset (part_tap_preset[6]),
    .tap_index  (part_tap_index[6]),
    .tap_wdata  (part_tap_wdata[6]),
    .tap_done   (part_tap_done[6]),
    .tap_rdata  (part_tap_rdata[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  fdeq_part u_part_7 (
    .clk        (clk),
    .rst_n      (part_rst_n[7]),
    .in_valid   (part_in_valid[7]),
    .in_first   (part_in_first[7]),
    .in_frame   (part_in_frame[7]),
    .in_shift   (part_in_shift[7]),
    .in_data    (part_in_data[7]),
    .err_valid  (part_err_valid[7]),
    .err_first  (part_err_first[7]),
    .err_buffer (part_err_buffer[7]),
    .err_frame  (part_err_frame[7]),
    .err_shift  (part_err_shift[7]),
    .err_group  (part_err_group[7]),
    .err_data   (part_err_data[7]),
    .err_drop   (part_err_drop[7]),
    .out_valid  (),
    .out_data   (part_out_data[7]),
    .cfg_step   (part_cfg_step[7]),
    .tap_valid  (part_tap_valid[7]),
    .tap_write  (part_tap_write[7]),
    .tap_preset (part_tap_preset[7]),
    .tap_index  (part_tap_index[7]),
    .tap_wdata  (part_tap_wdata[7]),
    .tap_done   (part_tap_done[7]),
    .tap_rdata  (part_tap_rdata[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[18:16] = 3'd0;

endmodule

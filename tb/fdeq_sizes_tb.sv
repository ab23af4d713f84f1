`timescale 1ns/1ps

// Partition 0 built with the other values of UPDATE_FRAMES (2 and 8), beside the top's
// testbench, which runs the top as built (UPDATE_FRAMES = 4).
//
// Each size has a copy of lane 0's spine stages and a partition built with that size. The
// copies take the top's own signals for lane 0, so they see the traffic, the setup and the
// tap accesses that the top's partition 0 sees, except for the tap group: the top's
// sequencer numbers the groups of accepted error frames modulo 4, and a top built with
// UPDATE_FRAMES = U numbers them modulo U (specification, Gradient schedule), so each copy
// takes the sequencer's count of accepted frames modulo its own U.
//
// Each size is judged against the reference model run with that size on the case's setup
// and stimulus (expect_uU.hex and taps_uU.hex, written by model/gen_cases.py):
// - the port register of lane 0 (the copy of the top's east register) after every stimulus
//   line, out_data where the model has an output beat and the valid flag on every line;
// - err_drop, against the top's partition 0, whose drops the model gives the same;
// - every tap read of partition 0 made after the traffic, at the copy's ports;
// - every word of the copy's four tap macros at the end of the run, read in the macro
//   models, against partition 0's taps in the model.
// The verdict is printed last, after the top's bench verdict, as "SIZE U PASS ..." or
// "SIZE U FAIL ...". The cases with tap accesses during traffic have no size files, since
// such an access can land at another edge with another size.

module fdeq_sizes_tb;

  localparam int MAX_LINES = 16384;
  localparam int TAPS = 512;
  localparam int FAILURE_LIMIT = 20;

  fdeq_tb u_tb ();

  string case_name;
  bit    case_loaded;

  initial begin
    if (!$value$plusargs("test=%s", case_name))
      case_name = "";
  end

  // stimulus line of the last edge, taken at the edge, as the top's bench sets it before
  int line_at_edge;
  bit active_at_edge;

  always @(posedge u_tb.clk) begin
    line_at_edge = u_tb.traffic_line;
    active_at_edge = u_tb.expect_active;
  end

  for (genvar n = 0; n < 2; n++) begin : g_size
    localparam int U = n == 0 ? 2 : 8;

    logic [2:0]  group;
    logic        part_rst_n;
    logic        in_valid;
    logic        in_first;
    logic [3:0]  in_frame;
    logic [3:0]  in_shift;
    logic [31:0] in_data;
    logic        err_valid;
    logic        err_first;
    logic        err_buffer;
    logic [3:0]  err_frame;
    logic [3:0]  err_shift;
    logic [2:0]  err_group;
    logic [31:0] err_data;
    logic [3:0]  cfg_step;
    logic        tap_valid;
    logic        tap_write;
    logic        tap_preset;
    logic [8:0]  tap_index;
    logic [31:0] tap_wdata;
    logic        part_err_drop;
    logic [39:0] part_out_data;
    logic        part_tap_done;
    logic [31:0] part_tap_rdata;
    logic [1:0]  scan_out;
    logic [39:0] out_data;
    logic        tap_done;
    logic [31:0] tap_rdata;
    logic        err_drop;

    // the sequencer's line for a top built with UPDATE_FRAMES = U
    assign group = u_tb.dut.u_sequencer.accepted_low & 3'(U - 1);

    fdeq_spine_in u_spine_in (
      .clk             (u_tb.clk),
      .rst_n           (u_tb.dut.core_rst_n),
      .scan_en         (u_tb.scan_en),
      .in_present      (u_tb.dut.in_valid_q),
      .in_valid        (u_tb.dut.beat_valid),
      .in_first        (u_tb.dut.beat_first),
      .in_frame        (u_tb.dut.beat_frame),
      .in_shift        (u_tb.dut.beat_shift),
      .in_data         (u_tb.dut.in_data_q[31:0]),
      .err_present     (u_tb.dut.err_valid_q),
      .err_valid       (u_tb.dut.error_valid),
      .err_first       (u_tb.dut.error_first),
      .err_buffer      (u_tb.dut.error_buffer),
      .err_frame       (u_tb.dut.error_frame),
      .err_shift       (u_tb.dut.error_shift),
      .err_group       (group),
      .err_data        (u_tb.dut.err_data_q[31:0]),
      .cfg_step        (u_tb.dut.step),
      .tap_valid       (u_tb.dut.relay_valid[0]),
      .tap_write       (u_tb.dut.relay_write),
      .tap_preset      (u_tb.dut.relay_preset),
      .tap_index       (u_tb.dut.relay_index),
      .tap_wdata       (u_tb.dut.relay_wdata),
      .part_rst_n      (part_rst_n),
      .part_in_valid   (in_valid),
      .part_in_first   (in_first),
      .part_in_frame   (in_frame),
      .part_in_shift   (in_shift),
      .part_in_data    (in_data),
      .part_err_valid  (err_valid),
      .part_err_first  (err_first),
      .part_err_buffer (err_buffer),
      .part_err_frame  (err_frame),
      .part_err_shift  (err_shift),
      .part_err_group  (err_group),
      .part_err_data   (err_data),
      .part_cfg_step   (cfg_step),
      .part_tap_valid  (tap_valid),
      .part_tap_write  (tap_write),
      .part_tap_preset (tap_preset),
      .part_tap_index  (tap_index),
      .part_tap_wdata  (tap_wdata)
    );

    fdeq_part #(.UPDATE_FRAMES(U)) u_part (
      .clk        (u_tb.clk),
      .rst_n      (part_rst_n),
      .in_valid   (in_valid),
      .in_first   (in_first),
      .in_frame   (in_frame),
      .in_shift   (in_shift),
      .in_data    (in_data),
      .err_valid  (err_valid),
      .err_first  (err_first),
      .err_buffer (err_buffer),
      .err_frame  (err_frame),
      .err_shift  (err_shift),
      .err_group  (err_group),
      .err_data   (err_data),
      .err_drop   (part_err_drop),
      .out_valid  (),
      .out_data   (part_out_data),
      .cfg_step   (cfg_step),
      .tap_valid  (tap_valid),
      .tap_write  (tap_write),
      .tap_preset (tap_preset),
      .tap_index  (tap_index),
      .tap_wdata  (tap_wdata),
      .tap_done   (part_tap_done),
      .tap_rdata  (part_tap_rdata),
      .scan_en    (u_tb.scan_en),
      .test_mode  (u_tb.test_mode),
      .scan_in    (u_tb.scan_in[1:0]),
      .scan_out   (scan_out)
    );

    fdeq_spine_out u_spine_out (
      .clk            (u_tb.clk),
      .scan_en        (u_tb.scan_en),
      .data_enable    (u_tb.dut.data_enable),
      .tap_listen     (u_tb.dut.tap_listen[0]),
      .part_out_data  (part_out_data),
      .part_tap_done  (part_tap_done),
      .part_tap_rdata (part_tap_rdata),
      .part_err_drop  (part_err_drop),
      .out_data       (out_data),
      .tap_done       (tap_done),
      .tap_rdata      (tap_rdata),
      .err_drop       (err_drop)
    );

    // expected values
    logic [43:0] expect_mem [MAX_LINES];
    logic [31:0] taps_mem [TAPS];
    bit          loaded;

    // what the copy showed
    logic [40:0] seen [MAX_LINES];
    bit          seen_line [MAX_LINES];
    int          failures;
    int          lines_compared;
    int          beats_compared;
    int          drops_seen;
    int          reads_requested;
    int          reads_compared;
    int          words_compared;
    logic [8:0]  read_index;
    bit          read_pending;

    task automatic fail(string what);
      failures++;
      if (failures <= FAILURE_LIMIT)
        $display("SIZE %0d FAIL %s", U, what);
    endtask

    function automatic bit file_exists(string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0)
        return 1'b0;
      $fclose(descriptor);
      return 1'b1;
    endfunction

    initial begin
      string expect_file;
      string taps_file;
      failures = 0;
      lines_compared = 0;
      beats_compared = 0;
      drops_seen = 0;
      reads_requested = 0;
      reads_compared = 0;
      words_compared = 0;
      read_pending = 1'b0;
      loaded = 1'b0;
      for (int index = 0; index < MAX_LINES; index++) begin
        expect_mem[index] = 44'hfff_ffff_ffff;
        seen_line[index] = 1'b0;
      end
      for (int index = 0; index < TAPS; index++)
        taps_mem[index] = 32'hxxxx_xxxx;
      #0;
      expect_file = {"tests/cases/", case_name, "/expect_u", $sformatf("%0d", U), ".hex"};
      taps_file = {"tests/cases/", case_name, "/taps_u", $sformatf("%0d", U), ".hex"};
      if (!file_exists(expect_file) || !file_exists(taps_file)) begin
        fail($sformatf("case '%s' has no %s or %s", case_name, expect_file, taps_file));
      end else begin
        $readmemh(expect_file, expect_mem);
        $readmemh(taps_file, taps_mem);
        loaded = 1'b1;
      end
    end

    // the port register after each stimulus line, kept by line: the last value taken for a
    // line is the one after that line's edge
    always @(negedge u_tb.clk) begin
      if (active_at_edge && line_at_edge >= 0 && line_at_edge < MAX_LINES) begin
        seen[line_at_edge] = {u_tb.out_valid, out_data};
        seen_line[line_at_edge] = 1'b1;
      end
    end

    // drops against the top's partition 0, on every edge
    always @(negedge u_tb.clk) begin
      if (err_drop !== u_tb.dut.err_drop[0])
        fail($sformatf("err_drop %b where the top's partition 0 gives %b (cycle %0d)", err_drop,
                       u_tb.dut.err_drop[0], u_tb.cycle));
      if (err_drop === 1'b1)
        drops_seen++;
    end

    // tap reads after the traffic, at the copy's ports
    always @(negedge u_tb.clk) begin
      if (tap_valid && !tap_write && !tap_preset && u_tb.traffic_done) begin
        if (read_pending)
          fail($sformatf("tap read of word %0d while the read of %0d is open", tap_index, read_index));
        read_pending = 1'b1;
        read_index = tap_index;
        reads_requested++;
      end
      if (tap_done && read_pending) begin
        read_pending = 1'b0;
        reads_compared++;
        if (tap_rdata !== taps_mem[read_index])
          fail($sformatf("tap read of word %0d: expected %h actual %h", read_index, taps_mem[read_index],
                         tap_rdata));
      end
    end

    final begin
      int lines;
      logic [63:0] macro_words [4][64];
      for (int address = 0; address < 64; address++) begin
        macro_words[0][address] = u_part.u_tap_bank.u_tap_0.u_macro.memory[address];
        macro_words[1][address] = u_part.u_tap_bank.u_tap_1.u_macro.memory[address];
        macro_words[2][address] = u_part.u_tap_bank.u_tap_2.u_macro.memory[address];
        macro_words[3][address] = u_part.u_tap_bank.u_tap_3.u_macro.memory[address];
      end
      lines = u_tb.line_count;
      if (loaded) begin
        for (int line = 0; line < lines; line++) begin
          if (!seen_line[line]) begin
            fail($sformatf("line %0d was not seen", line));
            continue;
          end
          if (expect_mem[line][43:41] !== 3'd0) begin
            fail($sformatf("expect_u%0d.hex line %0d is missing or malformed", U, line));
            continue;
          end
          lines_compared++;
          if (seen[line][40] !== expect_mem[line][40]) begin
            fail($sformatf("line %0d: out_valid expected %b actual %b", line, expect_mem[line][40], seen[line][40]));
          end else if (expect_mem[line][40]) begin
            beats_compared++;
            if (seen[line][39:0] !== expect_mem[line][39:0])
              fail($sformatf("line %0d: lane 0 expected %h actual %h", line, expect_mem[line][39:0],
                             seen[line][39:0]));
          end
        end
        if (expect_mem[lines][43:41] !== 3'b111)
          fail($sformatf("expect_u%0d.hex runs past the case's %0d lines", U, lines));
        for (int index = 0; index < TAPS; index++) begin
          logic [31:0] actual;
          logic [63:0] word;
          word = macro_words[index >> 7][(index >> 1) & 63];
          actual = word[32 * (index & 1) +: 32];
          words_compared++;
          if ($isunknown(taps_mem[index]))
            fail($sformatf("taps_u%0d.hex word %0d is missing", U, index));
          else if (actual !== taps_mem[index])
            fail($sformatf("tap %0d (term %0d, slot %0d, side %0d, output %0d) at the end: expected %h actual %h",
                           index, index >> 7, (index >> 2) & 31, (index >> 1) & 1, index & 1,
                           taps_mem[index], actual));
        end
      end
      if (read_pending)
        fail($sformatf("the tap read of word %0d never completed", read_index));
      if (lines == 0 || lines_compared != lines || beats_compared == 0)
        fail($sformatf("%0d of %0d lines compared, %0d output beats", lines_compared, lines, beats_compared));
      if (failures == 0)
        $display("SIZE %0d PASS %0d lines, %0d output beats, %0d tap reads, %0d tap words, %0d drops",
                 U, lines_compared, beats_compared, reads_compared, words_compared, drops_seen);
      else
        $display("SIZE %0d FAIL %0d failed checks", U, failures);
    end
  end

endmodule

`timescale 1ns/1ps

module fdeq_reset_bench;

  localparam real CLK_HALF = 0.475;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_PHASE = 1.3;
  localparam real CORE_RELEASE = 66.8;
  localparam real APB_RELEASE = 232.7;
  localparam int APB_WAIT = 100;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TAP_DATA = 12'h034;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [3:0]   in_exponent = 4'd0;
  logic [255:0] in_data;
  logic         err_valid = 1'b0;
  logic         err_first = 1'b0;
  logic [3:0]   err_frame = 4'd0;
  logic [255:0] err_data;
  logic         out_valid;
  logic         out_first;
  logic [3:0]   out_frame;
  logic [319:0] out_data;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = 12'd0;
  logic [31:0]  pwdata = 32'd0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [18:0]  scan_in = 19'd0;
  logic [18:0]  scan_out;

  integer log;
  integer clk_cycle = 0;
  integer pclk_cycle = 0;
  integer clk_samples = 0;
  integer pclk_samples = 0;
  integer out_beats = 0;
  logic   checking = 1'b0;

  fdeq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_exponent (in_exponent),
    .in_data     (in_data),
    .err_valid   (err_valid),
    .err_first   (err_first),
    .err_frame   (err_frame),
    .err_data    (err_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_frame   (out_frame),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // control outputs, each sampled half a cycle after the edge that drives it
  always @(negedge clk) begin
    if (checking && clk_cycle > 0) begin
      clk_samples <= clk_samples + 1;
      out_beats <= out_beats + (out_valid === 1'b1);
      if ($isunknown(out_valid)) $fdisplay(log, "unknown out_valid clk %0d %0.2fns %b", clk_cycle, $realtime, out_valid);
      if ($isunknown(out_first)) $fdisplay(log, "unknown out_first clk %0d %0.2fns %b", clk_cycle, $realtime, out_first);
      if ($isunknown(out_frame)) $fdisplay(log, "unknown out_frame clk %0d %0.2fns %b", clk_cycle, $realtime, out_frame);
      if ($isunknown(scan_out)) $fdisplay(log, "unknown scan_out clk %0d %0.2fns %b", clk_cycle, $realtime, scan_out);
    end
  end

  always @(negedge pclk) begin
    if (checking && pclk_cycle > 0) begin
      pclk_samples <= pclk_samples + 1;
      if ($isunknown(pready)) $fdisplay(log, "unknown pready pclk %0d %0.2fns %b", pclk_cycle, $realtime, pready);
      if ($isunknown(pslverr)) $fdisplay(log, "unknown pslverr pclk %0d %0.2fns %b", pclk_cycle, $realtime, pslverr);
      if ($isunknown(prdata)) $fdisplay(log, "unknown prdata pclk %0d %0.2fns %h", pclk_cycle, $realtime, prdata);
    end
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, input string name);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WAIT);
    if (pready === 1'b1)
      $fdisplay(log, "access %s %s %h %h %b pclk %0d", name, write ? "write" : "read", address, prdata, pslverr,
                pclk_cycle);
    else
      $fdisplay(log, "stuck %s pclk %0d", name, pclk_cycle);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // one input frame, so that out_valid rises and falls
  initial begin
    in_data = {8{32'h5a3c96e1}};
    err_data = {8{32'h1e2d3c4b}};
    wait (rst_n === 1'b1);
    repeat (12) @(negedge clk);
    for (int beat = 0; beat < 64; beat++) begin
      in_valid = 1'b1;
      in_first = beat == 0;
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
  end

  initial begin
    string path;
    if (!$value$plusargs("log=%s", path)) path = "reset_bench.log";
    log = $fopen(path, "w");
    $fdisplay(log, "level fdeq");
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    checking = 1'b1;
    #(CORE_RELEASE - 0.1);
    rst_n = 1'b1;
    $fdisplay(log, "release rst_n clk %0d %0.2fns", clk_cycle, $realtime);
    #(APB_RELEASE - CORE_RELEASE);
    presetn = 1'b1;
    $fdisplay(log, "release presetn pclk %0d %0.2fns", pclk_cycle, $realtime);
    repeat (6) @(negedge pclk);
    apb(1'b1, CTRL, 32'h0000_0082, "CTRL");
    apb(1'b0, CTRL, 32'd0, "CTRL");
    apb(1'b0, TAP_DATA, 32'd0, "TAP_DATA");
    repeat (20) @(negedge pclk);
    $fdisplay(log, "samples clk %0d pclk %0d out_valid %0d", clk_samples, pclk_samples, out_beats);
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end

endmodule


module fdeq_part_reset_bench;

  localparam real CLK_HALF = 0.475;
  localparam int RESET_CYCLES = 64;
  localparam int TAP_WAIT = 200;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [3:0]  in_frame = 4'd0;
  logic [3:0]  in_shift = 4'd0;
  logic [31:0] in_data = 32'h5a3c96e1;
  logic        err_drop;
  logic        out_valid;
  logic [39:0] out_data;
  logic        tap_valid = 1'b0;
  logic        tap_write = 1'b0;
  logic        tap_preset = 1'b0;
  logic [8:0]  tap_index = 9'd0;
  logic        tap_done;
  logic [31:0] tap_rdata;
  logic [1:0]  scan_out;

  integer log;
  integer clk_cycle = 0;
  integer clk_samples = 0;
  integer out_beats = 0;
  logic   checking = 1'b0;

  fdeq_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_frame   (in_frame),
    .in_shift   (in_shift),
    .in_data    (in_data),
    .err_valid  (1'b0),
    .err_first  (1'b0),
    .err_buffer (1'b0),
    .err_frame  (4'd0),
    .err_shift  (4'd0),
    .err_group  (3'd0),
    .err_data   (32'h1e2d3c4b),
    .err_drop   (err_drop),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .cfg_step   (4'd8),
    .tap_valid  (tap_valid),
    .tap_write  (tap_write),
    .tap_preset (tap_preset),
    .tap_index  (tap_index),
    .tap_wdata  (32'd0),
    .tap_done   (tap_done),
    .tap_rdata  (tap_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // The partition registers its reset once, so its outputs are cleared from the second edge.
  always @(negedge clk) begin
    if (checking && clk_cycle > 1) begin
      clk_samples <= clk_samples + 1;
      out_beats <= out_beats + (out_valid === 1'b1);
      if ($isunknown(out_valid)) $fdisplay(log, "unknown out_valid clk %0d %0.2fns %b", clk_cycle, $realtime, out_valid);
      if ($isunknown(err_drop)) $fdisplay(log, "unknown err_drop clk %0d %0.2fns %b", clk_cycle, $realtime, err_drop);
      if ($isunknown(tap_done)) $fdisplay(log, "unknown tap_done clk %0d %0.2fns %b", clk_cycle, $realtime, tap_done);
      if ($isunknown(scan_out)) $fdisplay(log, "unknown scan_out clk %0d %0.2fns %b", clk_cycle, $realtime, scan_out);
    end
  end

  initial begin
    string path;
    int waited;
    if (!$value$plusargs("log=%s", path)) path = "reset_bench.log";
    log = $fopen(path, "w");
    $fdisplay(log, "level fdeq_part");
    #0.1;
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $fdisplay(log, "release rst_n clk %0d %0.2fns", clk_cycle, $realtime);

    // identity preset, then a read of tap 0 and one input frame
    repeat (8) @(negedge clk);
    tap_preset = 1'b1;
    @(negedge clk);
    tap_preset = 1'b0;
    repeat (70) @(negedge clk);
    tap_valid = 1'b1;
    @(negedge clk);
    tap_valid = 1'b0;
    waited = 0;
    while (tap_done !== 1'b1 && waited < TAP_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (tap_done === 1'b1)
      $fdisplay(log, "access tap read %h %h 0 clk %0d", tap_index, tap_rdata, clk_cycle);
    else
      $fdisplay(log, "stuck tap clk %0d", clk_cycle);
    for (int beat = 0; beat < 64; beat++) begin
      in_valid = 1'b1;
      in_first = beat == 0;
      in_data = $urandom;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (150) @(negedge clk);
    $fdisplay(log, "samples clk %0d pclk 0 out_valid %0d", clk_samples, out_beats);
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end

endmodule

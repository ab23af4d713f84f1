`timescale 1ns/1ps

module fdeq_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] REF_EXP = 12'h004;
  localparam logic [11:0] FRAME_COUNT = 12'h010;
  localparam logic [11:0] CUT_FRAMES = 12'h014;
  localparam logic [11:0] ERR_ACCEPTED = 12'h018;
  localparam logic [11:0] ERR_REJECTED = 12'h01C;
  localparam logic [11:0] ERR_DROPPED = 12'h020;
  localparam logic [11:0] ERR_ENERGY = 12'h024;
  localparam logic [11:0] ERR_ENERGY_FRAME = 12'h028;
  localparam logic [11:0] TAP_INDEX = 12'h030;
  localparam logic [11:0] TAP_DATA = 12'h034;

  localparam int MAX_LINES = 16384;
  localparam int MAX_WORDS = 4096;
  localparam int BLACKOUT_CYCLES = 320;
  localparam real APB_WAIT_NS = 400.0;
  localparam int FAILURE_LIMIT = 40;
  localparam int PRESET_CYCLES = 72;

  // ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_first;
  logic [3:0]   in_exponent;
  logic [255:0] in_data;
  logic         err_valid;
  logic         err_first;
  logic [3:0]   err_frame;
  logic [255:0] err_data;
  logic         out_valid;
  logic         out_first;
  logic [3:0]   out_frame;
  logic [319:0] out_data;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  fdeq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_exponent(in_exponent),
    .in_data(in_data),
    .err_valid(err_valid),
    .err_first(err_first),
    .err_frame(err_frame),
    .err_data(err_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_frame(out_frame),
    .out_data(out_data),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string  test_name;
  real    clk_period;
  real    pclk_period;
  longint cycle;
  int     failures;
  int     checks;
  bit     checking_outputs;
  bit     checking_apb;
  real    watchdog_ns;

  // case files
  logic [543:0] stim_mem [MAX_LINES];
  logic [335:0] expect_mem [MAX_LINES];
  logic [47:0]  setup_mem [MAX_WORDS];
  logic [47:0]  check_mem [MAX_WORDS];
  logic [47:0]  during_mem [MAX_WORDS];
  int           line_count;
  bit           has_during;

  // traffic
  int  traffic_line;
  int  traffic_end;
  int  release_line;
  bit  expect_active;
  bit  traffic_done;
  int  lines_compared;
  int  beats_compared;

  // apb bookkeeping
  bit          tap_index_known;
  logic [11:0] tap_index_value;
  longint      apb_cycles;
  longint      apb_ready_cycle;
  longint      apb_start_cycle;
  realtime     apb_ready_time;
  longint      apb_complete_cycle;
  realtime     apb_idle_time;
  bit          during_done;
  int          apb_accesses;
  int          preset_low_edges;

  // configuration as the core holds it
  bit          cfg_adapt;
  logic [3:0]  cfg_ref_exp;
  logic [31:0] cfg_ctrl;
  bit          identity_taps;

  // input frame tracking
  int          release_edges;
  bit          in_active;
  int          in_beat;
  logic [3:0]  in_number;
  logic [3:0]  next_number;
  int          in_shift;
  logic [255:0] first_beat;
  logic [3:0]  latest_number;
  int          port_starts;
  int          in_sequence;
  longint      store_edge [longint];

  // frame starts as the partitions see them, two edges after the port
  longint      start_edge_queue [$];
  int          start_sequence_queue [$];
  bit          grid_valid;
  longint      grid_base;
  int          part_sequence;
  longint      cancel_first;
  longint      cancel_last;
  logic [3:0]  history_number [8];
  bit          history_valid [8];
  logic [3:0]  history_number_before [8];
  bit          history_valid_before [8];

  // error frames and gradient schedule
  bit          err_active;
  int          err_beat;
  bit          err_accepted;
  bit          err_buffer;
  logic [3:0]  err_number;
  int          energy_sum;
  int          err_acceptance;
  bit          next_buffer;
  int          acceptances;
  int          accepted_age [int];
  int          accepted_starts [int];
  int          buffer_owner [2];
  bit          pending [2][32];
  longint      pending_beat [2][32];
  longint      last_update [32];
  bit          group_updated [4];
  longint      write_edge_queue [$];
  int          write_slot_queue [$];
  longint      write_beat_queue [$];
  bit          write_buffer_queue [$];
  int          write_acceptance_queue [$];

  // expected counters
  logic [31:0] count_frames;
  logic [31:0] count_cut;
  logic [31:0] count_accepted;
  logic [31:0] count_rejected;
  logic [31:0] count_dropped;
  logic [31:0] energy_value;
  logic [31:0] energy_frame_value;
  bit          error_traffic;
  int          slots_applied;
  int          slots_dropped;
  int          slots_double;
  int          slots_replaced;
  int          visits_cancelled;
  int          tap_latency_max;
  int          tap_latency_min;

  // predicted outputs by edge
  bit           predict_valid [16];
  bit           predict_first [16];
  logic [3:0]   predict_frame [16];
  bit           predict_known [16];
  logic [319:0] predict_data [16];

  // measured output timing
  longint      pair_edge [$];
  logic [3:0]  pair_frame [$];
  bit          out_second;
  bit          out_held;
  logic [319:0] out_held_data;
  longint      last_out_first;
  int          out_latency_max;
  int          out_pairs;
  int          frame_cycles_max;
  int          frame_spacings;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.95;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts 3.31 ns late so that its edges never meet a clk edge
  initial begin
    pclk = 1'b0;
    #3.31;
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // reporting
  task automatic fail(string what);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL %s (cycle %0d, %0t)", what, cycle, $realtime);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL run stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic check_value(string what, logic [31:0] expected, logic [31:0] actual);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s: expected 0x%08h actual 0x%08h", what, expected, actual));
  endtask

  task automatic require(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endtask

  task automatic finish_run();
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else if (checks == 0)
      $display("BENCH FAIL nothing was checked");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  endtask

  // equalizer arithmetic
  function automatic int alignment_shift(logic [3:0] exponent, logic [3:0] reference);
    int difference;
    difference = int'(exponent) - int'(reference);
    if (difference > 4)
      difference = 4;
    if (difference < -4)
      difference = -4;
    return difference;
  endfunction

  function automatic logic [9:0] identity_part(logic [7:0] value, int shift);
    int total;
    int result;
    int t;
    t = 8 - shift;
    total = 256 * int'($signed(value));
    result = (total + (1 << (t - 1))) >>> t;
    if (result > 511)
      result = 511;
    if (result < -512)
      result = -512;
    return result[9:0];
  endfunction

  function automatic logic [319:0] identity_beat(logic [255:0] beat, int shift);
    logic [319:0] result;
    for (int lane = 0; lane < 8; lane++)
      for (int field = 0; field < 4; field++)
        result[40 * lane + 10 * field +: 10] = identity_part(beat[32 * lane + 8 * field +: 8], shift);
    return result;
  endfunction

  function automatic int beat_energy(logic [255:0] beat);
    int sum;
    int value;
    sum = 0;
    for (int part = 0; part < 32; part++) begin
      value = int'($signed(beat[8 * part +: 8]));
      sum += value * value;
    end
    return sum;
  endfunction

  // state cleared by a core reset
  task automatic tracker_reset();
    in_active = 1'b0;
    in_beat = 0;
    in_number = 4'd0;
    next_number = 4'd0;
    in_shift = 0;
    latest_number = 4'd0;
    port_starts = 0;
    in_sequence = 0;
    store_edge.delete();
    start_edge_queue.delete();
    start_sequence_queue.delete();
    grid_valid = 1'b0;
    grid_base = 0;
    part_sequence = 0;
    cancel_first = -1;
    cancel_last = -1;
    err_active = 1'b0;
    err_beat = 0;
    err_accepted = 1'b0;
    err_buffer = 1'b0;
    err_number = 4'd0;
    err_acceptance = -1;
    energy_sum = 0;
    next_buffer = 1'b0;
    acceptances = 0;
    accepted_age.delete();
    accepted_starts.delete();
    buffer_owner[0] = -1;
    buffer_owner[1] = -1;
    cfg_adapt = 1'b0;
    cfg_ref_exp = 4'd0;
    cfg_ctrl = 32'h0000_0080;
    count_frames = 0;
    count_cut = 0;
    count_accepted = 0;
    count_rejected = 0;
    count_dropped = 0;
    energy_value = 0;
    energy_frame_value = 0;
    for (int slot = 0; slot < 32; slot++) begin
      last_update[slot] = -1000;
      for (int buffer = 0; buffer < 2; buffer++) begin
        pending[buffer][slot] = 1'b0;
        pending_beat[buffer][slot] = 0;
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      history_number[entry] = 4'd0;
      history_valid[entry] = 1'b0;
    end
    write_edge_queue.delete();
    write_slot_queue.delete();
    write_beat_queue.delete();
    write_buffer_queue.delete();
    write_acceptance_queue.delete();
    for (int index = 0; index < 16; index++) begin
      predict_valid[index] = 1'b0;
      predict_first[index] = 1'b0;
      predict_frame[index] = 4'd0;
      predict_known[index] = 1'b0;
      predict_data[index] = '0;
    end
    pair_edge.delete();
    pair_frame.delete();
    out_second = 1'b0;
    out_held = 1'b0;
    last_out_first = -1;
    expect_active = 1'b0;
    tap_index_known = 1'b0;
  endtask

  // The blackout ends 319 cycles after the first edge that takes beats. rst_n rises between
  // edges in these runs, so that is the third edge after the rise, or the first in scan mode.
  function automatic bit blackout_over();
    return release_edges >= (test_mode ? 1 : 3) + BLACKOUT_CYCLES - 1;
  endfunction

  // error stream at one edge
  task automatic track_error(longint t);
    bit take;
    int entry;
    take = 1'b0;
    if (err_valid) begin
      if (err_first) begin
        error_traffic = 1'b1;
        err_active = 1'b1;
        err_beat = 0;
        err_number = err_frame;
        energy_sum = 0;
        entry = int'(err_frame[2:0]);
        err_accepted = cfg_adapt && blackout_over() && history_valid_before[entry] &&
                       history_number_before[entry] == err_frame;
        if (err_accepted) begin
          err_buffer = next_buffer;
          next_buffer = ~next_buffer;
          err_acceptance = acceptances;
          accepted_age[acceptances] = int'(4'(latest_number - err_frame));
          accepted_starts[acceptances] = port_starts;
          acceptances++;
          count_accepted++;
        end else begin
          count_rejected++;
        end
        take = 1'b1;
      end else if (err_active) begin
        err_beat++;
        take = 1'b1;
      end
    end
    if (take) begin
      energy_sum += beat_energy(err_data);
      if (err_accepted && err_beat[0]) begin
        write_edge_queue.push_back(t + 3);
        write_slot_queue.push_back(err_beat >> 1);
        write_beat_queue.push_back(t);
        write_buffer_queue.push_back(err_buffer);
        write_acceptance_queue.push_back(err_acceptance);
      end
      if (err_beat == 63) begin
        energy_value = 32'(energy_sum) & 32'h03ff_ffff;
        energy_frame_value = 32'h100 | 32'(err_number);
        err_active = 1'b0;
      end
    end
  endtask

  // input stream at one edge
  task automatic track_input(longint t);
    bit take;
    int slot;
    int index;
    take = 1'b0;
    if (in_valid) begin
      if (in_first) begin
        if (in_active)
          count_cut++;
        in_active = 1'b1;
        in_beat = 0;
        in_number = next_number;
        next_number = next_number + 4'd1;
        in_shift = alignment_shift(in_exponent, cfg_ref_exp);
        history_number[in_number[2:0]] = in_number;
        history_valid[in_number[2:0]] = 1'b0;
        latest_number = in_number;
        port_starts++;
        in_sequence = port_starts;

        // an off-grid start cancels the old grid's visits at its own edge and the next
        if (grid_valid && (t - grid_base) % 64 != 0) begin
          cancel_first = t;
          cancel_last = t + 1;
        end
        start_edge_queue.push_back(t + 2);
        start_sequence_queue.push_back(port_starts);
        take = 1'b1;
      end else if (in_active) begin
        in_beat++;
        take = 1'b1;
      end
    end else if (in_active) begin
      count_cut++;
      in_active = 1'b0;
    end
    if (take) begin
      if (!in_beat[0]) begin
        first_beat = in_data;
      end else begin
        slot = in_beat >> 1;
        store_edge[longint'(in_sequence) * 32 + slot] = t + 3;
        index = int'((t + 9) % 16);
        predict_valid[index] = 1'b1;
        predict_first[index] = slot == 0;
        predict_frame[index] = in_number;
        predict_known[index] = identity_taps;
        predict_data[index] = identity_beat(first_beat, in_shift);
        index = int'((t + 10) % 16);
        predict_valid[index] = 1'b1;
        predict_first[index] = 1'b0;
        predict_frame[index] = in_number;
        predict_known[index] = identity_taps;
        predict_data[index] = identity_beat(in_data, in_shift);
        pair_edge.push_back(t);
        pair_frame.push_back(in_number);
      end
      if (in_beat == 63) begin
        count_frames++;
        history_valid[in_number[2:0]] = 1'b1;
        in_active = 1'b0;
      end
    end
  endtask

  task automatic partition_starts(longint t);
    while (start_edge_queue.size() > 0 && start_edge_queue[0] <= t) begin
      grid_base = start_edge_queue.pop_front() - 2;
      part_sequence = start_sequence_queue.pop_front();
      grid_valid = 1'b1;
    end
  endtask

  // error-store writes land three edges after the port, after that edge's visit
  task automatic store_events(longint t);
    int slot;
    int buffer;
    int acceptance;
    while (write_edge_queue.size() > 0 && write_edge_queue[0] <= t) begin
      void'(write_edge_queue.pop_front());
      slot = write_slot_queue.pop_front();
      buffer = int'(write_buffer_queue.pop_front());
      acceptance = write_acceptance_queue.pop_front();

      // slot 0 hands the buffer to its frame and drops what the previous frame left pending
      if (slot == 0) begin
        for (int index = 0; index < 32; index++)
          if (pending[buffer][index]) begin
            pending[buffer][index] = 1'b0;
            slots_replaced++;
            count_dropped += 8;
          end
        buffer_owner[buffer] = acceptance;
      end
      pending[buffer][slot] = 1'b1;
      pending_beat[buffer][slot] = write_beat_queue.pop_front();
    end
  endtask

  // gradient visit of one slot; the tap write edge is not visible at the ports, so it is
  // taken from this schedule and confirmed only by the output comparison and the tap reads.
  // an APB write cancels only its own half of an update, so the last tap write stays at v+7
  task automatic visit_slot(int slot, longint t, bit cancelled);
    bit ready [2];
    int buffer;
    int owner;
    int stored;
    int age;
    longint key;
    for (int b = 0; b < 2; b++)
      ready[b] = pending[b][slot];
    if (!ready[0] && !ready[1])
      return;
    if (cancelled) begin
      visits_cancelled++;
      return;
    end
    if (ready[0] && ready[1]) begin
      slots_double++;
      buffer = buffer_owner[0] < buffer_owner[1] ? 0 : 1;
    end else begin
      buffer = ready[0] ? 0 : 1;
    end

    // a new frame's slot 0 written into the buffer on this edge overwrites the slot as it
    // is read, so the visit is dropped and counted
    if (slot == 0)
      for (int index = 0; index < write_edge_queue.size() && write_edge_queue[index] <= t; index++)
        if (write_slot_queue[index] == 0 && int'(write_buffer_queue[index]) == buffer) begin
          slots_replaced++;
          count_dropped += 8;
          pending[buffer][slot] = 1'b0;
          return;
        end

    // age check against frame F as the partitions see it
    owner = buffer_owner[buffer];
    age = accepted_age[owner] + part_sequence - accepted_starts[owner];
    if (age > 7)
      age = 7;
    key = longint'(part_sequence) * 32 + slot;
    stored = (store_edge.exists(key) && store_edge[key] < t) ? 1 : 0;
    if (age + stored >= 1 && age + stored <= 4) begin
      slots_applied++;
      last_update[slot] = t;
      group_updated[owner % 4] = 1'b1;
      if (t + 7 - pending_beat[buffer][slot] > longint'(tap_latency_max))
        tap_latency_max = int'(t + 7 - pending_beat[buffer][slot]);
      if (t + 7 - pending_beat[buffer][slot] < longint'(tap_latency_min))
        tap_latency_min = int'(t + 7 - pending_beat[buffer][slot]);
    end else begin
      slots_dropped++;
      count_dropped += 8;
    end
    pending[buffer][slot] = 1'b0;
  endtask

  function automatic bit schedule_busy(longint t);
    foreach (pending[buffer, slot])
      if (pending[buffer][slot])
        return 1'b1;
    foreach (last_update[slot])
      if (t < last_update[slot] + 8)
        return 1'b1;
    return write_edge_queue.size() > 0 || err_active && err_accepted;
  endfunction

  // frame tracking on the port register edges
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      tracker_reset();
      release_edges = 0;
    end else begin
      if (release_edges < 1000000)
        release_edges++;

      // the third edge after release may go either way, and the runs leave it without a frame
      // start; in scan mode the synchronizers are bypassed and the first edge takes beats
      if (release_edges >= (test_mode ? 1 : 4)) begin
        history_number_before = history_number;
        history_valid_before = history_valid;
        track_input(cycle);
        partition_starts(cycle);
        if (grid_valid && cycle > grid_base && ((cycle - grid_base) % 64) % 2 == 1)
          visit_slot(int'(((cycle - grid_base) % 64) / 2), cycle, cycle >= cancel_first && cycle <= cancel_last);
        store_events(cycle);
        track_error(cycle);
      end
    end
  end

  // output check against the tracker, and output timing
  always @(negedge clk) begin
    int index;
    index = int'(cycle % 16);
    if (checking_outputs) begin
      if (out_valid !== predict_valid[index] || out_first !== (predict_valid[index] & predict_first[index]))
        fail($sformatf("output timing: expected out_valid %0b out_first %0b actual %0b %0b",
                       predict_valid[index], predict_valid[index] & predict_first[index], out_valid, out_first));
      else if (predict_valid[index] && out_frame !== predict_frame[index])
        fail($sformatf("out_frame: expected %0d actual %0d", predict_frame[index], out_frame));
      else if (predict_valid[index] && predict_known[index] && out_data !== predict_data[index])
        fail($sformatf("out_data with identity taps: expected %h actual %h", predict_data[index], out_data));
      if (predict_valid[index])
        beats_compared++;
      if (out_valid) begin
        out_held = 1'b1;
        out_held_data = out_data;
      end else if (out_held && out_data !== out_held_data) begin
        fail($sformatf("out_data changed while out_valid is low: held %h now %h", out_held_data, out_data));
        out_held_data = out_data;
      end
      if (out_valid) begin
        if (out_first) begin
          out_second = 1'b0;
          if (last_out_first >= 0) begin
            frame_spacings++;
            if (int'(cycle - last_out_first) > frame_cycles_max)
              frame_cycles_max = int'(cycle - last_out_first);
          end
          last_out_first = cycle;
        end
        if (out_second) begin
          if (pair_edge.size() == 0) begin
            fail("output bin pair with no input bin pair");
          end else begin
            if (out_frame !== pair_frame[0])
              fail($sformatf("output bin pair of frame %0d where frame %0d was next", out_frame, pair_frame[0]));
            if (int'(cycle - pair_edge[0]) > out_latency_max)
              out_latency_max = int'(cycle - pair_edge[0]);
            out_pairs++;
            void'(pair_edge.pop_front());
            void'(pair_frame.pop_front());
          end
        end
        out_second = ~out_second;
      end
    end
    predict_valid[index] = 1'b0;
    predict_first[index] = 1'b0;
    predict_known[index] = 1'b0;
  end

  // apb slave outputs
  always @(posedge pclk) begin
    if (checking_apb) begin
      if (!presetn) begin
        if (preset_low_edges >= 1 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0))
          fail($sformatf("apb outputs while presetn is asserted: pready %0b pslverr %0b prdata 0x%08h",
                         pready, pslverr, prdata));
        preset_low_edges++;
      end else begin
        preset_low_edges = 0;
        if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1))
          fail("pready outside an access phase");
      end
    end
  end

  // apb master
  task automatic apb_access(input bit now, input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit abandoned);
    longint start;
    int waits;
    rdata = 32'd0;
    error = 1'b0;
    abandoned = 1'b0;
    if (!now && $realtime != apb_idle_time)
      @(negedge pclk);
    start = cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        apb_ready_cycle = cycle;
        apb_ready_time = $realtime;
        @(negedge pclk);
        break;
      end
      waits++;
      if (real'(waits) * pclk_period > APB_WAIT_NS) begin
        fail($sformatf("apb %s of 0x%03h got no pready in %0d pclk cycles", write ? "write" : "read",
                       address, waits));
        finish_run();
      end
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_idle_time = abandoned ? -1.0 : $realtime;
    apb_cycles = cycle - start;
    apb_start_cycle = start;
    apb_complete_cycle = cycle;
    apb_accesses++;
    if (address[11:2] == TAP_INDEX[11:2] || address[11:2] == TAP_DATA[11:2]) begin
      if (error || abandoned)
        tap_index_known = 1'b0;
      else if (address[11:2] == TAP_INDEX[11:2] && write)
        tap_index_value = wdata[11:0];
      else if (address[11:2] == TAP_DATA[11:2])
        tap_index_value = tap_index_value + 12'd1;
      if (!error && !abandoned && address[11:2] == TAP_INDEX[11:2] && write)
        tap_index_known = 1'b1;
    end
    if (write && !error && !abandoned) begin
      if (address[11:2] == CTRL[11:2]) begin
        cfg_adapt = wdata[0];
        cfg_ctrl = wdata & 32'h0000_00f1;
      end
      if (address[11:2] == REF_EXP[11:2])
        cfg_ref_exp = wdata[3:0];
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(1'b0, 1'b1, address, data, rdata, error, abandoned);
    checks++;
    if (error || abandoned)
      fail($sformatf("apb write of 0x%08h to 0x%03h: pslverr %0b abandoned %0b", data, address, error, abandoned));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, 1'b0, address, 32'd0, data, error, abandoned);
    checks++;
    if (error || abandoned)
      fail($sformatf("apb read of 0x%03h: pslverr %0b abandoned %0b", address, error, abandoned));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    check_value($sformatf("%s (0x%03h)", what, address), expected, data);
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] wdata, bit zero_read, string what);
    logic [31:0] data;
    bit error;
    bit abandoned;
    apb_access(1'b0, write, address, wdata, data, error, abandoned);
    require(error && !abandoned, $sformatf("%s: %s of 0x%03h completed without pslverr", what,
                                           write ? "write" : "read", address));
    if (zero_read && !write)
      check_value($sformatf("%s: read data of 0x%03h", what, address), 32'd0, data);
  endtask

  // handshake margin of seven pclk cycles on top of the core's 80
  function automatic int tap_bound();
    return int'((80.0 * clk_period + 7.0 * pclk_period) / clk_period);
  endfunction

  task automatic select_tap(logic [11:0] index);
    if (!tap_index_known || tap_index_value != index)
      apb_write(TAP_INDEX, 32'(index));
  endtask

  task automatic tap_write(logic [11:0] index, logic [31:0] data);
    select_tap(index);
    apb_write(TAP_DATA, data);
  endtask

  task automatic tap_read(logic [11:0] index, output logic [31:0] data);
    select_tap(index);
    apb_read(TAP_DATA, data);
  endtask

  // the schedule does not follow preset writes that cancel updates, so none may be due
  task automatic tap_preset(logic [31:0] data, output bit seen_busy);
    require(!schedule_busy(cycle), "preset requested with error slots pending or an update in flight");
    apb_write(CTRL, (data & 32'hffff_fffd) | 32'h2);
    preset_wait(data, seen_busy);
  endtask

  task automatic preset_wait(logic [31:0] data, output bit seen_busy);
    logic [31:0] value;
    int polls;
    seen_busy = 1'b0;
    polls = 0;
    do begin
      apb_read(CTRL, value);
      if (value[1])
        seen_busy = 1'b1;
      polls++;
    end while (value[1] && polls < 32);
    require(!value[1], "CTRL.PRESET still reads 1 after 32 polls");
    check_value("CTRL after the preset", data & 32'h0000_00f1, value);
  endtask

  // stimulus
  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_exponent = 4'd0;
    in_data = '0;
    err_valid = 1'b0;
    err_first = 1'b0;
    err_frame = 4'd0;
    err_data = '0;
  endtask

  task automatic drive_word(logic [543:0] word, bit input_only);
    in_data = word[255:0];
    in_exponent = word[515:512];
    in_valid = word[520];
    in_first = word[521];
    err_data = input_only ? '0 : word[511:256];
    err_frame = input_only ? 4'd0 : word[519:516];
    err_valid = input_only ? 1'b0 : word[522];
    err_first = input_only ? 1'b0 : word[523];
  endtask

  task automatic compare_expect(int line);
    logic [335:0] word;
    word = expect_mem[line];
    lines_compared++;
    checks++;
    if (out_valid !== word[324] || out_first !== word[325]) begin
      fail($sformatf("line %0d: expected out_valid %0b out_first %0b actual %0b %0b", line, word[324], word[325],
                     out_valid, out_first));
    end else if (word[324]) begin
      if (out_frame !== word[323:320])
        fail($sformatf("line %0d: out_frame expected %0d actual %0d", line, word[323:320], out_frame));
      if (!word[326] && out_data !== word[319:0]) begin
        for (int lane = 0; lane < 8; lane++)
          if (out_data[40 * lane +: 40] !== word[40 * lane +: 40]) begin
            fail($sformatf("line %0d: out_data lane %0d expected %h actual %h", line, lane,
                           word[40 * lane +: 40], out_data[40 * lane +: 40]));
            break;
          end
      end
    end
  endtask

  // drives lines [first, traffic_end); release_line and traffic_end may be moved while it runs
  task automatic drive_traffic(int first, int last, bit compare, bit input_only);
    int line;
    traffic_end = last;
    traffic_done = 1'b0;
    expect_active = compare;
    line = first;
    @(negedge clk);
    while (line < traffic_end) begin
      if (line == release_line)
        rst_n = 1'b1;
      drive_word(stim_mem[line], input_only);
      traffic_line = line;
      @(negedge clk);
      if (expect_active)
        compare_expect(line);
      line++;
    end
    drive_idle();
    traffic_done = 1'b1;
  endtask

  task automatic drive_frames(int frames, int length = 64);
    @(negedge clk);
    for (int frame = 0; frame < frames; frame++)
      for (int beat = 0; beat < length; beat++) begin
        in_valid = 1'b1;
        in_first = beat == 0;
        in_exponent = beat == 0 ? 4'($urandom_range(0, 15)) : 4'd0;
        for (int lane = 0; lane < 8; lane++)
          in_data[32 * lane +: 32] = $urandom;
        @(negedge clk);
      end
    drive_idle();
  endtask

  // a one-beat error frame on every edge
  task automatic drive_short_frames(int frames);
    @(negedge clk);
    for (int lane = 0; lane < 8; lane++)
      err_data[32 * lane +: 32] = $urandom;
    for (int frame = 0; frame < frames; frame++) begin
      err_valid = 1'b1;
      err_first = 1'b1;
      err_frame = 4'(frame);
      @(negedge clk);
    end
    drive_idle();
  endtask

  task automatic drive_error_frame(logic [3:0] number, int source);
    @(negedge clk);
    for (int beat = 0; beat < 64; beat++) begin
      err_valid = 1'b1;
      err_first = beat == 0;
      err_frame = beat == 0 ? number : 4'd0;
      err_data = stim_mem[source + beat][511:256];
      @(negedge clk);
    end
    drive_idle();
  endtask

  // case files
  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic need_file(string path, bit required, output bit found);
    found = file_exists(path);
    if (!found) begin
      if (required) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
    end
  endtask

  task automatic load_case(string name);
    bit found;
    int last;
    for (int index = 0; index < MAX_LINES; index++) begin
      stim_mem[index] = {20'hfffff, 524'd0};
      expect_mem[index] = {9'h1ff, 327'd0};
    end
    for (int index = 0; index < MAX_WORDS; index++) begin
      setup_mem[index] = 48'hf000_0000_0000;
      check_mem[index] = 48'hf000_0000_0000;
      during_mem[index] = 48'hf000_0000_0000;
    end
    need_file(case_file(name, "setup.hex"), 1'b1, found);
    $readmemh(case_file(name, "setup.hex"), setup_mem);
    need_file(case_file(name, "stim.hex"), 1'b1, found);
    $readmemh(case_file(name, "stim.hex"), stim_mem);
    need_file(case_file(name, "expect.hex"), 1'b1, found);
    $readmemh(case_file(name, "expect.hex"), expect_mem);
    need_file(case_file(name, "check.hex"), 1'b1, found);
    $readmemh(case_file(name, "check.hex"), check_mem);
    need_file(case_file(name, "during.hex"), 1'b0, has_during);
    if (has_during)
      $readmemh(case_file(name, "during.hex"), during_mem);

    line_count = -1;
    last = -1;
    for (int index = 0; index < MAX_WORDS; index++) begin
      if (setup_mem[index][47:44] == 4'd5)
        line_count = int'(setup_mem[index][31:0]);
      if (setup_mem[index][47:44] == 4'd0) begin
        last = index;
        break;
      end
    end
    if (last < 0)
      fail("setup.hex has no end word");
    if (line_count <= 0 || line_count >= MAX_LINES) begin
      fail($sformatf("setup.hex gives %0d stimulus lines", line_count));
      finish_run();
    end
    for (int index = 0; index < line_count; index++) begin
      if (stim_mem[index][543:524] != 20'd0) begin
        fail($sformatf("stim.hex line %0d is missing or malformed", index));
        finish_run();
      end
      if (expect_mem[index][335:327] != 9'd0) begin
        fail($sformatf("expect.hex line %0d is missing or malformed", index));
        finish_run();
      end
    end
    if (stim_mem[line_count][543:524] != 20'hfffff || expect_mem[line_count][335:327] != 9'h1ff)
      fail($sformatf("stimulus or expected outputs run past %0d lines", line_count));
  endtask

  // start of every run
  task automatic start_run();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_idle();
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge clk);
    checking_outputs = 1'b1;
    repeat (3) @(negedge pclk);
    checking_apb = 1'b1;
    repeat (100) @(negedge clk);
    repeat (22) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    #(pclk_period * 0.37);
    presetn = 1'b1;
    wait (release_edges >= BLACKOUT_CYCLES + 10);
  endtask

  task automatic run_setup();
    logic [3:0]  kind;
    logic [11:0] address;
    logic [31:0] data;
    bit busy;
    for (int index = 0; index < MAX_WORDS; index++) begin
      kind = setup_mem[index][47:44];
      address = setup_mem[index][43:32];
      data = setup_mem[index][31:0];
      case (kind)
        4'd0: break;
        4'd1: apb_write(address, data);
        4'd2: tap_write(address, data);
        4'd5: ;
        4'd6: tap_preset(data, busy);
        default: begin
          fail($sformatf("setup.hex word %0d has kind %0d", index, kind));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic run_check();
    logic [3:0]  kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int index;
    index = 0;
    while (index < MAX_WORDS) begin
      kind = check_mem[index][47:44];
      address = check_mem[index][43:32];
      data = check_mem[index][31:0];
      case (kind)
        4'd0: break;
        4'd3: begin
          tap_read(address, value);
          check_value($sformatf("tap 0x%03h", address), data, value);
        end
        4'd4: expect_register(address, data, "register");
        4'd7: begin
          require(check_mem[index + 1][47:44] == 4'd8 && check_mem[index + 1][43:32] == address,
                  $sformatf("check.hex word %0d of kind 7 is not followed by its kind 8", index));
          tap_read(address, value);
          checks++;
          if (value !== data && value !== check_mem[index + 1][31:0])
            fail($sformatf("tap 0x%03h: expected 0x%08h or 0x%08h actual 0x%08h", address, data,
                           check_mem[index + 1][31:0], value));
          index++;
        end
        default: begin
          fail($sformatf("check.hex word %0d has kind %0d", index, kind));
          finish_run();
        end
      endcase
      index++;
    end
  endtask

  // accesses started while the stimulus runs
  task automatic run_during();
    logic [3:0]  kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int start;
    start = 0;
    during_done = 1'b0;
    for (int index = 0; index < MAX_WORDS; index++) begin
      kind = during_mem[index][47:44];
      address = during_mem[index][43:32];
      data = during_mem[index][31:0];
      case (kind)
        4'd0: break;
        4'd10: start = int'(data);
        4'd9, 4'd11: begin
          require(start < line_count, $sformatf("during.hex starts an access at line %0d", start));
          select_tap(address);
          if (traffic_line >= start)
            fail($sformatf("tap access of during.hex word %0d could not start at line %0d", index, start));
          wait (traffic_line >= start);
          if (kind == 4'd9) begin
            apb_write(TAP_DATA, data);
          end else begin
            apb_read(TAP_DATA, value);
            check_value($sformatf("tap 0x%03h read during traffic", address), data, value);
            $display("bench: tap 0x%03h read during traffic in %0d cycles of clk, bound %0d", address,
                     apb_cycles, tap_bound());
          end
          require(apb_cycles <= longint'(tap_bound()),
                  $sformatf("tap access of during.hex word %0d took %0d cycles, bound %0d", index, apb_cycles, tap_bound()));
        end
        default: begin
          fail($sformatf("during.hex word %0d has kind %0d", index, kind));
          finish_run();
        end
      endcase
    end
    during_done = 1'b1;
  endtask

  // counters of the bench's own schedule against the registers
  task automatic compare_counters();
    expect_register(FRAME_COUNT, count_frames, "FRAME_COUNT against the bench's count");
    expect_register(CUT_FRAMES, count_cut, "CUT_FRAMES against the bench's count");
    expect_register(ERR_ACCEPTED, count_accepted, "ERR_ACCEPTED against the bench's count");
    expect_register(ERR_REJECTED, count_rejected, "ERR_REJECTED against the bench's count");
    expect_register(ERR_DROPPED, count_dropped, "ERR_DROPPED against the bench's schedule");
    expect_register(ERR_ENERGY, energy_value, "ERR_ENERGY against the bench's sum");
    expect_register(ERR_ENERGY_FRAME, energy_frame_value, "ERR_ENERGY_FRAME against the bench's frame");
  endtask

  task automatic print_figures(bit frame_figure);
    if (frame_figure) begin
      require(frame_spacings > 0, "no two output frames to measure frame_cycles");
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
    end
    if (out_pairs > 0)
      $display("FIGURE out_latency_cycles %0d", out_latency_max);
    if (error_traffic && slots_applied > 0) begin
      $display("FIGURE tap_latency_cycles %0d", tap_latency_max);
      $display("bench: tap latency %0d to %0d cycles", tap_latency_min, tap_latency_max);
    end
    $display("bench: %0d lines compared, %0d output beats predicted, %0d bin pairs timed, %0d apb accesses",
             lines_compared, beats_compared, out_pairs, apb_accesses);
    $display("bench: error slots %0d applied, %0d dropped by age, %0d replaced at a takeover",
             slots_applied, slots_dropped, slots_replaced);
    if (slots_double > 0)
      $display("bench: %0d visits found both buffers of a slot pending", slots_double);
    if (visits_cancelled > 0)
      $display("bench: %0d visits of pending slots cancelled by an off-grid frame start", visits_cancelled);
  endtask

  // model-backed cases
  task automatic run_case(string name);
    load_case(name);
    watchdog_ns = 120000.0 + real'(line_count) * clk_period * 4.0;
    start_run();
    if (name == "apb")
      check_register_map();
    run_setup();
    during_done = 1'b1;
    if (has_during) begin
      during_done = 1'b0;
      fork
        run_during();
      join_none
    end
    drive_traffic(0, line_count, 1'b1, 1'b0);
    require(lines_compared == line_count, "not every stimulus line was compared");
    require(beats_compared > 0, "no output beat was expected");
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    wait (during_done);
    run_check();
    compare_counters();
    print_figures(name == "workload");
  endtask

  // register map, before the case's own setup
  task automatic check_register_map();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    bit busy;
    bit error;
    bit abandoned;
    int bound;
    int polls;
    longint write_start;
    longint write_ready;

    // reset values
    expect_register(CTRL, 32'h0000_0080, "reset value of CTRL");
    expect_register(REF_EXP, 32'd0, "reset value of REF_EXP");
    expect_register(FRAME_COUNT, 32'd0, "reset value of FRAME_COUNT");
    expect_register(CUT_FRAMES, 32'd0, "reset value of CUT_FRAMES");
    expect_register(ERR_ACCEPTED, 32'd0, "reset value of ERR_ACCEPTED");
    expect_register(ERR_REJECTED, 32'd0, "reset value of ERR_REJECTED");
    expect_register(ERR_DROPPED, 32'd0, "reset value of ERR_DROPPED");
    expect_register(ERR_ENERGY, 32'd0, "reset value of ERR_ENERGY");
    expect_register(ERR_ENERGY_FRAME, 32'd0, "reset value of ERR_ENERGY_FRAME");
    expect_register(TAP_INDEX, 32'd0, "reset value of TAP_INDEX");

    // read and write fields
    apb_write(CTRL, 32'hffff_fffd);
    expect_register(CTRL, 32'h0000_00f1, "CTRL fields");
    apb_write(CTRL, 32'h5a5a_5a50);
    expect_register(CTRL, 32'h0000_0050, "CTRL fields");
    apb_write(REF_EXP, 32'hffff_ffff);
    expect_register(REF_EXP, 32'h0000_000f, "REF_EXP field");
    apb_write(REF_EXP, 32'h1234_5678);
    expect_register(REF_EXP, 32'h0000_0008, "REF_EXP field");
    apb_write(TAP_INDEX, 32'hffff_ffff);
    expect_register(TAP_INDEX, 32'h0000_0fff, "TAP_INDEX field");
    apb_write(TAP_INDEX, 32'habcd_e123);
    expect_register(TAP_INDEX, 32'h0000_0123, "TAP_INDEX field");
    apb_write(12'h007, 32'h0000_0003);
    expect_register(12'h006, 32'h0000_0003, "REF_EXP through an unaligned address");

    // unmapped offsets and read-only registers
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h800, 12'hFFC};
    foreach (unmapped[position]) begin
      expect_error(1'b1, unmapped[position], 32'hffff_ffff, 1'b0, "unmapped offset");
      expect_error(1'b0, unmapped[position], 32'd0, 1'b0, "unmapped offset");
    end
    for (logic [11:0] address = FRAME_COUNT; address <= ERR_ENERGY_FRAME; address += 12'd4) begin
      expect_error(1'b1, address, 32'h0000_0155, 1'b0, "read-only register");
      expect_register(address, 32'd0, "read-only register after a write");
    end
    expect_register(CTRL, 32'h0000_0050, "CTRL after rejected writes");
    expect_register(REF_EXP, 32'h0000_0003, "REF_EXP after rejected writes");
    expect_register(TAP_INDEX, 32'h0000_0123, "TAP_INDEX after rejected writes");

    // tap index increment and wrap, with no traffic
    bound = tap_bound();
    apb_write(TAP_INDEX, 32'd4094);
    apb_write(TAP_DATA, 32'h8001_7ffe);
    require(apb_cycles <= longint'(bound), $sformatf("tap write with no traffic took %0d cycles, bound %0d", apb_cycles, bound));
    expect_register(TAP_INDEX, 32'd4095, "TAP_INDEX after a tap write");
    apb_write(TAP_DATA, 32'h7fff_8000);
    expect_register(TAP_INDEX, 32'd0, "TAP_INDEX after a tap write at 4095");
    apb_write(TAP_INDEX, 32'd4094);
    apb_read(TAP_DATA, value);
    require(apb_cycles <= longint'(bound), $sformatf("tap read with no traffic took %0d cycles, bound %0d", apb_cycles, bound));
    check_value("tap 4094 read back", 32'h8001_7ffe, value);
    expect_register(TAP_INDEX, 32'd4095, "TAP_INDEX after a tap read");
    apb_read(TAP_DATA, value);
    check_value("tap 4095 read back", 32'h7fff_8000, value);
    expect_register(TAP_INDEX, 32'd0, "TAP_INDEX after a tap read at 4095");

    // preset: busy for 72 cycles from the core's take of the write, which lies inside the
    // write's own access, and a read is seen by the core inside its own access
    tap_write(12'd0, 32'h1234_5678);
    apb_write(CTRL, 32'h0000_0002);
    write_start = apb_start_cycle;
    write_ready = apb_ready_cycle;
    apb_read(CTRL, value);
    require(apb_ready_cycle < write_start + PRESET_CYCLES,
            $sformatf("CTRL read %0d cycles after the preset request, too late to see PRESET at 1",
                      apb_ready_cycle - write_start));
    check_value("CTRL read soon after the preset request", 32'h0000_0002, value);
    polls = 0;
    while (value[1] && polls < 64) begin
      require(apb_start_cycle <= write_ready + PRESET_CYCLES,
              $sformatf("CTRL.PRESET read 1 by a read started %0d cycles after the request completed",
                        apb_start_cycle - write_ready));
      apb_read(CTRL, value);
      polls++;
    end
    check_value("CTRL after the preset", 32'h0000_0000, value);
    $display("bench: %0d reads saw CTRL.PRESET at 1, the next completed %0d cycles after the request", polls,
             apb_ready_cycle - write_start);
    require(apb_ready_cycle >= write_start + PRESET_CYCLES,
            $sformatf("CTRL.PRESET read 0 by a read completed %0d cycles after the request started",
                      apb_ready_cycle - write_start));
    tap_read(12'd0, value);
    check_value("tap H(0,x,0) of slot 0 after the preset", 32'h0000_4000, value);

    // a tap read and a tap write behind a running preset, on word 63, its last
    tap_write(12'd126, 32'h0bad_cafe);
    apb_write(TAP_INDEX, 32'd126);
    apb_write(CTRL, 32'h0000_0002);
    write_start = apb_start_cycle;
    apb_read(TAP_DATA, value);
    require(apb_start_cycle - write_start <= PRESET_CYCLES / 2,
            $sformatf("tap read started %0d cycles after the preset request, too late to meet the preset",
                      apb_start_cycle - write_start));
    require(apb_ready_cycle >= write_start + PRESET_CYCLES,
            $sformatf("tap read under a preset completed %0d cycles after the request", apb_ready_cycle - write_start));
    require(apb_ready_cycle - write_start <= longint'(tap_bound() + PRESET_CYCLES),
            $sformatf("tap read under a preset took %0d cycles from the request", apb_ready_cycle - write_start));
    check_value("tap H(1,x,0) of slot 31 read while the preset runs", 32'h0000_4000, value);
    preset_wait(32'h0000_0000, busy);
    apb_write(TAP_INDEX, 32'd127);
    apb_write(CTRL, 32'h0000_0002);
    write_start = apb_start_cycle;
    apb_write(TAP_DATA, 32'h5a5a_a5a5);
    require(apb_start_cycle - write_start <= PRESET_CYCLES / 2,
            $sformatf("tap write started %0d cycles after the preset request, too late to meet the preset",
                      apb_start_cycle - write_start));
    require(apb_ready_cycle >= write_start + PRESET_CYCLES,
            $sformatf("tap write under a preset completed %0d cycles after the request", apb_ready_cycle - write_start));
    preset_wait(32'h0000_0000, busy);
    tap_read(12'd127, value);
    check_value("tap H(1,y,0) of slot 31 written while the preset ran", 32'h5a5a_a5a5, value);
    tap_read(12'd126, value);
    check_value("tap H(1,x,0) of slot 31 beside the written half", 32'h0000_4000, value);
    tap_read(12'd3, value);
    check_value("tap H(1,y,0) of slot 0 after the preset", 32'h0000_0000, value);
    expect_register(CTRL, 32'h0000_0000, "CTRL after the preset");

    // an apb reset abandons a tap write that waits behind a preset, after the core has taken it,
    // and the core still makes the write
    apb_write(TAP_INDEX, 32'd125);
    apb_write(CTRL, 32'h0000_0002);
    fork
      apb_access(1'b0, 1'b1, TAP_DATA, 32'h2468_ace0, value, error, abandoned);
      begin
        wait (psel && penable);
        repeat (12) @(negedge clk);
        presetn = 1'b0;
      end
    join
    require(abandoned, "tap write behind a preset was not abandoned by presetn");
    #(24.0 * pclk_period);
    presetn = 1'b1;
    preset_wait(32'h0000_0000, busy);
    tap_read(12'd125, value);
    check_value("tap H(0,y,0) of slot 31 written by an access abandoned under presetn", 32'h2468_ace0, value);

    apb_write(CTRL, 32'h0000_0080);
    apb_write(REF_EXP, 32'd0);
    apb_write(TAP_INDEX, 32'd0);
    expect_register(FRAME_COUNT, 32'd0, "FRAME_COUNT after the register checks");
  endtask

  // resets, with the workload's stimulus as traffic
  bit          kept_tap [4096];
  bit          cleared_slot [4][32];

  // a tap as the setup left it, unknown before its first preset
  function automatic logic [31:0] setup_tap(logic [11:0] index);
    logic [31:0] value;
    value = 'x;
    for (int position = 0; position < MAX_WORDS && setup_mem[position][47:44] != 4'd0; position++) begin
      if (setup_mem[position][47:44] == 4'd6)
        value = index[8:7] == {1'b0, index[0]} ? 32'h0000_4000 : 32'd0;
      if (setup_mem[position][47:44] == 4'd2 && setup_mem[position][43:32] == index)
        value = setup_mem[position][31:0];
    end
    return value;
  endfunction

  task automatic run_resets();
    int first_error [$];
    int frame_start [$];
    int assert_line;
    int release_target;
    longint assert_cycle;
    realtime asserted;
    logic [31:0] ctrl_before;
    logic [31:0] value;
    bit error;
    bit abandoned;
    bit busy;
    int kept_checked;
    bit cleared_checked;
    longint preset_next;
    int cut_before;

    load_case("workload");
    watchdog_ns = 600000.0;
    for (int line = 0; line < line_count; line++) begin
      if (stim_mem[line][522] && stim_mem[line][523])
        first_error.push_back(line);
      if (stim_mem[line][520] && stim_mem[line][521])
        frame_start.push_back(line);
    end
    require(first_error.size() > 4 && frame_start.size() > 26, "workload stimulus has too few frames");
    for (int index = 0; index < 4096; index++)
      kept_tap[index] = 1'b0;
    for (int index = 0; index < MAX_WORDS && setup_mem[index][47:44] != 4'd0; index++)
      if (setup_mem[index][47:44] == 4'd2)
        kept_tap[setup_mem[index][43:32]] = 1'b1;
    foreach (cleared_slot[group, slot])
      cleared_slot[group][slot] = 1'b0;

    start_run();
    run_setup();

    // core reset in mid traffic, with an access in flight
    release_line = -1;
    fork
      drive_traffic(0, line_count, 1'b1, 1'b0);
      begin
        wait (traffic_line >= first_error[2] - 55);
        ctrl_before = cfg_ctrl;
        fork
          apb_access(1'b0, 1'b0, CTRL, 32'd0, value, error, abandoned);
          begin
            wait (psel && penable);
            repeat (3) @(negedge clk);
            rst_n = 1'b0;
            asserted = $realtime;
            assert_cycle = cycle;
            assert_line = traffic_line;

            // a visit due within a few edges may still land before the reset reaches the
            // partitions, so its term is left out
            foreach (pending[buffer, slot])
              if (pending[buffer][slot]) begin
                if ((2 * slot + 1 - (cycle - grid_base) % 64 + 64) % 64 > 8)
                  cleared_slot[buffer_owner[buffer] % 4][slot] = 1'b1;
                else
                  group_updated[buffer_owner[buffer] % 4] = 1'b1;
              end
          end
        join
        require(apb_ready_cycle >= assert_cycle, "the access meant to be in flight ended before rst_n");
        require(!abandoned, "access in flight when rst_n was asserted was abandoned");
        if (!error) begin
          require(apb_ready_time - asserted <= 4.0 * pclk_period,
                  "access in flight completed without pslverr long after rst_n");
          check_value("CTRL read in flight when rst_n was asserted", ctrl_before, value);
        end
        $display("bench: read in flight at rst_n completed with pslverr %0b", error);
        require(assert_line < first_error[2], "rst_n came after the third error frame started");
        expect_error(1'b1, REF_EXP, 32'h0000_0009, 1'b1, "while rst_n is asserted");
        expect_error(1'b0, CTRL, 32'd0, 1'b1, "while rst_n is asserted");
        expect_error(1'b0, TAP_DATA, 32'd0, 1'b1, "while rst_n is asserted");
        require(rst_n == 1'b0, "rst_n");
        release_target = -1;
        foreach (frame_start[index])
          if (release_target < 0 && frame_start[index] - 1 > traffic_line + 2 &&
              frame_start[index] - 1 >= assert_line + 64)
            release_target = frame_start[index] - 1;
        require(release_target > 0 && release_target + 257 < line_count, "no frame start left to release rst_n at");
        release_line = release_target;
        traffic_end = release_target + 257;
        wait (rst_n);

        // the apb side sees the release up to three pclk cycles late, so either outcome is allowed
        apb_access(1'b1, 1'b1, REF_EXP, 32'h0000_0009, value, error, abandoned);
        require(!abandoned, "write in the first pclk cycle after rst_n was abandoned");
        $display("bench: write in the first pclk cycle after rst_n completed with pslverr %0b", error);
        repeat (4) @(negedge pclk);
        expect_register(REF_EXP, error ? 32'd0 : 32'd9, "REF_EXP after a write in the first cycle after rst_n");
        expect_register(CTRL, 32'h0000_0080, "CTRL after rst_n");
        expect_register(TAP_INDEX, 32'd0, "TAP_INDEX after rst_n");
        apb_write(CTRL, 32'h0000_0051);
        apb_write(REF_EXP, 32'h0000_0004);
      end
    join
    require(count_frames == 3 && count_cut == 0, $sformatf("bench expected 3 whole frames after rst_n, counted %0d and %0d cut",
                                                           count_frames, count_cut));

    // error frames after the blackout: one for a frame from before the reset, one for a new frame
    wait (release_edges >= BLACKOUT_CYCLES + 80);
    drive_error_frame(4'd3, first_error[0]);
    repeat (20) @(negedge clk);
    drive_error_frame(4'd2, first_error[1]);
    repeat (200) @(negedge clk);
    require(count_accepted == 1, "bench expected one error frame accepted after rst_n");
    compare_counters();

    // Terms that no applied slot has reached still hold the setup's taps, the written ones
    // and those of the slots that were pending when rst_n fell, which the reset must drop.
    kept_checked = 0;
    cleared_checked = 1'b0;
    for (int index = 0; index < 4096; index++)
      if (!group_updated[index[8:7]] && (kept_tap[index] || cleared_slot[index[8:7]][index[6:2]])) begin
        tap_read(12'(index), value);
        check_value($sformatf("tap 0x%03h kept through rst_n", index), setup_tap(12'(index)), value);
        kept_checked++;
        if (cleared_slot[index[8:7]][index[6:2]])
          cleared_checked = 1'b1;
      end
    require(kept_checked > 0, "no tap was left untouched by the updates");
    require(cleared_checked, "no slot pending at rst_n was in a term left untouched by the updates");
    $display("bench: %0d taps kept through rst_n", kept_checked);

    // cut frames, stray beats and an off-grid start in the identity traffic
    for (int line = frame_start[3] + 21; line < frame_start[3] + 24; line++)
      stim_mem[line][520] = 1'b0;
    stim_mem[frame_start[5] + 30][521] = 1'b1;
    stim_mem[frame_start[8] + 5][520] = 1'b0;
    stim_mem[frame_start[9] + 63][520] = 1'b0;

    // apb reset in mid transfer while the core runs on identity taps
    tap_preset(32'h0000_0050, busy);
    identity_taps = 1'b1;
    fork
      drive_traffic(frame_start[0], frame_start[12], 1'b0, 1'b1);
      begin
        wait (traffic_line >= frame_start[1] + 20);
        fork
          apb_access(1'b0, 1'b0, CTRL, 32'd0, value, error, abandoned);
          begin
            wait (psel && penable);
            repeat (3) @(negedge clk);
            presetn = 1'b0;
            assert_cycle = cycle;
          end
        join
        require(abandoned, "access in flight when presetn was asserted was not abandoned");
        #(24 * pclk_period);
        presetn = 1'b1;
        apb_access(1'b1, 1'b0, REF_EXP, 32'd0, value, error, abandoned);
        require(!error && !abandoned, "read in the first pclk cycle after presetn failed");
        check_value("REF_EXP read in the first pclk cycle after presetn", 32'h0000_0004, value);
        expect_register(CTRL, 32'h0000_0050, "CTRL after presetn");
        require(traffic_done == 1'b0, "traffic ended before the apb reset was over");
      end
    join
    repeat (20) @(negedge clk);
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    require(count_cut == 5, $sformatf("bench expected 5 cut frames in the identity traffic, counted %0d", count_cut));
    compare_counters();

    // core reset in the identity traffic, released three edges before a frame start that must be seen
    release_line = frame_start[15] - 3;
    fork
      drive_traffic(frame_start[12], frame_start[20], 1'b0, 1'b1);
      begin
        wait (traffic_line >= frame_start[13] + 10);
        rst_n = 1'b0;
      end
    join
    release_line = -1;
    repeat (20) @(negedge clk);
    identity_taps = 1'b0;
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    require(count_frames == 5 && count_cut == 0,
            $sformatf("bench expected 5 whole frames from the fourth edge after rst_n, counted %0d and %0d cut",
                      count_frames, count_cut));
    compare_counters();
    apb_write(CTRL, 32'h0000_0050);

    // in scan mode rst_n reaches the core directly, so a frame at the first edge after release is seen
    test_mode = 1'b1;
    identity_taps = 1'b1;
    release_line = frame_start[22];
    fork
      drive_traffic(frame_start[20], frame_start[26], 1'b0, 1'b1);
      begin
        wait (traffic_line >= frame_start[20] + 10);
        rst_n = 1'b0;
      end
    join
    release_line = -1;
    repeat (20) @(negedge clk);
    test_mode = 1'b0;
    identity_taps = 1'b0;
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    require(count_frames == 4 && count_cut == 0,
            $sformatf("bench expected 4 whole frames from the first edge after rst_n in scan mode, counted %0d and %0d cut",
                      count_frames, count_cut));
    repeat (4) @(negedge pclk);
    compare_counters();
    apb_write(CTRL, 32'h0000_0050);

    // Frames of 20 beats back to back, with no preset since the core reset, which emptied the
    // tap bank's copies of word 0. The first frame's read of word 0 must fill them, so that a
    // read of a slot that no frame reaches steals an edge within the bound, in every term.
    identity_taps = 1'b1;
    cut_before = count_cut;
    fork
      drive_frames(40, 20);
      for (int term = 0; term < 4; term++) begin
        logic [11:0] index;
        index = {3'd0, 2'(term), 5'(27 + term), 1'b0, term == 1};
        if (term == 0)
          repeat (40) @(negedge clk);
        tap_read(index, value);
        check_value($sformatf("tap 0x%03h read under frames of 20 beats after rst_n", index),
                    term < 2 ? 32'h0000_4000 : 32'd0, value);
        require(apb_cycles <= longint'(tap_bound()),
                $sformatf("tap 0x%03h read under frames of 20 beats after rst_n took %0d cycles, bound %0d",
                          index, apb_cycles, tap_bound()));
        $display("bench: tap 0x%03h read under frames of 20 beats after rst_n in %0d cycles of clk", index,
                 apb_cycles);
      end
    join
    repeat (20) @(negedge clk);
    identity_taps = 1'b0;
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    require(count_cut - cut_before == 40,
            $sformatf("bench expected 40 cut frames of 20 beats, counted %0d", count_cut - cut_before));
    compare_counters();

    // identity frames at every shift, enough for FRAME_COUNT to carry out of its low byte
    apb_write(REF_EXP, 32'd7);
    identity_taps = 1'b1;
    fork
      drive_frames(260);

      // Presets under traffic leave the identity outputs alone. A preset meets the filter's
      // read of every word when its word 0 meets the read of a frame's word 0, so the starts
      // step through the frame by less than a pclk period to make sure one of them does.
      begin
        preset_next = cycle + 1000;
        for (int trial = 0; trial < 12; trial++) begin
          wait (cycle >= preset_next);
          apb_write(CTRL, 32'h0000_0052);
          preset_wait(32'h0000_0050, busy);
          preset_next += 64 * 5 + 7;
        end
      end
    join
    repeat (20) @(negedge clk);
    identity_taps = 1'b0;
    require(pair_edge.size() == 0, $sformatf("%0d bin pairs never left", pair_edge.size()));
    require(count_frames == 264, $sformatf("bench expected 264 whole frames, counted %0d", count_frames));
    compare_counters();

    reset_trials();
    print_figures(1'b0);
  endtask

  // both resets at their minimum length, at every clk offset across one access
  logic [31:0] trial_ref_exp;
  logic [31:0] trial_ctrl;
  bit          short_frames_done;

  task automatic reset_trial(int variant, int offset);
    bit write_access;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] other;
    bit error;
    bit abandoned;
    realtime asserted;
    string what;

    what = $sformatf("%s reset at offset %0d", variant == 0 ? "core" : variant == 1 ? "apb" : "both", offset);
    write_access = offset % 2 == 0;
    new_value = 32'($urandom_range(0, 15));
    fork
      apb_access(1'b0, write_access, write_access ? REF_EXP : CTRL, new_value, value, error, abandoned);
      begin
        wait (psel);
        repeat (offset + 1) @(negedge clk);
        #(clk_period * real'($urandom_range(0, 99)) / 100.0);
        asserted = $realtime;
        if (variant != 1)
          rst_n = 1'b0;
        if (variant != 0)
          presetn = 1'b0;
        fork
          if (variant != 1) begin
            repeat (64) @(negedge clk);
            rst_n = 1'b1;
          end
          if (variant != 0) begin
            #(20 * pclk_period);
            presetn = 1'b1;
          end
        join
      end
    join

    // the access in flight
    other = trial_ref_exp;
    if (!error && !abandoned) begin
      if (variant == 0)
        require(apb_ready_time - asserted <= 4.0 * pclk_period,
                {what, ": access completed without pslverr long after rst_n"});
      else
        require(apb_ready_time < asserted, {what, ": access completed under presetn"});
      if (!write_access)
        check_value({what, ": CTRL read in flight"}, trial_ctrl, value);
      else
        trial_ref_exp = new_value;
    end else if (error) begin
      require(variant == 0 && !abandoned, {what, ": pslverr with rst_n high"});
    end else begin
      require(variant != 0, {what, ": access abandoned with presetn high"});
      if (write_access)
        other = new_value;
    end

    // every later access completes once with the right data
    repeat (4) @(negedge pclk);
    if (variant != 1) begin
      trial_ref_exp = 32'd0;
      trial_ctrl = 32'h0000_0080;
      expect_register(CTRL, trial_ctrl, {what, ": CTRL"});
    end
    apb_read(REF_EXP, value);
    checks++;
    if (value !== trial_ref_exp && !(variant == 1 && value === other))
      fail($sformatf("%s: REF_EXP expected 0x%08h actual 0x%08h", what, trial_ref_exp, value));
    new_value = 32'($urandom_range(0, 15));
    apb_write(REF_EXP, new_value);
    expect_register(REF_EXP, new_value, {what, ": REF_EXP written after the reset"});
    trial_ref_exp = new_value;
  endtask

  task automatic reset_trials();
    logic [31:0] value;
    int span;
    trial_ctrl = 32'h0000_0050;
    trial_ref_exp = 32'($urandom_range(1, 15));
    apb_write(REF_EXP, trial_ref_exp);
    span = int'(apb_cycles) + int'(4.0 * pclk_period / clk_period);
    for (int variant = 0; variant < 3; variant++) begin
      // The apb resets leave the core counting, so rejected error frames run beside them
      // until ERR_REJECTED nears the carry into its third byte. It is read there and again
      // after the carry.
      if (variant == 1) begin
        require(!cfg_adapt, "ADAPT set before the rejected frames");
        short_frames_done = 1'b0;
        fork
          begin
            drive_short_frames(int'(32'h0000_ff80 - count_rejected));
            short_frames_done = 1'b1;
          end
        join_none
      end
      for (int offset = 0; offset <= span; offset++)
        reset_trial(variant, offset);
      if (variant == 1) begin
        wait (short_frames_done);
        compare_counters();
        drive_short_frames(int'(32'h0001_0040 - count_rejected));
        compare_counters();
        require(count_rejected == 32'h0001_0040,
                $sformatf("bench expected 65600 rejected frames, counted %0d", count_rejected));
      end
    end
    $display("bench: reset trials over %0d clk offsets in each of 3 cases", span + 1);
  endtask

  // watchdog
  initial begin
    #1;
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0t", $realtime));
        finish_run();
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    // the apb run takes a 2.07 ns pclk, still asynchronous to clk, because a register round trip
    // at 10 ns outlasts the 72-cycle preset and PRESET reading 1 could not be seen; every other
    // run keeps the stated 10 ns
    pclk_period = test_name == "apb" ? 2.07 : 10.0;
    if ($value$plusargs("pclk_ns=%f", pclk_period))
      $display("bench: pclk period %0.3f ns", pclk_period);
    cycle = 0;
    failures = 0;
    checks = 0;
    checking_outputs = 1'b0;
    checking_apb = 1'b0;
    traffic_line = -1;
    traffic_end = 0;
    release_line = -1;
    traffic_done = 1'b0;
    lines_compared = 0;
    beats_compared = 0;
    apb_cycles = 0;
    apb_ready_cycle = 0;
    apb_start_cycle = 0;
    apb_ready_time = 0.0;
    apb_complete_cycle = 0;
    apb_idle_time = -1.0;
    during_done = 1'b1;
    watchdog_ns = 1.0e6;
    apb_accesses = 0;
    preset_low_edges = 0;
    tap_index_value = 12'd0;
    identity_taps = 1'b0;
    release_edges = 0;
    first_beat = '0;
    error_traffic = 1'b0;
    slots_applied = 0;
    slots_dropped = 0;
    slots_double = 0;
    slots_replaced = 0;
    visits_cancelled = 0;
    tap_latency_max = 0;
    tap_latency_min = 1000000;
    foreach (group_updated[group])
      group_updated[group] = 1'b0;
    out_latency_max = 0;
    out_pairs = 0;
    frame_cycles_max = 0;
    frame_spacings = 0;
    has_during = 1'b0;
    line_count = 0;
    tracker_reset();
    case (test_name)
      "workload", "gaps", "stop", "late", "phase", "exponent", "cut", "extremes", "apb", "cutreads",
      "gridreads":
        run_case(test_name);
      "resets": run_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

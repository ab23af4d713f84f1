{
 "top": "fdeq_part",
 "files": [
  "rtl/common/fdeq_clock_gate.sv",
  "rtl/common/fdeq_regfile_128x64.sv",
  "rtl/common/fdeq_regfile_64x64.sv",
  "rtl/common/fdeq_reset_sync.sv",
  "rtl/common/fdeq_sync.sv",
  "rtl/part/fdeq_complex_multiplier.sv",
  "rtl/part/fdeq_error_stage.sv",
  "rtl/part/fdeq_filter.sv",
  "rtl/part/fdeq_filter_limit.sv",
  "rtl/part/fdeq_gradient.sv",
  "rtl/part/fdeq_part.sv",
  "rtl/part/fdeq_part_input.sv",
  "rtl/part/fdeq_tap_access.sv",
  "rtl/part/fdeq_tap_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.95,
   "target_ns": 0.95
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fdeq_tb",
  "files": [
   "rtl/top/fdeq.sv",
   "rtl/top/fdeq_align.sv",
   "rtl/top/fdeq_apb_bridge.sv",
   "rtl/top/fdeq_counter.sv",
   "rtl/top/fdeq_energy.sv",
   "rtl/top/fdeq_history.sv",
   "rtl/top/fdeq_out_delay.sv",
   "rtl/top/fdeq_port_west.sv",
   "rtl/top/fdeq_regfile.sv",
   "rtl/top/fdeq_sequencer.sv",
   "rtl/top/fdeq_spine_in.sv",
   "rtl/top/fdeq_spine_out.sv",
   "rtl/top/fdeq_tap_return.sv",
   "tb/fdeq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=stop",
   "+test=late",
   "+test=phase",
   "+test=exponent",
   "+test=cut",
   "+test=extremes",
   "+test=apb",
   "+test=cutreads",
   "+test=gridreads",
   "+test=resets"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_part_0"
 },
 "spec": "doc/spec.rst",
 "model": "model/fdeq_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fdeq_part/setup.tcl",
  "sdc": [
   "constraints/fdeq_part_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

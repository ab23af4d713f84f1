# fdeq: the slice's top level with eight fdeq_part partitions.
kind = "block"
kit = "asap7"
cells = 28000                        # twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 1.5                    # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.950                    # 1.052 GHz, the sample rate divided by 64
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                     # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                      # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.029]

# port budgets in the functional mode
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]              # the adjacent FFT

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 0.475]              # from across the DSP

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# port budgets in scan shift, 40% of the 5 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the bench's sustained workload
[[goal]]
figure = "bench_frame_cycles"        # cycles between output frames at full input rate
max = 64

[[goal]]
figure = "bench_max_out_latency_cycles"   # last input beat of a bin pair to its last output beat
max = 12

[[goal]]
figure = "bench_max_tap_latency_cycles"   # last beat of an error value to its tap write
max = 76

# the frozen outline: the L in its 616 x 248 um bounding box, which is the
# area that the figure counts; the partitions at 54% utilization, the 12 um
# channels and the strips set it
[[goal]]
figure = "die_area_um2"
max = 152768

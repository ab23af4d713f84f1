# fdeq_part: the equalizer partition, hardened once and placed eight times in fdeq.
# The partition's port budgets follow the top's floorplan and are kept in its own configuration.
kind = "block"
kit = "asap7"
cells = 56000                        # twice the estimate of 28,000 cells at UPDATE_FRAMES = 4

[limits]
ir_drop_pct = 1.0                    # the partition's share of the 2.5% per rail

# register-file power for the IR-drop analysis, added to each instance's
# Liberty power
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.950                    # 1.052 GHz, the sample rate divided by 64
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                      # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.029]

# the frozen outline: the cells and register files at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 9640

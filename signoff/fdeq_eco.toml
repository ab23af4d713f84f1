include = ["signoff/fdeq.limits.toml", "flow/fdeq/feed_points.toml"]
design = "design.json"
patience = 4

# the top after the kit update, on the partitions' ECO layouts and views
[files]
synth = "build/fdeq/1_synth.v"
odb = "build/fdeq/7_eco.odb"
gds = "build/fdeq/7_eco.gds"

# the updated kit's extraction rules at every corner
[[corner]]
name = "SS"
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_eco/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_shift.sdc"]

[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part/abstract_eco/fdeq_part.lef"
gds = "build/fdeq_part/7_eco.gds"
lib = { slow = "build/fdeq_part/abstract_eco/fdeq_part_slow.lib", typical = "build/fdeq_part/abstract_eco/fdeq_part_typical.lib", fast = "build/fdeq_part/abstract_eco/fdeq_part_fast.lib" }
report = "build/signoff/fdeq_part_eco/report.json"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# APB byte lanes: registers are word-aligned, so the two low address bits are not read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at an aligned offset"

# crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "request_write_reg", "u_regfile.g_request_sync[*].u_sync.data_in_reg", "acknowledge_reg", "acknowledge_error_reg", "u_apb_bridge.g_response_sync[*].u_sync.data_in_reg", "u_core_reset.stage_last_reg"]
reason = "four-phase level handshake: the request and acknowledge levels and their held fields each pass a two-stage synchronizer, and the receiver reads the fields one cycle after it sees the level; the core reset's state reaches pclk the same way"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first_reg", "u_core_reset.stage_last_reg"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage_first_reg", "u_apb_reset.stage_last_reg"]
reason = "asserted asynchronously, released through the APB reset synchronizer"

# The ECO replaces or resizes synthesized cells (_N_) in place, and may
# remove surplus hold buffers and the repair buffers that its own repair
# replaces. The command refuses a name that matches no change, so the list
# names only what moved in the run it judges: on release-3's top no hold or
# repair buffer was removed or moved. The partitions, the clock tree and
# every other cell keep their places.
[frozen]
start = "build/fdeq/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["_*_"]
reason = "replaced and resized cells keep their places"

# at most 5% of the top's own cells changed, counted against the cells of
# the start
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

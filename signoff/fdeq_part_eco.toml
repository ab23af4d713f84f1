include = "signoff/fdeq_part.limits.toml"
design = "designs/fdeq_part.json"

# the partition's build folder and the updated kit; -D build=FOLDER
# judges another build
[vars]
build = "build/fdeq_part"
kit_eco = "build/kit_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_eco.odb"
gds = "$build/7_eco.gds"

# the updated kit's extraction rules at every corner
[[corner]]
name = "SS"
rcx = "$kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit_eco/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_part_shift.sdc"]

# port budgets of the partition, from the top's floorplan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# test_mode serves the top's modes, and err_group carries three bits for
# builds with eight update frames; at four, bit 2 is not read
[[allow]]
what = "unread_input"
names = ["test_mode", "err_group[2]"]
reason = "the ports keep the partition's interface the same in every build"

# The ECO may move only the standard cells that it replaced or resized:
# synthesis names them _N_, and repair names its buffers placeN, and
# rebufferN where the route stage's timing repair inserts them. The
# macros, taps and clock tree keep their places.
[frozen]
start = "$build/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["_*_", "place*", "rebuffer*"]
reason = "replaced and resized cells are legalized next to their old places"

# at most 5% of the partition's cells changed, counted against the cells
# of the start (placed cells, less those added, plus those removed)
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

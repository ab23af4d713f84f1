include = "signoff/fdeq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fdeq/1_synth.v"
odb = "build/fdeq/6_final.odb"
gds = "build/fdeq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdeq_shift.sdc"]

[[macro]]
name = "fdeq_part"
lef = "build/fdeq_part/abstract/fdeq_part.lef"
gds = "build/fdeq_part/6_final.gds"
lib = { slow = "build/fdeq_part/abstract/fdeq_part_slow.lib", typical = "build/fdeq_part/abstract/fdeq_part_typical.lib", fast = "build/fdeq_part/abstract/fdeq_part_fast.lib" }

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

Top placement, first run
========================

The top was placed on views written from the placed partition (estimates: no partition clock
tree). OpenROAD accepted the L as a polygonal die and core and blocked the notch itself. Partitions
sit 9.936 um apart in both rows, the middle channel is 11.88 um.

At placement the worst setup slack was +3.2 ps (ideal clocks), but a trial global route left
1,196 overflow in the middle channel (M2, M4, M6, x 100 to 250 um) and -537 ps; with 50 rounds the
overflow cleared and the slack fell to -1,525 ps through detours. Every worst path starts at
``u_regfile.tap_index[11:9]``: the partition number selects among the eight lanes' ``tap_done`` and
``tap_rdata`` across the die in one cycle, and those 256 return wires also crowd the middle
channel.

The fix is in the RTL: only the addressed partition answers, so the lanes' returns can be ORed
along the spines and registered near the register file, 32 wires instead of 256. The clock-tree
stage of the top is not written yet, because the tree builder needs the partition's views after
its own tree (the placed views give a 284 fF clock pin and 1.7 ns of insertion delay).

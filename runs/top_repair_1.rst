Top repair on the routed database, first run
============================================

top-repair-1 ran the new repair stage (``flow/fdeq/repair.tcl`` of commit f7c1c9f, ``make
do-fdeq-repair``, 6 threads, 92 minutes, 21.1 GB) on the routed database of top-route-2, then the
final stage (``make do-fdeq-final``), and ``signoff run signoff/fdeq.toml --record`` on the result.
It works on the original kit as the top's ECO does on the updated one.

.. code-block:: text

   extracted, before the round        setup -90.8 ps (191), hold -24.0 ps at SS
   buffers driving nothing removed     12 (the clock stage's dead repeater chain)
   hold buffers removed               339 (fast-corner hold kept above 15 ps)
   repair                             157 buffers for 178 slew misses, 20 setup endpoints,
                                      8 hold buffers
   instances added / removed /        165 / 351 / 32
   resized
   detailed route                     1 marker, the same after its net's second route
   after the round (flow's timer)     setup -72.0 ps (7 endpoints, TNS -249 ps), hold +4.8 ps

.. code-block:: text

      slack  startpoint                       endpoint
      -72.0  relay_index[5]_reg/QN            g_lane[4].u_spine_in.part_tap_index[5]_reg/D
      -55.9  u_core_reset.stage_last_reg/QN   u_regfile.drop_total_q[2]_reg/D
      -47.2  u_energy.stage_first[5]_reg/QN   energy[24]_reg/D
      -43.8  relay_index[5]_reg/QN            g_lane[3].u_spine_in.part_tap_index[5]_reg/D

The dead repeaters are gone (the structure check passes), hold is met at every corner, and setup
misses on 7 endpoints instead of 228. The remaining paths cross the die in one cycle from the
north strip's relay registers and from the core reset, and the energy pipeline's last stage is
too deep; they need a register on the way or a placement that keeps their ends together. Slew is
still open on the partitions' tap-read wires (75 pins, worst 1.284 ns), whose routes go around the
partition as in eco-top-1, and port skew and clock slew are those of the unchanged clock tree.

.. code-block:: text

   SIGNOFF FAIL fdeq (not signed off): 23 passed; failed: structure; open: routing, ir, slack,
   clocks, electrical

structure failed only on its pending row, which named the dead repeaters that this round removed;
the row is gone. The flat timing, scan shift and reset simulation were not run on this database.

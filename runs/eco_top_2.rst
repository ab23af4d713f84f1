Top ECO on the updated kit, second run
======================================

eco-top-2 ran ``flow/fdeq/eco.tcl`` of commit c869cfc (``make fdeq-eco``, 8 threads, 122 minutes,
22.7 GB) on the final database of top-route-3, with the partition's ECO views and layout of the
same build (its ECO signed off again, see runs/top_route_3.rst), then
``signoff run signoff/fdeq_eco.toml --record``.

.. code-block:: text

   updated kit's parasitics, before the ECO   setup -140.1 ps (30) at SS, hold +8.8 ps
   hold buffers removed                       82
   banned cells replaced                      19
   repair                                     154 buffers for slew in 234 nets, 20 for setup,
                                              21 resized; no hold misses
   routed and extracted                       setup -105.8 ps (9), hold +8.8 ps
   flavour swaps after routing                15
   detailed route                             2 markers, both _01650_ at x 56.13, y 36.6 um;
                                              1 net routed again
   instances changed                          0.87% (limit 5%; 1.16% by the command's count),
                                              no banned cell left
   after the swaps (flow's timer, func)       setup -23.0 ps

      slack  startpoint                         endpoint
      -23.0  adapt_reg/QN                       g_lane[4].u_spine_in.part_err_valid_reg/D
      -19.9  err_data_q[134]_reg/QN             g_lane[4].u_spine_in.part_err_data[6]_reg/D
      -18.3  step[2]_reg/QN                     g_lane[4].u_spine_in.part_cfg_step[2]_reg/D
      -14.0  u_sequencer.reference[1]_reg/QN    g_lane[4].u_spine_in.part_in_shift[0]_reg/D
       -7.6  step[0]_reg/QN                     g_lane[3].u_spine_in.part_cfg_step[0]_reg/D

The stage's corner table (reports/7_eco_corners.txt) reads -689.7 ps with the test inputs free,
which is not a functional figure.

Sign-off on the updated kit (21 minutes, 10.5 GB):

.. code-block:: text

   setup at SS, func        -23.0 ps, 8 of 8,497 endpoints
   hold                     +1.4 ps, met at every corner and mode
   slew                     109 pins over 320 ps at SS, worst 1.414 ns
                            (g_lane[6].u_spine_in.part_in_data[4], the detoured net13009)
   clocks                   port registers against the mean arrival: pass; clock slew 74.9 ps
                            at TT on 16 pins (limit 60)
   ir                       VDD 0.49%, VSS 0.93%: pass
   routing                  1 marker (M4 spacing to u_part_0's obstruction at x 56.13, y 36.6 um)
   structure                pass (the dead repeater chain of the older top is gone)

The first run ended

.. code-block:: text

   SIGNOFF FAIL fdeq_eco (not signed off): 24 passed; failed: structure, ir; open: routing,
   slack, clocks, electrical

with ir and structure failing only on pending rows that named the older top of eco-top-1, which
had nothing under them any more. The rows were renewed from this run, and the run repeated
(22 minutes, 10.4 GB):

.. code-block:: text

   SIGNOFF OPEN fdeq_eco (not signed off): 26 passed; open: routing, slack, clocks, electrical

The ECO keeps the base's detours: the slew misses are the same nets as in top-route-3, and its
repair, on the pins' Steiner trees, leaves them. Its 15 flavour swaps after routing took setup from
-105.8 to -23.0 ps; the base's repair round has no such step.

Top route, third run: floorplan, clock and supply of commit c869cfc
===================================================================

top-route-3 rebuilt both levels from an empty build folder on a new machine from commit c869cfc
(registers that load a partition's outputs in that lane's strip, the relay and listen registers at
the notch, delay chains balanced both ways, CTS clusters of 40 um, 2.0 um M8 and M9 straps at
twice the density). The partition ran on 8 threads (``make fdeq_part-final``), the top on 12
(``make fdeq-final``: route, repair round, final), followed by
``signoff run signoff/fdeq.toml --record``.

Partition
---------

The partition came out as in part-route-3: the same stage figures (setup +2.6 ps, hold +12.7 ps,
32,446 cells, 59.8%), SIGNOFF PASS (27 checks; its record gave the committed figures unchanged),
and its ECO on the updated kit (``make fdeq_part-eco``, 4 threads, 52 minutes) SIGNOFF PASS
(29 checks, 2.15% of instances changed, setup +6.6 ps, hold +14.7 ps). The scan shift passed both
chains of 1,244 flip-flops, the reset simulation found no unknown control output and the cell
report counted 9.1% SLVT.

.. code-block:: text

   stage (partition, 8 threads)   time        memory
   synthesis                        27 s       0.2 GB
   floorplan, place, tree          311 s       1.4 GB
   route                         1,653 s      12.7 GB
   final                            78 s       1.7 GB
   three views, one per session     48 s       0.8 GB

Top: placement and clock tree
-----------------------------

.. code-block:: text

   stage (top, 12 threads)        time        memory   setup SS    hold FF
   floorplan                       104 s       1.8 GB
   place                           575 s       2.3 GB     -1.0 ps     7.4 ps
   clock tree                      202 s       2.7 GB     -6.8 ps     8.6 ps
   route                         4,201 s      25.7 GB   -135.0 ps     3.8 ps (-18.9 ps at SS)

The tree gave the same figures as the 8-thread run of the same commit: partitions (pin plus view
insertion) 555.2 to 569.4 ps against a target of 562.1 ps, the five strips' means 562.2 to
570.8 ps, the clock gates 553 to 571 ps.

Top: route
----------

Global routing ended with no overflow and 631,202 um of wire. Detailed routing started from
10,165 violations and ended with 2 markers (M2 spacing to a partition's obstruction at x 56.15,
y 41.8 and y 104.7 um, u_part_0's west edge). After extraction, setup was -135.0 ps at SS on 30
endpoints and 230 pins broke the 320 ps slew limit, worst 1.263 ns.

The slew misses are routing detours. The router has no horizontal layer over a partition (M1 to
M6 are the partition's, M7 runs vertically, M8 and M9 carry the supply), so a net that runs
along the south spine or the middle channel and finds its gcells there full climbs M7 over a
partition and comes back along the other strip. Routed lengths of the worst nets against their
pins' half perimeter, read from the routed database:

.. code-block:: text

   net (load)                                         routed um   half perimeter um
   return_rdata[9] to wire14590 (south spine)             375.1      31.1
   net13009 to g_lane[6].u_spine_in.part_in_data[4]       392.1      81.3
   net13470 to lanes 5 and 6 part_tap_write               461.3     160.9
   net13076 to lanes 3 and 4 part_tap_wdata[6]            429.8     160.5
   u_part_2 tap_rdata[16] to g_lane[2].u_spine_out        349.0      70.2

The first goes up M7 from y 13.7 to the middle channel, 90 um along it and back down; the second
goes down a channel from the middle channel to the south spine, along it and back up. Horizontal
route guides crossing cuts of the south spine (13.5 um: 375 M2, 281 M4 and 210 M6 tracks) reached
up to 204 on M2, 209 on M4 and 113 on M6 between x 120 and 300 um, and in the middle channel
(11.88 um: 330, 247 and 185 tracks) 176, 174 and 114, so M4 is full at the stock 25% adjustment.
The route stage repairs on placement parasitics, which see none of these detours.

Top: repair round and final stage
---------------------------------

The repair stage (12 threads, 77 minutes, 21.4 GB) removed 102 hold buffers from failing setup
paths and 11 dead repeaters, and repaired on the extracted layout: repair_design found 274 slew
and 4 capacitance misses and inserted 186 buffers in 267 nets, repair_timing reached +13.9 ps on
its estimates, and 20 hold buffers went in. After routing again (3 marker nets routed a second
time) and extraction:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow          -88.5     -282.3        7        1.7
   fast          118.1        0.0        0        7.9

      slack  startpoint                       endpoint
      -88.5  step[0]_reg/QN                   g_lane[3].u_spine_in.part_cfg_step[0]_reg/D
      -81.8  step[0]_reg/QN                   g_lane[4].u_spine_in.part_cfg_step[0]_reg/D
      -70.0  err_data_q[134]_reg/QN           g_lane[4].u_spine_in.part_err_data[6]_reg/D
      -25.5  step[2]_reg/QN                   g_lane[4].u_spine_in.part_cfg_step[2]_reg/D
       -7.6  adapt_reg/QN                     g_lane[4].u_spine_in.part_err_valid_reg/D
       -7.1  err_data_q[205]_reg/QN           u_energy.pair_cross_q[115]_reg/D

The step[0] path runs from the north strip to lane 3 through three repeaters whose wires take
301, 153 and 191 ps. The slew misses were not repaired: 163 pins stay over 320 ps, the worst on
the same nets as before the round (g_lane[6] part_tap_index[1] 1.256 ns, net13009 1.228 ns), with
the same routed lengths (390 um for net13009 against 81 um of half perimeter). repair_design
sizes a net's buffering by its pins' Steiner tree, on which a BUFx12f or BUFx16f already drives
these nets, so it adds nothing where the length comes from the route. The router left 6 markers on 3
nets, all M2 or M4 spacing to u_part_0's obstruction at its west edge (x 56.10 to 56.16 um,
y 36.6, 89.7, 105.4 and 105.8 um).

The final stage (170 s) wrote the filled database, netlist, SPEF for each corner and GDS.

Sign-off
--------

``signoff run signoff/fdeq.toml --record`` (31 minutes, 9.8 GB) on the final database, on the
partition's views of this run:

.. code-block:: text

   setup at SS, func        -88.5 ps, 7 of 8,497 endpoints (step[0] into lane 3)
   hold at FF               -1.0 ps, scan_in[9] to u_part_4's scan_in[1] (func and shift)
   slew                     156 pins over 320 ps at SS, worst 1.256 ns; capacitance 77.6 fF on
                            return_rdata[9]_reg/QN (limit 46.08 fF)
   clocks                   port registers against the mean arrival: pass; clock slew 72.0 ps
                            at TT on 12 pins (limit 60), worst g_lane[2].u_spine_out.err_drop_reg
   ir                       VDD 0.47% (3.3 mV), VSS 0.92% (6.5 mV), limit 1.5%: pass
   routing                  3 markers at u_part_0's west edge
   power                    59.6 mW (workload, partitions at 6.401 mW each)
   drc                      pass (1,882 s)

The first run ended ``SIGNOFF FAIL fdeq (not signed off): 24 passed; failed: ir; open: routing,
slack, clocks, electrical``: ir failed only because its pending row, which named the 1.62% drop of
top-repair-1, no longer had anything under it. With the rows renewed, the run was repeated:

.. code-block:: text

   SIGNOFF OPEN fdeq (not signed off): 25 passed; open: routing, slack, clocks, electrical

Against top-repair-1 this floorplan, clock and grid closed static IR drop (1.62% to 0.92% on
VSS, 0.47% on VDD, with the denser M8 and M9 straps) and port skew (71.3 ps over the 47.5 ps
budget before; now within it), took clock slew from 89.5 to 72.0 ps and removed the clock leaf
marker in u_part_1's obstruction. Setup got worse (-72.0 to -88.5 ps) and slew misses doubled
(75 to 156 pins): both come from the detours described above, now in the middle channel too,
where the relay registers' tap-write buses to lanes 5 and 6 run.

Project checks on these databases: the scan shift passed every chain (the top's 19 chains with
3,596 of its own flip-flops, 3,582 cycles in Verilator, built in 783 s), the four-state reset
simulation of the top found no unknown control output, the floorplan check passed, and the cell
report counted 2.7% SLVT at the top. Flat timing across the hierarchy (``scripts/flat_timing.py``)
failed 2 of 12 items:

.. code-block:: text

   FAIL func slow setup: worst slack -88.5 ps, tns -282.3 ps, 7 failing endpoints
   PASS func slow hold: worst slack +1.7 ps
   FAIL func fast hold: worst slack -3.1 ps, tns -5.1 ps, 2 failing endpoints
   PASS shift slow hold: worst slack +12.4 ps
   PASS shift fast hold: worst slack +1.5 ps

The fast hold misses are scan_in[9] and scan_in[8] into u_part_4's first scan flip-flops
(out_data[22] and input_write_data[44]), 2 ps worse than on the partition's views.

Next
----

The horizontal capacity of the south spine and the middle channel decides the top. The detours
are in the global route already, so they can be judged there: a taller south spine and middle
channel (each um gives about 28 M2, 21 M4 and 16 M6 tracks), the step and relay registers nearer
their lanes, and a slew repair that reads the global route's wire lengths rather than the pins'
Steiner trees. A register on the step and relay paths would need an RTL reason. The step
register changes only on a register write; a multicycle path on it would need a proof or a bench
assertion that its readers take the extra cycle.

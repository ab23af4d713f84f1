Top route, fourth run: partitions open to the global router, a taller south spine
================================================================================

top-route-4 rebuilt the top from its floorplan at commit bb44433 on the partition of top-route-3
(unchanged, SIGNOFF PASS), with 12 threads (``make fdeq-cts``, then ``make fdeq-final``: route,
repair round, final), followed by ``signoff run signoff/fdeq.toml --record``.

Cause
-----

top-route-3 left slew misses on 156 pins and setup at -88.5 ps on nets that the router took far
beyond their pins (140 nets more than 100 um beyond their pins' half perimeter, up to 12 times
it). Global routes of that run's clock-tree database, read in a session of their own, showed why:

.. code-block:: text

   global route of top-route-3's 4_cts.odb (8 threads)       overflow   M7 resources (original)
   partitions typed BLOCK, no rip-up rounds                     11,951            969,007
   partitions typed CORE, no rip-up rounds                       2,089          2,804,236
   partitions typed CORE, 50 rounds, as the route stage             17 after 50 rounds (30:47)

OpenROAD's global router gives a BLOCK master's area no capacity on M7, the top's one layer over
the partitions, although the partition's abstract obstructs only M1 to M6 (with the master typed
CORE, M2 to M6 changed by less than 1%). No wire could cross a partition in the global route: all
traffic between the south spine, the middle channel and the north strip went through the
channels, and the 45 rip-up rounds of the route stage pushed the overflow out as detours. In the
routed database of top-route-3 only 25 nets crossed a partition on M7 (17.6 mm of M7 in all).

With M7 open the remaining overflow was horizontal, in the south spine. Route guides across
x = 280 um there (13.5 um high) numbered 566 in top-route-3 (228 on M4, 218 on M2, 120 on M6),
and the M4 tracks left after the 25% adjustment were full; with 50 rounds the router still left
17 overflows and 182 nets more than 100 um beyond their pins.

Changes
-------

- Every global route of the top (place, route, repair and ECO stages) types the partition
  master CORE for the call alone (``global_route_over_partitions``, ``flow/fdeq/post_route.tcl``);
  placement and the detailed router see the BLOCK master.
- Both rows stand 4.32 um higher: the south spine is 17.82 um high (about 28 M2, 21 M4 and 16 M6
  tracks per um more), the middle channel keeps 11.88 um west of the notch and narrows to 6.82 um
  east of it, where 157 nets crossed x = 400 um in top-route-3, and the north strip, 5% full,
  narrows to 20.66 um.
- 0.1 um outside each partition's west, east and north edges is closed on M1 to M6, against the
  markers that top-route-3 left at u_part_0's west edge.
- The clock tree builder buffers branches every 60 um (``-distance_between_buffers 60``).

Placement and clock tree
------------------------

.. code-block:: text

   stage (12 threads)    time      memory   setup SS    hold FF
   floorplan              91 s     1.8 GB
   place                 340 s     2.3 GB    -13.6 ps
   clock tree            213 s     2.7 GB    -99.6 ps     6.2 ps

The placement's own global route (10 rounds) now ends with no overflow. The tree's target rose
from 562.1 to 635.9 ps: the branch buffers add a level to the spread strips, and the strips are
balanced to the deepest. Partitions (pin plus view insertion) 623.0 to 644.7 ps, the five
strips' means 621 to 636 ps. The worst setup path after the tree is the core reset from
``u_core_reset`` (in the channel between u_part_1 and u_part_2) to ``u_out_delay`` in the east
strip. The launching register hangs on the middle strip's tree and the capturing one on the east
strip's, which share only the root buffer: the launch clock arrives at 641.1 ps (late) and the
capture clock at 545.6 ps (early, 10.8 ps of pessimism given back), and the last wire of the data
path had no repeater (281 ps, read on placement parasitics in a session of its own).

Route
-----

The route stage (2,681 s, 21.3 GB, against 4,201 s and 25.7 GB in top-route-3) repaired on
placement parasitics and routed:

.. code-block:: text

                                   top-route-3         top-route-4
   global route rounds             45 (17:09)          14 (4:41)
   global route wire               631,202 um          589,236 um
   routed wire                     571,108 um          537,778 um
   nets over 100 um beyond pins    140                 0
   nets over 50 um beyond pins     169                 11
   nets crossing a partition (M7)  17                  59
   guides across x = 280 um        566                 602 (239 on M4)
   markers after routing           2                   1 (M6, u_part_2's west edge)

Guides across the south spine's cuts grew with the spine (602 at x = 280 um in 17.82 um), and
no net detours. After extraction, setup was -55.3 ps at SS on 57 endpoints, all of them error
input ports through their hold buffer chains into ``err_data_q``, which the repair round
trims, and hold -6.3 ps at SS on 2 endpoints. At TT (flow's own timer, read in a session of its
own on the route stage's SPEF) 5 pins broke the 320 ps slew limit and 4 clock pins the 60 ps
clock slew limit, worst 82.7 ps at ``g_lane[3].u_spine_out.tap_heard_reg/CLK``. The tree's
branch buffers did not reach the south strip's leaves: ``clknet_3_*_0_clock_tap_south_net``
drive 8 to 19 registers each over 72 to 156 um of wire.

Repair round and final stage
----------------------------

The repair stage (12 threads, 4,453 s, 21.5 GB) removed 116 hold buffers from 88 input paths
that failed setup (all ``err_data`` ports into ``err_data_q``) and 11 dead repeaters, and
repaired on the extracted layout: repair_design found 127 slew misses and inserted 195 buffers in
119 nets, 4 setup endpoints were left for repair_timing, and 7 hold buffers went in. After routing
again (the one marker's net routed a second time) and extraction:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow           13.7        0.0        0        5.1
   fast          236.0        0.0        0        3.9

      slack  startpoint                       endpoint
       13.7  err_data[233]                    err_data_q[233]_reg/D
       13.9  err_data[224]                    err_data_q[224]_reg/D
       15.3  err_data[231]                    err_data_q[231]_reg/D

In top-route-3 the same round ended at -88.5 ps on 7 endpoints. One marker stays: an M6 short of
``net12426`` (a repeater in the channel between u_part_1 and u_part_2 to one in the channel
between u_part_2 and u_part_3, 120 um) with the keep-out at u_part_2's west edge (x 272.06 to
272.17 um, y 21.8 um), after the net was routed a second time. The final stage (178 s) wrote the
filled database, netlist, SPEF for each corner and GDS.

Sign-off of the repaired top
----------------------------

A first ``signoff run signoff/fdeq.toml --record`` on this final database was stopped during
``drc`` (every other check had reported), because the machine's memory ran out with the top's ECO
and a closing round routing beside it. With the pending rows renewed it was run again to its end
(1,420 s, 9.8 GB), on its own:

.. code-block:: text

   setup, every corner and mode      met
   hold at FF                        -1.5 ps, scan_in[6] to u_part_3's scan_in[0] (1 endpoint)
   slew                              2 pins over 320 ps, worst 354 ps at SS (wire15622/A)
   clocks                            clock slew 71.7 ps at TT on 3 pins (g_lane[3] tap_heard_reg,
                                     south leaves); port skew 48.9 ps on in_data_q[103]_reg, on a
                                     152 um south leaf (limit 47.5 ps)
   routing                           1 marker, the M6 short of net12426 above
   power                             60.0 mW (workload, partitions at 6.401 mW each)
   ir, drc, lvs, equiv, rtl,         pass
   gatesim, bench, coverage,
   mutants, structure, crossings,
   placement, grid, corners, sdc

   SIGNOFF OPEN fdeq (not signed off): 25 passed; open: routing, slack, clocks, electrical

Against top-route-3 setup went from -88.5 ps on 7 endpoints to met, slew from 156 pins
(1.256 ns) to 2 pins (354 ps) and the markers from 3 to 1. The project checks on this database:
the scan shift passes every chain (the top's 19 chains, 3,596 flip-flops), the reset simulation
of the top finds no unknown control output, the floorplan check passes
(``scripts/check_floorplan.py`` on ``3_place.odb``), and the cell report counts 2.4% SLVT cells
(726) and no SLVT sequential cell. Flat timing across the hierarchy (``scripts/flat_timing.py``)
fails 2 of 12 items, both on the same path as sign-off's hold miss:

.. code-block:: text

   PASS func slow setup: worst slack +4.2 ps
   PASS func slow hold: worst slack +5.1 ps
   FAIL func fast hold: worst slack -4.0 ps, 1 failing endpoint
        (scan_in[6] to u_part_3/input_write_data[44]_reg)
   PASS shift slow hold: worst slack +6.2 ps
   FAIL shift fast hold: worst slack -0.4 ps, 1 failing endpoint (the same)

Closing round: tried, not landed
--------------------------------

A closing round on the repaired database was written as a stage between the repair round and the
final stage, for the misses above: repair on the extracted layout without removing cells (hold to
a 10 ps margin, since the flow's timer read +3.9 ps where sign-off read -1.5 ps), and clock nets
whose pins' half perimeter exceeds 80 um (12 nets, the south tree's leaves among them) given a
non-default rule of twice the width on M4 to M7. It repaired 30 slew misses with 13 buffers and 11
hold endpoints with 13 buffers. Three runs stopped, and the stage is not in the flow:

- Keeping the untouched nets' wires and refilling the rows, the detailed router's first pass
  ended with 1,304,753 violations and stopped on a broken net (``checkConnectivity break, net
  pwdata[6]``).
- Placement estimates after the parasitics had been read or extracted in the same session
  stopped with ``EST-0104 inconsistent parasitics state``.
- With every wire taken off, as in the repair round, the run was stopped in detailed routing when
  the top's ECO, which carries the same wide rule, showed ``Rect Only`` violations on M4 and M5
  (54 and 267 after 21 rounds of its detailed routing), a kind that no run without the rule had.

The clock slew of the south leaves therefore needs another remedy: the leaves themselves (the
tree builder's clusters held to 40 um do not reach these registers, which hang on the level-3
nets), a wide rule on M6 and M7 alone, or buffers placed by the tree stage.

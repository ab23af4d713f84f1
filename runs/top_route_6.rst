Rebuild on a new machine, top route, sixth run
==============================================

The machine was replaced and the build folder started empty. Every level was rebuilt from the
sources at commit 13b3795 (flow of commit d9fce98 for the tree and 965f8fe for the repair round:
a single register stays on its leaf net, no M7 closure at the partitions' edges, no marker
blockages).

Partition (part-route-4, eco-part-3)
------------------------------------

``make fdeq_part-final fdeq_part-abstract`` with 14 threads:

.. code-block:: text

   stage      time      memory    cells     util    setup SS   hold FF
   synthesis     21 s    0.2 GB    27,643
   floorplan      8 s    0.6 GB
   place        150 s    1.1 GB    29,319
   cts           98 s    1.4 GB
   route        972 s   14.7 GB
   final         71 s    1.7 GB    32,446   59.8%   +2.6 ps    12.7 ps

``signoff run signoff/fdeq_part.toml --record``: SIGNOFF PASS fdeq_part, 27 passed. Every figure
that it records equals part-route-3's (setup +2.63 ps, hold +12.70 ps, 6.401 mW, 27,643 cells
synthesized), and runs/signoff.csv was left unchanged by the record. The project checks on this
partition pass: the scan shift through both chains (2 x 1,244 flip-flops, ``scripts/scan_shift.py``),
the reset simulation of both levels (``scripts/reset_sim.py``), the cell report (9.1% SLVT, no
SLVT flip-flop, latch or clock gate) and the floorplan check on ``3_place.odb`` (56.6%
utilization after placement).

``make fdeq_part-eco`` (3 threads, 4,351 s, 11.5 GB, beside the top's repair round): 1.78% of the
instances changed by the project's count, no banned cell, no three-high AOI/OAI left.
``signoff run signoff/fdeq_part_eco.toml --record`` (771 s, 7.0 GB): SIGNOFF PASS
fdeq_part_eco, 29 passed, with eco-part-2's figures (setup +6.6 ps, hold +14.7 ps, 6.458 mW,
2.15% changed by the command's count).

Top (top-route-6)
-----------------

``make fdeq-final`` with 12 threads:

.. code-block:: text

   stage         time      memory    setup SS    hold      markers
   synthesis       25 s     0.2 GB
   floorplan      120 s     1.8 GB
   place          523 s     2.3 GB
   clock tree     184 s     2.7 GB    -99.9 ps    6.2 ps
   route        4,338 s    38.5 GB     -8.8 ps   -2.4 ps (SS), +1.4 ps (FF)    1

The tree stage split 20 long nets into 35 buffered groups and left 8 single registers on their
nets (report ``4_cts_leaves.txt``), as in the trial tree of the previous run. The detailed router
of the route stage went from 8,843 violations to 1 in 16 of its 30 iterations and kept that one:
an M7 spacing miss between VSS and the clock net ``_04347__tree011005`` along 96 um of a strap
(x 160.22 um, y 130.0 to 225.5 um). The route stage's peak of 38.5 GB is nearly twice
top-route-5's 20.9 GB.

Repair round
~~~~~~~~~~~~

The first repair round was killed by the machine's out-of-memory handler after 3,291 s at
37.7 GB, in its detailed router's seventh iteration, with the partition's ECO (11 GB) beside it.
It was started again at once with the partition's ECO marked as the first to go.

The second repair round's detailed router went from 13,496 violations to 12 and kept 12 from its
seventh iteration to its thirtieth:

.. code-block:: text

   net                        layer     where                                 kind
   net13231                   M6        u_part_0 west edge, x 56.06 to 56.17   short, obstruction
   net24308, net24310         M6        u_part_2 west edge, x 272.06 to 272.24 short, obstruction
   net24283                   M6        u_part_2 west edge, x 272.06 to 272.11 short, obstruction
   net24294                   M6        x 272.04 to 272.06, y 49.5             spacing, end of line
   net24292                   M2 to M6  x 272.29 to 272.38, y 47.7 (inside     short, obstruction
                                        u_part_2's outline)                    (5 markers)
   _04347__tree011005 / VSS   M7        x 160.22, y 130.0 to 225.5            spacing

All but the last lie at the partitions' west edges, the place of the earlier runs' markers, and
all of those are on nets that the round made (net24xxx) or changed; the route stage, which routed
the same placement before the round, left none there. The round then routed the 7 marker nets
again (``route_marker_nets``): its first iteration ended with 371 violations, its second with 30,
and from its third on it kept 24, each of its first iterations taking 12 to 14 minutes over the
whole die. The 24 are the 12 above at the same places, each written twice in the report
(``5_1_repair_drc.rpt``); the second routing of the marker nets gained nothing and cost about
45 minutes, as in top-route-5b (4 markers before it, 8 after).

The round took 7,772 s in all (38.5 GB peak) and the final stage 251 s. From the round's report
(flow's timer, both corners in one session, extracted parasitics):

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow          +17.2        0.0        0      +23.6
   fast         +243.5        0.0        0      +15.9

   instances added / removed / resized   393 / 11 / 31
   nets changed                          687
   standard cells                        38,125 (fill and decap aside), 4,527.5 um2, 53.7%
   SLVT cells                            737

The project checks on the final database: the cell report (``scripts/cell_report.py``) counts
2.5% SLVT cells and no SLVT flip-flop, latch or clock gate, and the floorplan check
(``scripts/check_floorplan.py`` on ``3_place.odb``) passes: channels 9.94, 6.48 and 11.88 um,
all 19 chains from scan_in to scan_out on one clock with no synchronizer stage.

What lies at u_part_2's west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from the route stage's database (``5_route.odb``): u_part_2 stands at x 272.16 um (R0), and
none of its pins lies within 2 um of its west edge between y 20 and 60 um. The rows of the
channel west of it end at x 271.08 um (halo 1.08 um) with end caps, and against them, at x 269.8
to 270.97 um, stand 15 long-wire repeaters (``wire*``, BUFx16f and BUFx12f, y 44.8 to 54.0 um)
that the route stage's repair placed along the channel. Over a partition only M7 is open, and M7
runs north and south; M8 carries no signal wire in this run. A net whose guide takes an M7
track over the partition's edge must come down from it west of the M6 keep-out at x 272.06 um,
and its vias there are what the markers of this and the earlier runs name.

Which nets meet it: the markers of the repair rounds lie on nets that the round made or changed,
whose guides come from the round's incremental global route, while every other net keeps the
route stage's guides. In top-route-6 the route stage's own global route left no marker at the
edges; in top-route-5 it left 2 (net12604 at u_part_2). The repair rounds left 0, 8, 17 and 12.
A full global route in the repair round, in place of the incremental one, would give the
round's nets their guides from the same route as the others (the round removes every signal
wire, so the detailed router's time does not change); it has not been tried.

Sign-off
--------

``signoff run signoff/fdeq.toml --record`` on the final database (39 minutes, beside the flat
timing and a trial repair round):

.. code-block:: text

   setup, every corner and mode      met, +17.2 ps at SS (func)
   hold                              met, +15.9 ps at FF, +23.6 ps at SS
   clocks                            met: port registers 22.4 ps from the mean (limit 47.5;
                                     50.5 ps in top-route-5), clock slew 56.5 ps (limit 60),
                                     skew 93.3 ps, latency 495.7 ps
   electrical                        fail: 4 pins over 320 ps at SS, worst wire15622/A 348.1 ps,
                                     g_lane[4].u_spine_in.part_err_data[30]_reg/SI 324.2 ps
   routing                           12 markers (as the router's report)
   ir                                0.97% (6.76 mV)
   power                             59.6 mW
   drc (2,088 s), lvs, equiv, rtl,   pass
   gatesim, bench, coverage,
   mutants and the rest

   SIGNOFF FAIL fdeq (not signed off): 27 passed; failed: electrical; open: routing

The electrical miss was not in ``signoff/pending`` when the run started; its row was added
during the run, and the run read the list as it stood at its start. The single register that
stays on its leaf net brought the port registers from 50.5 to 22.4 ps.

Flat timing across the hierarchy (``scripts/flat_timing.py``, 329 s, 3.4 GB): all 12 items pass;
func SS setup +9.8 ps, func SS hold +12.9 ps, func FF hold +12.3 ps, shift SS hold +12.9 ps,
shift FF hold +13.9 ps. The scan shift was not run on this run's netlists.

Trial repair round with a full global route (after the landing of top-route-6)
------------------------------------------------------------------------------

The repair round was run again on top-route-6's ``5_route.odb`` in a folder of its own (12 threads),
with two changes: a full global route of the whole top in place of the incremental one (the round
takes every signal wire off in any case), and no second routing of the marker nets. It took
4,502 s (7,772 s for the recorded round) at 38.3 GB:

.. code-block:: text

   detailed router, violations by iteration
   recorded round   13,496  2,415  1,569  82  49  49  14  12 ... 12   (then 24 after the reroute)
   trial round       9,447  2,127  1,422 162  31   9   9   8 ... 6

   corner     setup ps     tns ps  failing    hold ps
   slow           -1.4       -1.4        1      +10.6
   fast         +241.9        0.0        0      +12.5

Its 6 markers: one via stack from M2 to M6 of net24302 inside u_part_2's outline (x 272.33 to
272.43 um, y 43.5 um; 5 markers), and the M7 spacing of ``_04347__tree011005`` to the VSS strap
at x 160.22 um that the route stage and the recorded round also left. No M6 marker at the
keep-outs remains.

net24302 runs from a repeater that the round added (wire24304, BUFx16f at x 269.8 to 271.0 um,
y 40.8 um, against the channel's end caps west of u_part_2) to three loads on the south spine (y
13 to 17 um). Its stack stands on an M7 track 0.2 um inside u_part_2: with the top's signals
limited to M7 and M7 running north and south, an M7 track over a partition can be reached
legally only at the partition's north or south edge, yet the global router's cell at the edge
(0.57 um wide, x 271.89 to 272.46 um here) holds both M7 tracks over the partition and open M2
to M6 outside it, so a guide may change layers there. The M7 closure of top-route-5 ended
0.15 um inside the edge, and the router took the next track (x 56.29 to 56.35 um at u_part_0,
edge at 56.16). Closing M7 from the keep-out to the first global-route cell boundary inside each
partition's west and east edges would leave the edge cells only M7 tracks that lie outside the
partition; this has not been tried.

Sign-off of the trial (``signoff run signoff/fdeq.toml`` in a clone whose build folder holds the
trial's final database, not recorded): setup -1.4 ps at SS on 1 of 8,497 endpoints
(u_sequencer.accept_event_reg to accepted_count[31]_reg), hold met; slew 5 pins over at SS, worst
g_lane[4].u_spine_in.part_tap_wdata[31]_reg/D 361.3 ps and wire13112/A 353.3 ps; routing the 6
markers above; clocks, ir, power, lvs, gatesim and the rest pass (drc not finished when read).
The slew misses of both rounds sit on nets that the round routed again after repairing them on
their earlier extracted length.

A second trial, with M7 also closed inside each partition's west and east edges up to the first
global-route cell boundary (0.1 to 0.6 um), was started on the same database.

Second trial: M7 closed inside the partitions' edges (not landed)
-----------------------------------------------------------------

The repair round with the full global route, no marker reroute, and M7 closed inside each
partition's west and east edges up to the first global-route cell boundary (``M7 closed in
u_part_2: 272.16 to 272.46 and 369.93 to 370.224 um`` and the like for all eight), on
top-route-6's ``5_route.odb`` (12 threads): 3,492 s, 23.5 GB peak. The detailed router went
8,873, 1,944, 1,279, 71, 19, 6, 6, 0 and ended with no violation:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow           +9.0        0.0        0      +10.6
   fast         +243.8        0.0        0      +10.1

   routing violations                      0

Its final stage and sign-off have not been run. The flow change is flow/fdeq/repair.tcl as the
trial ran it (``close_m7_inside_partition_edges``).

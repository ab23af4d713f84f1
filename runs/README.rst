Runs
====

Each row is a flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 29 ps setup uncertainty, hold at the fast corner with 8 ps, both from the flow's
own timer (not sign-off). Area is standard-cell area without fill. Overflow is global-route
overflow, DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-place-1
     - fdeq_part
     - placement
     - -31.0
     - -1,093
     - 11.3
     - 0
     -
     - 3,618
     - part_place_1.rst
   * - part-cts-1
     - fdeq_part
     - clock tree
     - -4.4
     - -21.9
     - 8.3
     -
     -
     - 3,740
     - part_place_1.rst
   * - part-route-1
     - fdeq_part
     - routed, filled, GDS
     - 2.2
     - 0
     - -0.3
     - 0
     - 0
     - 3,791
     - part_route_1.rst
   * - part-place-2
     - fdeq_part
     - placement (``make ci`` at 6f8abfd)
     - 18.7
     - 0
     - 11.2
     - 0
     -
     - 3,763
     - part_place_1.rst
   * - part-route-2
     - fdeq_part
     - routed, GDS, full sign-off run
     - 3.2
     - 0
     - 14.6
     - 0
     - 0
     - not recorded
     - part_route_1.rst
   * - top-place-1
     - fdeq
     - placement, trial global route
     - 3.2 (placed), -537 (routed estimate)
     - 0 (placed)
     - 10.7
     - 1,196
     -
     - 3,019
     - top_place_1.rst
   * - part-route-3
     - fdeq_part
     - routed, GDS, SIGNOFF PASS
     - 2.6
     - 0
     - 12.7
     - 0
     - 0
     - 4,022
     - part_route_3.rst
   * - top-place-2
     - fdeq
     - placement, trial global route
     - -21.1 (placed), -347.7 (routed estimate)
     - -22.3 (placed)
     - 10.8
     - 57 cells
     -
     - 3,101
     - top_place_2.rst
   * - top-place-3
     - fdeq
     - placement, trial global route
     - -1.8 (placed), -225.9 (routed estimate), -154.1 resistance-aware
     - -4.1 (placed)
     - 10.7
     - 18 cells
     -
     - 3,629
     - top_place_2.rst
   * - eco-part-1
     - fdeq_part
     - ECO on the updated kit, GDS, sign-off run
     - 5.0
     - 0
     - 16.0
     - 0
     - 0
     - 4,041
     - eco_part_1.rst
   * - top-route-1
     - fdeq
     - clock tree, detailed route (3 markers, database not kept)
     - -13.0 (tree), -47.5 (global route)
     - -13.0 (tree)
     - 8.4 (tree)
     - 0
     - 3
     - 4,241 (tree)
     - top_route_1.rst
   * - eco-part-2
     - fdeq_part
     - ECO on the updated kit, GDS, SIGNOFF PASS
     - 6.6
     - 0
     - 14.7
     - 0
     - 0
     - 4,044
     - eco_part_2.rst
   * - top-route-2
     - fdeq
     - detailed route (3 markers), final, GDS, sign-off run
     - -90.8 (extracted)
     - -4,311
     - 2.6 (FF), -24.0 (SS)
     - 0
     - 3
     - 4,590
     - top_route_2.rst
   * - eco-top-1
     - fdeq
     - ECO on the updated kit, GDS, sign-off run
     - -23.2
     - -274
     - 7.7
     - 0
     - 1
     - 4,611
     - eco_top_1.rst
   * - top-repair-1
     - fdeq
     - repair round on the routed database, final, GDS, sign-off run
     - -72.0
     - -249
     - 4.8
     - 0
     - 1
     - 4,589
     - top_repair_1.rst
   * - top-route-3
     - fdeq
     - both levels rebuilt on a new machine; route, repair round, final, GDS, sign-off run
     - -135.0 (route), -88.5 (repair)
     - -282
     - 7.9
     - 0
     - 3 nets (6 markers)
     - 4,504
     - top_route_3.rst
   * - eco-top-2
     - fdeq
     - ECO on the updated kit of top-route-3, GDS, sign-off run
     - -23.0
     - -98
     - 9.3
     - 0
     - 2
     - 4,543
     - eco_top_2.rst
   * - top-route-4
     - fdeq
     - top from its floorplan: partitions open to the global router, 17.82 um south spine; route,
       repair round, final, GDS, sign-off run
     - -55.3 (route), +13.7 (repair)
     - 0
     - 3.9
     - 0
     - 1
     - 4,543
     - top_route_4.rst
   * - eco-top-3
     - fdeq
     - ECO on the updated kit of top-route-4 with a wide rule on 12 clock nets; stopped after
       detailed routing
     - +20.0 (estimate before routing)
     -
     -
     - 0
     - 289
     -
     - eco_top_3.rst
   * - top-route-5a
     - fdeq
     - top from its placement: long clock leaves split, repair margins 17 ps (hold) and 30%
       (slew); route, repair round, final, sign-off in its own folder (not recorded)
     - -8.4 (route), -49.8 (repair)
     - -67.7
     - 11.5
     - 0
     - 0
     - 4,487
     - top_route_5.rst
   * - top-route-5b
     - fdeq
     - repair round of top-route-5a again, with the route stage's critical-net order and
       resistance-aware layers; sign-off in its own folder (not recorded)
     - +14.7
     - 0
     - 2.9
     - 0
     - 8
     - 4,487
     - top_route_5.rst
   * - top-route-5
     - fdeq
     - repair round of top-route-5a again with M7 closed at the partitions' edges and blocked
       marker nets; final, GDS, sign-off run (recorded: SIGNOFF OPEN, 27 checks pass)
     - +14.8
     - 0
     - 4.6
     - 0
     - 17
     - 4,487
     - top_route_5.rst
   * - part-route-4
     - fdeq_part
     - rebuild from an empty build folder on a new machine (14 threads), GDS, views, sign-off run
       (recorded: SIGNOFF PASS, the figures of part-route-3)
     - +2.6
     - 0
     - 12.7
     - 0
     - 0
     - 4,059
     - top_route_6.rst
   * - eco-part-3
     - fdeq_part
     - ECO on the updated kit of part-route-4 (3 threads), sign-off run (recorded: SIGNOFF PASS,
       the figures of eco-part-2)
     - +6.6
     - 0
     - 14.7
     - 0
     - 0
     - 4,044
     - top_route_6.rst
   * - top-route-6
     - fdeq
     - top from synthesis on part-route-4, flow at 13b3795 (12 threads): route, repair round,
       final, GDS, sign-off run (recorded: SIGNOFF FAIL, 27 checks pass; electrical failed, routing
       open)
     - -8.8 (route), +17.2 (repair)
     - 0
     - 15.9
     - 0
     - 1 (route), 12 (repair round)
     - 4,528
     - top_route_6.rst
   * - top-route-7
     - fdeq
     - repair round again on top-route-6's routed top, flow at 2594513 (12 threads): full global
       route, M7 closed inside the partitions' edges, slew repair at M2's RC, far-register clock
       nets; closing stage of flavour swaps (b5bdb4c); final, GDS, sign-off run (recorded:
       SIGNOFF PASS, 29 checks)
     - -11.0 (repair), +5.6 (closing)
     - 0
     - 5.6
     - 0
     - 0
     - 4,599
     - top_route_7.rst
   * - eco-top-4
     - fdeq
     - ECO on the updated kit on top-route-7's top, ECO script at fccd6fc (12 threads; the first
       two runs at dff9e21 and with a 150 um wire limit are in the record); sign-off recorded:
       SIGNOFF OPEN, 29 checks pass, 3 markers
     - -11.7 (routed), +10.7 (sign-off's slack group after 3 swaps)
     - 0
     - 17.0
     - 0
     - 3
     - 4,628
     - eco_top_4.rst
   * - make-signoff-1
     - both
     - ``make signoff THREADS=12`` in one piece from a clean checkout (d8dbdac; the top ECO's
       script of 7ccc1a2): both levels rebuilt byte for byte to top-route-7 and eco-part-3, sign-off
       recorded on all four (SIGNOFF PASS on fdeq_part, fdeq and fdeq_part_eco; fdeq_eco below)
     - +5.6 (top), -2.8 (ECO routed)
     - 0
     - 5.6 (top), 17.0 (ECO)
     - 0
     - 0 (top), 5 (ECO)
     - 4,599 (top), 4,628 (ECO)
     - make_signoff_1.rst
   * - eco-top-5
     - fdeq
     - ECO on the updated kit on top-route-7's top, three runs (8015595, bb6aa40, c8b0dbf; 12
       threads): test nets repaired with a 100 um wire limit, V5/V6 via bands only, same-width
       resized cells locked, keep-outs removed after routing; sign-off recorded on the third:
       SIGNOFF PASS, 30 checks
     - -7.1 (routed), +6.0 (sign-off's slack group after 2 swaps)
     - 0
     - 15.1
     - 0
     - 1 (router, judged with the keep-outs), 0 (sign-off)
     - 4,630
     - eco_top_5.rst
   * - cell-growth-1
     - both
     - cells of the final databases of top-route-7 and part-route-3 split by kind
       (``scripts/cell_kinds.py``), and the top's hold buffers traced to their paths
     -
     -
     -
     -
     -
     - 4,353 (top), 4,022 (partition)
     - cell_growth_1.rst
   * - power-1
     - both
     - sign-off recorded again on all four databases with the register files' specified power;
       the top's feed points moved onto the crossings of their rail's M8 and M9 straps (1c27651)
     - +2.6 (partition), +5.6 (top)
     -
     - 12.7 (partition), 5.6 (top)
     -
     - 0
     -
     - power_1.rst
   * - views-1
     - both
     - ``make views`` on copies of the final and ECO databases (top-route-7, part-route-4,
       eco-top-5, eco-part-3): both sets read back, 43 of 43 items, port slacks through the
       Liberty within 2.4 ps of the database
     -
     -
     -
     -
     -
     -
     - views_1.rst
   * - eco-checks-1
     - both
     - scan shift and flat timing on the ECO netlists of eco-part-3 and eco-top-5: every chain
       shifts; flat setup +6.0 ps at SS, hold +12.5 ps at FF
     - +6.0 (flat)
     - 0
     - 12.5 (flat)
     -
     -
     -
     - eco_checks_1.rst
   * - clock-share-1
     - fdeq
     - clock stage alone from top-route-7's placement (4 threads), taps and gates behind shared
       split buffers with their common delay moved in front: hold buffers 4,922 to 3,998, delay
       cells 701 to 214; not routed, flow unchanged
     - -87.4 (stage)
     - -122.0 (stage)
     - 6.3 (stage)
     -
     -
     - 4,088 (stage)
     - clock_share_1.rst
   * - release-2
     - fdeq_part
     - ``make signoff`` of ef05abc (tap bank's copy of word 0, frozen core), stopped after the
       partition's final stage: setup missed on gradient and filter paths; trials of the route's
       repair options and of placement density; a closing stage of flavour swaps on its
       ``5_route.odb`` reached +5.7 ps
     - -3.5 (+5.7 closed)
     - -22.1 (0 closed)
     - 10.6
     - 0
     - 0
     - 4,376
     - release_2.rst
   * - release-3
     - both
     - ``make signoff`` of 6973264 (the partition's closing stage): both levels and both ECOs,
       every stage once; sign-off runs of the partition, the partition ECO and the top ECO made
       again from the clone brought forward (testbench, frozen lists), recorded SIGNOFF PASS on
       all four configurations; project checks pass, final views 42 of 43
     - +5.7 (partition), +17.0 (top)
     - 0
     - 10.6 (partition), 10.0 (top)
     - 0
     - 0
     - 4,339 (partition), 4,359 (top)
     - release_3.rst
   * - release-4
     - both
     - ``make signoff`` of 3f96442 (release-3's flow with the mended testbench, frozen lists and
       the views' load ranges), passed in one piece: every database as in release-3, all four
       configurations SIGNOFF PASS in the recorded and release-bar runs, project checks pass,
       views 43 of 43 in both sets
     - +5.7 (partition), +17.0 (top)
     - 0
     - 10.6 (partition), 10.0 (top)
     - 0
     - 0
     - 4,339 (partition), 4,359 (top)
     - release_4.rst
   * - release-5
     - both
     - ``make signoff`` of 848300d (release-4's flow with the testbench that takes the defined
       collision outcomes), passed in one piece: every database as in release-4, all four
       configurations SIGNOFF PASS in the recorded and release-bar runs, project checks pass,
       views 43 of 43 in both sets
     - +5.7 (partition), +17.0 (top)
     - 0
     - 10.6 (partition), 10.0 (top)
     - 0
     - 0
     - 4,339 (partition), 4,359 (top)
     - release_5.rst

Top route, fifth run: long clock leaves split, wider repair margins
===================================================================

top-route-5 rebuilt the top from its placement (``3_place.odb`` of top-route-4, whose inputs did not
change) with 12 threads: ``make fdeq-final`` at commit eb4c6a2 (clock tree, route, repair round,
final), then the repair round and final stage again at commit e6e571e. The partition is that of
top-route-3 (unchanged, SIGNOFF PASS).

Causes of top-route-4's misses
------------------------------

- Clock slew (71.7 ps at TT, limit 60) and the port register 1.4 ps beyond the budget: the tree
  builder stops dividing a region once it holds fewer than 16 sinks ("Stop criterion found. Max
  number of sinks is 15" in its log). The south strip's 91 registers lie along 510 um of a spine
  4 um high, so the builder stopped at level 3 and built no leaf buffers (its log: "Leaf buffers
  0", average sink wire 208.93 um): the eight level-3 nets drove 8 to 19 registers over up to
  153 um. Two trial trees with smaller clusters (8 and 6 sinks, at 4 threads in a folder of their
  own) left the south strip exactly as it was, as the stop does not follow the cluster size.
- Hold at FF on scan_in[6] (-1.5 ps at sign-off, +9.8 ps on the flow's timer): the port budgets
  count from a reference register that the constraints choose nearest the mean arrival at every
  corner loaded. In the flow's sessions, with SS and FF loaded, that register
  (g_lane[0].u_spine_out.out_data[13]_reg) has an early arrival of 342.5 ps at FF; with FF alone,
  as sign-off times it, the chosen register's is 330.6 ps. Read in a session of its own with FF
  alone on top-route-4's final database, the flow's timer gave -2.1 ps on the same path, as
  sign-off does. The repair round's 5 ps hold margin was therefore below the 12 ps shift.
- Slew on 2 repeater inputs (354 and 326 ps): the repair round routes every net again, and nets
  grew beyond the extracted length that it repaired on (test_mode's net from wire15626: 261 um of
  wire after the round).

Changes
-------

- ``flow/fdeq/clock.tcl``: after the tree builder, every tree net whose pins span more than
  60 um has its register and clock gate pins cut at the widest gap along the longer side until
  each group spans at most 40 um (half perimeter), and each group hangs on a BUFx12 of its own at
  its centre (report ``4_cts_leaves.txt``). A first version cut at the median and left single
  registers on buffers of their own (19 nets, 43 groups with the gap rule).
- ``flow/fdeq/repair.tcl`` and ``flow/fdeq/eco.tcl``: hold margin of the functional mode 17 ps
  (was 5), slew margin 30% (was 20%).
- ``flow/fdeq/eco.tcl``: markers that name an obstruction get a routing blockage on their layer,
  0.2 um around the marker, before their nets are routed again (``flow/fdeq/markers.tcl``).
- After the first repair round (below), ``repair.tcl`` and ``eco.tcl`` give the incremental
  route after the repair the route stage's ``-resistance_aware -critical_nets_percentage 20``.

Clock tree and route
--------------------

.. code-block:: text

   stage (12 threads)    time      memory    setup SS    hold FF
   clock tree            189 s     2.7 GB    -99.9 ps     6.6 ps
   route               2,665 s    20.9 GB     -8.4 ps     6.4 ps   (extracted)

The tree's target fell from 635.9 to 550.5 ps, the strips' means lie within 551.2 to 554.4 ps,
and the partitions (pin plus view insertion) within 540.5 to 554.8 ps. The worst setup path after
the tree is again the core reset across strips, which the route stage repairs. The global route
took 14 rounds (4:36) to no overflow. The detailed router left 2 markers, an M6 spacing and
end-of-line miss of net12604 at u_part_2's west keep-out (x 272.04, y 21.9 um), the place of
top-route-4's marker. On the route stage's SPEF at TT (flow's timer, a session of its own) no
clock pin exceeds 60 ps, worst 29.3 ps (82.7 ps in top-route-4); 5 signal pins exceed 320 ps.

First repair round (top-route-5a)
---------------------------------

The repair round at eb4c6a2 (2,487 s, 21.6 GB) found 239 slew misses (348 buffers in 216 nets), 9
setup and 42 hold endpoints (49 hold buffers), and routed with no marker left. After extraction:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow          -49.8      -67.7        2       17.9
   fast          241.8        0.0        0       11.5

Both failing endpoints are the err_frame broadcast along the south spine
(``err_frame_q[2]_reg`` to ``g_lane[4].u_spine_in.part_err_shift[0]_reg``). The round had added
repeaters to that chain, and the incremental route put one of the new nets 128 of its 150 um on
M2 (46 ohm/um against 12 on M6) and another 141 um on M4, while the net that the route stage had
laid out (net12087, 95 um on M6) kept its layers. The route stage gives the worst fifth of the
nets the layers of least resistance; the repair round's incremental route did not ask for it.

``signoff run signoff/fdeq.toml --out build/signoff/fdeq_r5a`` on this database (not recorded;
the pending rows of top-route-4 still stood): setup -49.8 ps at SS on those 2 endpoints; hold,
slew, clocks (clock slew and port registers), routing (no marker), drc, lvs, ir, power (59.5 mW)
and every other check passed, and the rows for clocks, electrical and routing failed as rows
with nothing under them. The repair round was run again with the route stage's flags (next
section).

Second repair round (top-route-5b)
----------------------------------

The round at e6e571e (4,389 s, 21.0 GB; the same repair: 239 slew misses, 9 setup and 42 hold
endpoints) routed with the route stage's critical-net order and resistance-aware layers:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow           14.7        0.0        0        5.9
   fast          245.5        0.0        0        2.9

The worst hold path runs from u_part_1's ``err_drop`` output through two hold buffers to
``g_lane[1].u_spine_out.err_drop_reg``. The detailed router ended with 4 markers, and after the
marker nets were routed a second time (30 more rounds) with 8, all on M6 at u_part_2's west edge
(x 272.04 to 272.17 um, y 22.5 to 44.5 um): 4 shorts with the keep-out and 2 spacing and 2
end-of-line misses to it. The wires there end at vias from M6 to M7, for example net12604's at
x 272.016 um in the route stage, whose M6 pad reaches 272.043 um, 17 nm from the keep-out at
272.06 um; M7 runs over the partitions and was not closed at their edges, so vias on the M7
tracks beside and inside the keep-out put their M6 pads against it or into it.

The repair round therefore closes M7 over each partition's west and east keep-out and 0.15 um
beyond it (15 blockages; u_part_5's west edge lies on the die's edge), and blocks each marker at
an obstruction on its layer 0.2 um around before its nets are routed again
(``flow/fdeq/markers.tcl``, commit e9c13e9).

Third repair round (top-route-5, recorded)
------------------------------------------

The round at e9c13e9 (4,780 s, 21.6 GB) and the final stage (193 s) gave the database that
sign-off recorded:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps
   slow           14.8        0.0        0        7.9
   fast          245.3        0.0        0        4.6

The closed M7 did away with the markers at u_part_2, but the detailed router left 11 at
u_part_0's west edge instead: via stacks from M2 to M6 at x 56.29 to 56.35 um, inside the
keep-out and the partition's outline, on nets that run from the west strip into the south spine
beside the closed M7 (net12610, from a repeater at x 21.8 um to loads at x 21.2 and 139.8 um,
among them). Blocking the markers and routing their 3 nets again left 17. Both measures are out
of the flow again at commit 965f8fe: without them the two earlier rounds of this run left 0 and 8
markers, and the marker class at the partitions' edges stays open.

``signoff run signoff/fdeq.toml --record`` on it (about 47 minutes beside the next run's route
stage; drc alone 2,645 s):

.. code-block:: text

   setup, every corner and mode      met, +14.8 ps at SS
   hold                              met, +4.6 ps at FF (-1.5 ps in top-route-4)
   slew, capacitance                 met (electrical passes)
   clocks                            clock slew 30.0 ps at TT (limit 60; 71.7 in top-route-4);
                                     port skew 50.5 ps at SS on in_data_q[103]_reg, 1 of 851
                                     (limit 47.5), 30.8 ps at TT
   routing                           6 markers in sign-off's count (shorts with obstructions on
                                     M2 to M6 at x 56.18 to 56.38 um; 17 in the router's)
   power                             59.6 mW (workload, partitions at 6.401 mW each)
   ir                                0.93% on VSS, 0.49% on VDD (limit 1.5%)
   drc, lvs, equiv, rtl, gatesim,    pass
   bench, coverage, mutants, and
   the rest

   SIGNOFF OPEN fdeq (not signed off): 27 passed; open: routing, clocks

Against top-route-4, hold, slew and clock slew went from open to met.

Project checks on this database: the reset simulation of the top finds no unknown control
output (``scripts/reset_sim.py``), and the cell report counts 2.5% SLVT cells (738) and no SLVT
sequential cell or clock gate (``scripts/cell_report.py``). The scan shift passes every chain (``scripts/scan_shift.py``: the
top's 19 chains, 3,596 flip-flops). Flat timing was not run on it.

After the run
-------------

In all three sign-off runs of this database family the one port register over the budget, or
nearest it, was ``in_data_q[103]_reg`` at the far west end of the south spine: 43.8 ps
(top-route-5a), 52.4 ps (top-route-5b) and 50.5 ps (top-route-5) after the mean at SS, on a leaf
buffer that the split had given it alone and that took the slow slew of the 152 um net ahead of
it. The split now leaves a single register on its net (commit d9fce98); the tree stage's own
estimate puts that register 30 ps earlier against the mean (trial tree at 4 threads in a folder
of its own: +30.0 ps before, -1.1 ps after, against the mean of all 3,758 registers). The tree
otherwise stays as it was (35 buffered groups and 8 single registers in 19 nets, the strips'
means unchanged, the south strip's earliest register at 510.2 ps). A run of the whole top with
this tree and without the marker measures (``make fdeq-final`` at commit 965f8fe, 12 threads)
was started after this record and has no result here.

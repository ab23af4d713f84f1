ECO of the top on the updated kit, fifth run: test nets with a wire-length limit
===============================================================================

eco-top-5 ran ``make fdeq-eco THREADS=12`` on the final database of top-route-7, with the
partition's ECO views and layout of eco-part-3, in the working build folder. Its inputs differ
from make-signoff-1's top ECO in the ECO script only: the V5 and V6 via keep-outs beside the west
and east edges alone (3fb6c41), the test nets repaired a second time with a wire-length limit
(8015595), and same-width resized cells locked for legalization (second run).

Cause of make-signoff-1's slew miss
-----------------------------------

Sessions on the ECO's database of 3fb6c41 (``build/fdeq/7_eco.odb``) and on its placement before
routing, rebuilt by the script's first half in a folder of its own, read the test_mode net:

.. code-block:: text

   test_mode -> input11615 (0.2, 60.5) -> wire15626 (49.4, 60.5) -> wire25026 BUFx16f
   wire25026 after the freed slew repair   (78.4, 60.6), over u_part_0
                                           wire15622/A 170.5 ps on M2's parasitics
   wire25026 after legalization            (53.8, 60.75), in the west channel
                                           wire15622/A 284.6 ps on M2's parasitics
   routed net25024                         255.4 um, 102.7 um of it on M7; 3 loads
                                           wire15622/A 328.3 ps at SS (unrecorded sign-off
                                           run on 3fb6c41's ECO), 326 ps in make-signoff-1

The freed ``repair_design`` mends the net with one strong buffer at a point of its Steiner tree,
which lay over u_part_0; legalization moved it 24.6 um west and left a 132 um branch to
wire15622/A at (119.8, 127.2). The repair had estimated 170.5 ps and was not run again.

A trial on the legalized placement repaired only the test nets again, with every other net held
by dont_touch: ``-max_wire_length 100`` added 9 buffers, 60 added 22; a session that read the
legalized result of either found no test-net load over 210 ps on M2's parasitics (wire15622/A
46.8 ps at 100). The script now runs that repair (``flow/fdeq/test_nets.tcl``, 100 um) right after
the freed slew repair. Its report is ``build/fdeq/reports/7_eco_test_nets.txt``.

In the same session, slews queried after ``repair_design`` came out as before it until a further
``estimate_parasitics`` at the top level, so the report lists only the slews before the repair and
the cells added; the routed slews are the sign-off's.

First run (commit 8015595)
--------------------------

2,471 s at 21.7 GB.

.. code-block:: text

   hold buffers removed                       4
   banned cells replaced                      19, none left
   repair                                     86 slew misses on the M2 estimates with the test
                                              inputs freed, 130 buffers; 7 long test nets,
                                              10 buffers; 20 setup endpoints, 2 buffers and 26
                                              resized (24 flavour); 24 hold endpoints, 26 buffers
   global route                               0 overflow
   detailed route                             8,776 violations at first, 0 at the end
   routed and extracted                       setup +12.2 ps at SS, hold +12.2 ps at FF
   flavour swaps after routing                0
   instances changed                          0.61% by the project's count (limit 5%)

``signoff run signoff/fdeq_eco.toml --only electrical`` (not recorded): no pin over the limit, the
worst rebuffer15800/A at 301.7 ps at SS; wire15622/A is no longer among the worst. Both of the top
ECO's pending rows were then removed (routing had no marker under its row in the unrecorded
sign-off of 3fb6c41's ECO, and electrical nothing under its row here).

The recorded sign-off (``signoff run signoff/fdeq_eco.toml --record``, 25 minutes): **SIGNOFF FAIL
fdeq_eco, 29 passed; failed: frozen**.

.. code-block:: text

   setup +12.2 ps (SS), hold +12.2 ps (FF), +16.4 ps (SS); every corner and mode met
   slew no pin over, worst rebuffer15800/A 301.7 ps at SS; clock slew 37.6 ps at TT
   port registers 18.3 ps from the mean arrival at SS (limit 47.5)
   IR 0.47% VDD, 0.97% VSS (limit 1.5%); power 60.14 mW; routing and drc 0 violations
   instances changed 0.83% by the command's count (limit 5%)
   frozen placement: 2 changes, wire12153 and wire12404

The frozen-placement miss: two long-wire repeaters that the setup repair swapped to SLVT
(BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL, the same width) were moved by legalization, wire12153
by 1.2 um and wire12404 by 0.5 um. The project's count calls them resized, not moved. The script
now locks every cell that kept its place and the width of its master (``lock_same_width`` in
``flow/fdeq/eco.tcl``); a trial of the script's first half with that lock moved no cell outside
the frozen check's exceptions (11 moves, all of ``_*_`` or ``rebuffer*`` cells).

Second run (commit bb6aa40)
---------------------------

2,866 s at 23.1 GB. Up to routing the same as the first run but for the legalization.

.. code-block:: text

   repair                                     as the first run
   detailed route                             1 violation left after 30 iterations
   routed and extracted                       setup -7.1 ps (1) at SS, hold +15.1 ps at FF
   flavour swaps after routing                2
   instances changed                          0.62% by the project's count (limit 5%)

The marker: ``Lef58CutSpacingTable`` on V6, a cut of net ``_02384_`` at x 55.968 to 55.996 um,
y 107.968 to 108.000 um, abutting the V6 band (x 55.996 to 56.060 um) outside u_part_0's west
keep-out, that is, cut spacing to the keep-out itself.

``signoff run signoff/fdeq_eco.toml --only slack,electrical,frozen,routing`` (not recorded):
slack, electrical and frozen pass (setup +6.0 ps, hold +15.1 ps; no frozen change outside the
exceptions); routing fails on that one marker, judged against the band
(``_02384_ and obstruction: and obstruction: at 55.982 107.984 um``).

The keep-outs only guide the router, so the script now takes them out of the database once the
detailed router has finished (``remove_keepouts`` in ``flow/fdeq/keepouts.tcl``), and the routed
wires are judged against the design's own shapes: the partitions' views, the floorplan's edge
keep-outs and the supply grid.

Third run (commit c8b0dbf)
--------------------------

3,089 s at 23.2 GB. Up to the end of detailed routing the same as the second run (8,546
violations at first, 1 at the end, judged with the keep-outs in place); the 2,574 keep-outs were
then taken out of the database before it was saved.

.. code-block:: text

   routed and extracted                       setup -7.1 ps (1) at SS, hold +15.1 ps at FF
   flavour swaps after routing                2
   instances changed                          0.62% by the project's count (limit 5%):
                                              187 added, 4 removed, 47 resized, 0 moved

The recorded sign-off (``signoff run signoff/fdeq_eco.toml --record``, 25 minutes): **SIGNOFF PASS
fdeq_eco, 30 passed** (antenna, rebuilt, faults and record not applicable).

.. code-block:: text

   setup +6.0 ps at SS (err_frame_q[2]_reg to g_lane[4].u_spine_in.part_err_first_reg/D)
   hold +15.1 ps at FF, +22.2 ps at SS; every corner and mode met, both modes
   slew no pin over, worst _22927_/B 307.4 ps at SS; clock slew 37.3 ps at TT
   port registers 19.6 ps from the mean arrival at SS (limit 47.5)
   IR 0.49% VDD, 0.97% VSS (limit 1.5%); power 60.15 mW on the workload at TT
   routing 0 violations, 0 opens; drc 0 violations (258 rules); lvs traced, 0 shorts, 0 opens
   frozen: no change outside the exceptions
   instances changed 0.83% by the command's count (limit 5%)

runs/signoff.csv took its figures in place of make-signoff-1's top ECO rows. The layout picture
doc/images/fdeq_eco_routed.png is drawn from this run's database (``make images``).

Rebuild: make-signoff-1's clone (a clean checkout with its own build folder, whose top and
partition databases that run had built from empty) was moved to commit 970a191 and ran ``make
fdeq-eco THREADS=12`` (only the top ECO's fingerprint had changed). Its 7_eco.odb, 7_eco.def and
7_eco.v are byte for byte those of this run; its 7_eco.gds is the same layout by KLayout's
LayoutDiff (197 cells each), with 1,176 bytes differing; its SPEF differs in the ``*DATE`` line
only. The sign-off was not run again there.

Not done: ``make signoff`` in one piece with this ECO script. The setup margin (+6.0 ps) stays as
thin as the top's on the original kit.

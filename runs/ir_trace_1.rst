Top VSS drop at the partitions
==============================

At the register files' specified power the top's sign-off IR analysis gives 7.55 mV (1.08%) on VDD
at ``u_part_2`` and 9.67 mV (1.38%) on VSS at ``u_part_7``. Averaged over the eight partitions, VSS
lies 2.53 mV above VDD. The two grids match in strap widths, pitches and via arrays and differ in
the phase of their straps. Both nets draw the same current, 229.03 mA in total and 27.14 mA in each
partition. The excess comes from where the top's M7 straps of each net cross the partition's M6
supply pins, measured from the point at which the analysis draws the partition's current.
ir-trace-1 traced this on power-1's top database without running any flow stage.

Cause
-----

The analysis treats ``fdeq_part`` as one load of 27.14 mA. Its node is tied by 1 mOhm to the middle
of each of the partition's 19 M6 pin shapes (18 full straps from x = 1.08 to 96.984 um, so at x =
49.032 um in the partition, and one short strap at 6.756 um). Current therefore runs along each
0.288 um pin strap (1.32 Ohm per um) from the nearest V6 landings to that middle. The
``partitions`` grid of ``flow/fdeq/floorplan.tcl`` (line 414, ``-offset 2.0``, ground first) places
VSS M7 straps at 2.0 + 10.8k um and VDD M7 straps at 7.4 + 10.8k um in every partition. The middle
of the pins lies 1.568 um from a VDD strap (the next is 9.232 um away) but 3.832 um from a VSS
strap (the next is 6.968 um away). Taking both sides in parallel, one pin strap gives 1.77 Ohm on
VDD and 3.26 Ohm on VSS, and for the 18 straps in parallel at 27.14 mA it gives 2.67 and 4.92 mV.
The difference of 2.25 mV is almost the whole excess. The network solution below puts 2.40 mV of
the 2.53 mV into this stretch of the pins.

Evidence
--------

The grids were read from the DEF that the sign-off wrote of power-1's top database
(top-route-7's ``6_final.odb``). Straps have the same width and pitch on both nets, and the via arrays have
the same size and nearly the same count.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - M8 straps (2.0 um, 10 um pitch)
     - 24, at y = 9.54 + 10k
     - 25, at y = 4.54 + 10k, and one 0.5 um piece on the notch floor
   * - M9 straps (2.0 um, two in each 40 um)
     - 30, at x = 20 and 30 + 40i
     - 30, at x = 40 and 50 + 40i
   * - M7 straps over a partition (0.544 um, 10.8 um pitch)
     - 9, at 7.4 + 10.8k um
     - 9, at 2.0 + 10.8k um
   * - partition pins (M6, 0.288 um)
     - 18 full straps and 1 short
     - 18 full straps and 1 short
   * - V6 arrays (4 x 7 cuts, 0.293 Ohm) in each partition
     - 163
     - 163
   * - V7 arrays, 26 x 7 (7 x 7)
     - 1030 (0)
     - 1051 (30)
   * - V8 arrays, 17 x 18 (4 x 18)
     - 540 (0)
     - 542 (14)
   * - feed points
     - 69
     - 66

The sign-off's own IR scripts (``build/signoff/fdeq/ir/VDD.tcl`` and ``VSS.tcl`` of power-1) were run again on the
same database with ``write_pg_spice`` added after ``analyze_power_grid``, and the two netlists were
solved with ngspice. The solution matches the sign-off's voltage file within 2 uV at every
partition. The netlists and the short scripts that split and modify them were not
committed. The drop at each partition's load node was then split, weighted by
the current through each V6 array, into the grid from the feed points to the M7 landings, the V6
arrays and the M6 pins from the landings to the load node. The last column gives the distance from
the middle of the partition to the nearest feed-point column of each net.

.. list-table:: Drop at the partitions, VDD / VSS, in mV
   :header-rows: 1

   * - partition
     - feed points to M7
     - V6
     - M6 pins
     - total
     - nearest feed column (um)
   * - ``u_part_0``
     - 3.24 / 3.78
     - 0.28 / 0.15
     - 2.91 / 5.57
     - 6.43 / 9.49
     - 5.2 / 14.8
   * - ``u_part_1``
     - 3.42 / 3.59
     - 0.26 / 0.15
     - 2.95 / 5.50
     - 6.63 / 9.24
     - 6.8 / 13.2
   * - ``u_part_2``
     - 4.06 / 2.84
     - 0.23 / 0.19
     - 3.26 / 5.12
     - 7.55 / 8.15
     - 18.8 / 1.2
   * - ``u_part_3``
     - 3.32 / 3.55
     - 0.26 / 0.16
     - 3.04 / 5.40
     - 6.61 / 9.11
     - 9.2 / 10.8
   * - ``u_part_4``
     - 2.49 / 3.79
     - 0.29 / 0.14
     - 2.79 / 5.56
     - 5.57 / 9.49
     - 2.8 / 17.2
   * - ``u_part_5``
     - 3.87 / 3.84
     - 0.21 / 0.17
     - 3.24 / 5.26
     - 7.32 / 9.27
     - 11.0 / 9.0
   * - ``u_part_6``
     - 3.88 / 3.10
     - 0.25 / 0.17
     - 3.10 / 5.30
     - 7.23 / 8.57
     - 13.6 / 6.4
   * - ``u_part_7``
     - 2.36 / 4.00
     - 0.29 / 0.14
     - 2.76 / 5.53
     - 5.41 / 9.67
     - 1.9 / 18.1
   * - mean
     - 3.33 / 3.56
     - 0.26 / 0.16
     - 3.01 / 5.40
     - 6.59 / 9.12
     -

The pins account for 2.40 mV of the mean excess, and they do so in every partition (1.9 to
2.8 mV). The grid above M7 adds only 0.23 mV on the mean. Its spread between partitions, from
-1.2 mV at ``u_part_2`` to +1.6 mV at ``u_part_7``, follows the feed-point columns. Each net's
drop is lower where one of its columns stands near the middle of the partition, which is where
the load is drawn. The V6 arrays favour VSS by 0.10 mV. In the network, each VSS pin strap has
one node 3.832 um east of a landing (``R1254988 Node_M6_101360_19953 Node_M6_105192_19953
R=5.056111e+00`` in ``u_part_0``), where the VDD strap has one 1.568 um from its landing.

The west strip's missing VSS M9 is not the cause. ``u_part_5``, the partition above it, has the
same grid part on both nets (3.87 and 3.84 mV). A VSS M9 strap added to the netlist at x = 10 um,
tied to every VSS M8 strap, moved ``u_part_5`` from 9.27 to 9.23 mV. It also left the west
strip's worst cell at 5.55 mV against 5.52 mV. That cell lies at (0.97, 116.10) um, where the
VSS M5 strap stands at 2.08 mV and the M2 rail at 5.49 mV, so most of the drop is below M5. Along
the west edge (x < 1 um) the netlist holds 24 VSS M2 to M3 stacks against 88 on VDD for
y < 48 um and 30 against 56 for y = 94 to 124 um. Both ranges carry the west M4 pins. Between
them the counts are 82 and 85.

Fix
---

Place both nets' M7 straps over the partitions symmetrically about the middle of the pins, and
close to it. This means a 1.256 um spacing within each pair and a new offset in the
``partitions`` grid of ``flow/fdeq/floorplan.tcl``.

.. code-block:: tcl

   # the IR analysis draws each partition's current at the middle of its M6 pins
   # (49.032 um), so a VSS and a VDD strap stand 0.9 um either side of it
   define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks -grid_over_boundary
   add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 1.256 -pitch 10.8 -offset 4.932

This puts VSS at 4.932 + 10.8k um and VDD at 6.732 + 10.8k um, and both nets keep the same
strap and via counts. Both nets still reach all 19 pin shapes, including the short one. The
effect was estimated on the same netlists by moving each partition's load node along its pin
shapes by the opposite of the strap shift, which leaves the grid above M7 as built. A plain
shift of the present straps by 1.132 um (``-offset 3.132``) is shown for comparison. It
balances the nets but costs VDD. A mirror case, with the VSS node placed relative to its straps
as the VDD node is to its own, isolates the cause.

.. list-table:: Estimated drop at the partitions, mV
   :header-rows: 1

   * - M7 over the partitions
     - VDD mean
     - VDD worst
     - VSS mean
     - VSS worst
     - VSS excess
   * - as built (2.0 um, pairs 5.4 um apart)
     - 6.59
     - 7.55 (1.08%)
     - 9.12
     - 9.67 (1.38%)
     - 2.53
   * - VSS mirrored onto VDD's geometry
     - 6.59
     - 7.55
     - 7.45
     - 7.99
     - 0.86
   * - ``-offset 3.132``, both 2.7 um from the middle
     - 7.78
     - 8.66 (1.24%)
     - 8.46
     - 8.97 (1.28%)
     - 0.68
   * - ``-spacing 1.256 -offset 4.932``, both 0.9 um from the middle
     - 5.65
     - 6.66 (0.95%)
     - 6.68
     - 7.29 (1.04%)
     - 1.03

With the proposed strap pairs the top's worst drop would fall from 1.38% to about 1.04%. This
stays at a partition, since the worst cells are at 3.73 mV (VDD) and 5.55 mV (VSS). The
remaining mean excess of 1.0 mV splits into 0.53 mV from the feed-point columns and 0.60 mV in
the pins, and it was not traced further. The grid is built in the floorplan stage, so the change
needs the top's whole flow again from ``2_floorplan``, with the M7 routes over the partitions and
their keep-outs. It also needs ``make fdeq-feed-points`` (M8 and M9 do not change) and the
sign-off. The sign-off's DRC must then confirm the 1.256 um M7 spacing and the V6 arrays on the
closer straps.

Not checked
-----------

No flow stage was run, and the fix is an estimate on the as-built netlists. The estimate ignores
the change of up to 2.9 um in the M8 path between M9 and the moved M7 straps, and the effect of the
new strap positions on M7 routing over the partitions. The excess depends on the analysis drawing
each partition's current at one node. For comparison, each partition's current was also spread
evenly along its pin straps. Averaged over the partitions, they then measure 2.2 mV (VDD) and 2.4
mV (VSS) on the mean and 3.0 and 4.1 mV at their worst points. ``u_part_5`` is the exception. On
its short pin strap (x = 1 to 12 um) it reaches 7.4 mV on VSS against 3.4 mV on VDD, and 6.8 mV
with the added M9 strap at x = 10 um. The partition's real distribution of current, whose
register-file columns draw most of it, was not used. An abstract whose pin shapes were cut at the
M7 straps would let the analysis spread the load, but this was not tried. Why the west edge's VSS
stacks are missing was not traced, and current density was not judged.

Power and IR drop at the register files' specified power
========================================================

The limits now add the register files' specified power to their Liberty power in the IR analysis:
2.0 mW for each ``fakeregfile_64x64`` and 2.6 mW for each ``fakeregfile_128x64``, 12.6 mW for the
six of a partition. Before this, the partition's run gave its six register files 2.58 mW from
Liberty alone, and the top counted each partition with the 6.40 mW of that run, so the top's IR
figures rested on about 60 mW of the block's roughly 160 mW. power-1 judged the signed-off
databases again with these limits. No database changed: the partition's is part-route-3's
(rebuilt unchanged in part-route-4 and make-signoff-1), its ECO eco-part-3's, the top's
top-route-7's and its ECO eco-top-5's.

Cause at the top
----------------

With the old feed points, ``signoff run signoff/fdeq.toml --only power,ir`` at the new partition
power gave:

.. code-block:: text

   drop/VDD: 1.0843 % (at most 1.5), 7.59 mV at u_part_2 (318.966, 65.324)
   drop/VSS: 1.765 % (at most 1.5), 12.4 mV at u_part_0 (102.966, 64.981)

``ir/VSS.voltage.csv`` put VSS 4 to 6 mV above VDD at every partition and 3 to 5 mV above it along
the south spine. The two rails have the same straps at every level, the same
via counts within 3% and nearly the same number of feed points (69 and 66), so the grid is not
the cause. The feed points are. VDD's array started at (20, 20) um and VSS's at (40, 40) um, and
the M8 straps of each rail stand every 10 um, VDD's centred at 9.54 + 10k um and VSS's at
4.54 + 10k um. Every VDD point therefore lay 0.46 um from a crossing of the VDD M8 and M9 straps,
and every VSS point 5.46 um from the nearest VSS crossing, so its current ran along the M9 strap
alone before it reached the via stack. The west strip also has no VSS M9 strap west of x = 39 um,
which shows at its own cells (5.5 mV on VSS against 2.3 mV on VDD with the new feed points) but
not at the worst point.

Trials with other feed-point lists on the same database (``--only power,ir`` with a copy of the
configuration that includes another list) separated the two effects:

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD
     - VSS
   * - VDD (20, 20), VSS (40, 40), as built
     - 1.084 %
     - 1.765 %
   * - VSS moved to (40, 20), same rows as VDD
     - 1.084 %
     - 1.694 %
   * - VSS rows at 44.54 + 40k um, on the crossings, 58 points
     - 1.082 %
     - 1.486 %
   * - VDD rows at 19.54 + 40k um and VSS rows at 24.54 + 40k um, both on the crossings
     - 1.082 %
     - 1.382 %
   * - VDD as above, VSS rows at 4.54 + 40k um, 73 points
     - 1.082 %
     - 1.436 %

``flow/fdeq/feed_points.tcl`` now starts VSS's array half the array east of VDD's and moves every
point north or south onto the centre of its rail's nearest M8 strap, keeping those that land on
one of the rail's M9 straps (69 on VDD, 66 on VSS). The grid itself is unchanged, so no stage of
the top was run again. A remaining VSS excess of about 2 mV at the partitions was not traced.

Power by part
-------------

From the sign-off runs' power check on the workload (``build/signoff/NAME/report.json``). Each
partition of the top counts with its own recorded run's power.

.. list-table::
   :header-rows: 1

   * - part
     - partition before
     - partition after
     - top before
     - top after
   * - combinational cells
     - 1.008 mW
     - 1.008 mW
     - 1.428 mW
     - 1.428 mW
   * - sequential cells
     - 1.270 mW
     - 1.270 mW
     - 2.185 mW
     - 2.185 mW
   * - clock network
     - 1.548 mW
     - 1.548 mW
     - 4.727 mW
     - 4.727 mW
   * - register files, Liberty
     - 2.575 mW
     - 2.575 mW
     -
     -
   * - register files, specified
     -
     - 12.600 mW
     -
     -
   * - partitions
     -
     -
     - 51.208 mW
     - 152.008 mW
   * - total
     - 6.401 mW
     - 19.001 mW
     - 59.548 mW
     - 160.35 mW

IR drop per net and level
-------------------------

.. list-table::
   :header-rows: 1

   * - level
     - net
     - before
     - after
     - limit
   * - ``fdeq_part``
     - VDD
     - 0.487 % (3.41 mV)
     - 0.487 % (3.41 mV)
     - 1.0 %
   * - ``fdeq_part``
     - VSS
     - 0.445 % (3.12 mV)
     - 0.445 % (3.12 mV)
     - 1.0 %
   * - ``fdeq``
     - VDD
     - 0.461 % (3.23 mV)
     - 1.079 % (7.55 mV)
     - 1.5 %
   * - ``fdeq``
     - VSS
     - 0.959 % (6.71 mV)
     - 1.382 % (9.67 mV)
     - 1.5 %
   * - ``fdeq_part_eco``
     - VDD
     - 0.489 % (3.42 mV)
     - 0.489 % (3.42 mV)
     - 1.0 %
   * - ``fdeq_part_eco``
     - VSS
     - 0.447 % (3.13 mV)
     - 0.447 % (3.13 mV)
     - 1.0 %
   * - ``fdeq_eco``
     - VDD
     - 0.484 % (3.39 mV)
     - 1.082 % (7.57 mV)
     - 1.5 %
   * - ``fdeq_eco``
     - VSS
     - 0.966 % (6.76 mV)
     - 1.386 % (9.70 mV)
     - 1.5 %

The partition's worst point stays at ``memory_clock_buffer_93369`` with the same figure. The
register files' pins, fed over the M5 straps of their columns straight from the partition's M6
pins, dropped by 0.16 mV before and by 0.56 to 0.93 mV after, which stays below the cells' worst.
The drops of the two levels add to 1.57% on VDD and 1.83% on VSS, before and after the ECOs, within
the 2.5% per rail.
The "before" figures are make-signoff-1's recorded runs on the same databases.

Timing
------

The databases are unchanged, so timing is as before. The worst paths of the recorded runs
(``checks.slack`` of each report):

.. code-block:: text

   fdeq_part      setup/func/SS  +2.63 ps   u_filter.g_term[2].g_part[0].u_multiplier.data_real[6]_reg/QN to u_filter.product[233]_reg/D
   fdeq_part      hold/func/FF   +12.70 ps  error_write_data[43]_reg/QN to u_error_store.u_macro/wdata_in[43]
   fdeq           setup/func/SS  +5.61 ps   u_sequencer.accept_event_reg/QN to accepted_count[31]_reg/D
   fdeq           hold/func/FF   +5.59 ps   energy_seen_reg/QN to step[2]_reg/SI
   fdeq_part_eco  setup/func/SS  +6.62 ps   u_filter.g_term[0].g_part[0].u_multiplier.data_imag[1]_reg/QN to u_filter.product[557]_reg/D
   fdeq_part_eco  hold/func/FF   +14.69 ps  u_gradient.new_word[63]_reg/QN to u_filter.product[55]_reg/SI
   fdeq_eco       setup/func/SS  +6.00 ps   err_frame_q[2]_reg/QN to g_lane[4].u_spine_in.part_err_first_reg/D
   fdeq_eco       hold/func/FF   +15.11 ps  g_lane[5].u_spine_out.tap_word[4]_reg/QN to g_lane[5].u_spine_in.part_tap_wdata[24]_reg/SI

The top's power check notes that each ``fdeq_part`` counts with the 19 mW of its own run (19.06 mW
in the ECO). Its ``power/instances.tsv`` lists the eight partitions at 0 W, since their Liberty
views carry no power, and its total of 160.35 mW is the top's own 8.34 mW and eight times the
partition's 19.00 mW, register files' specified power included.

Runs
----

``signoff run signoff/NAME.toml --record`` for ``fdeq_part``, ``fdeq_part_eco``, ``fdeq`` and
``fdeq_eco``, in that order of dependence, in a clean checkout of commit 1c27651 whose build folder
held the databases named above. Each gave SIGNOFF PASS: ``fdeq_part`` with 28 checks, ``fdeq_part_eco`` with 29,
``fdeq`` with 29 and ``fdeq_eco`` with 30. Their figures are in runs/signoff.csv. The ECO levels'
total power is 19.06 mW for the partition and 160.95 mW for the top.

Not checked: the drop of each partition instance at the top is the sign-off command's figure for
the instance as a whole, and current density is not judged.

Release bars
------------

``signoff run signoff/NAME.toml --release`` judged the same databases in a clean checkout, with
the recorded figures of runs/signoff.csv to compare against. It gave SIGNOFF PASS on
``fdeq_part`` (29 checks) and ``fdeq_part_eco`` (30) at commit 917b9d8 and on ``fdeq`` (30) at
commit c09d940, whose testbench is that of 691d0f6, and on ``fdeq_eco`` (31) at commit c09d940 as
well. This is not the release run, which
builds every database from an empty build folder with ``make signoff`` before it judges them.

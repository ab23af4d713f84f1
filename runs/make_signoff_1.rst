``make signoff`` in one piece from a clean checkout
==================================================

make-signoff-1 ran ``make signoff THREADS=12`` once, in a fresh clone of the repository whose
``build`` pointed at an empty folder, from 02:52 to 08:20 on 26 December 2026 (5 hours 28 minutes). It
started at commit d8dbdac. At 03:09, while the partition was being placed, the clone was moved
to commit 7793a16, and at 05:01, during the top's repair round, to 7ccc1a2. These two commits
change only the top ECO's script (``flow/fdeq/eco.tcl``, the new ``flow/fdeq/keepouts.tcl``),
its fingerprint in the Makefile and the documents, so every stage before the top's ECO ran as at
d8dbdac, and the top's ECO ran as at 7ccc1a2. The clone sat outside the project's folder, so the
sign-off command's ``lock`` check had nothing to compare (N/A) in each of its runs.

The target runs, in order: the partition from synthesis to GDS and its views, the top from
synthesis through the route stage, the repair round, the closing stage and the final stage,
then ``signoff run --record`` on the partition and on the top while the partition's ECO runs
beside them, the partition ECO's sign-off, the top's ECO, and the top ECO's sign-off with the
project's own checks beside it.

Stages
------

.. code-block:: text

   stage                       time       peak memory
   fdeq_part synthesis           29 s      0.2 GB
   fdeq_part floorplan           12 s      0.6 GB
   fdeq_part placement          210 s      1.1 GB
   fdeq_part clock tree         139 s      1.4 GB
   fdeq_part route            1,347 s     13.8 GB
   fdeq_part final              101 s      1.7 GB
   fdeq_part views (3)           58 s      0.8 GB
   fdeq synthesis                25 s      0.2 GB
   fdeq floorplan               130 s      1.8 GB
   fdeq placement               418 s      2.3 GB
   fdeq clock tree              221 s      2.7 GB
   fdeq route                 4,055 s     37.8 GB
   fdeq repair round          3,131 s     21.8 GB
   fdeq closing stage            49 s      1.9 GB
   fdeq final                   249 s      3.2 GB
   fdeq_part ECO              2,250 s     14.7 GB   (beside the two sign-off runs)
   fdeq ECO                   4,289 s     24.7 GB

Every database up to the top's final one is byte for byte the one of the recorded runs:
``md5sum`` of ``fdeq_part/6_final.def``, ``fdeq_part/6_final.v``, the partition's LEF and
Liberty, ``fdeq/1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``5_route.odb``,
``5_1_repair.odb``, ``5_2_close.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``, and of
the partition's ``7_eco.odb``, match those of top-route-7 and eco-part-3 in the working build.
The top's ``4_cts.odb`` differs in its bytes while the clock stage's log and all its reports
match, and the route stage's database made from it matches. SPEF and GDS files carry the date
they were written.

Sign-off
--------

.. code-block:: text

   fdeq_part      SIGNOFF PASS, 26 passed (lock N/A here)
   fdeq           SIGNOFF PASS, 28 passed (lock N/A here); setup +5.6 ps, hold +5.6 ps
   fdeq_part_eco  SIGNOFF PASS, 28 passed (lock N/A here)
   fdeq_eco       SIGNOFF FAIL, 27 passed; failed: electrical (1 slew pin); open: routing (5 markers)

The ``--record`` runs of the partition, the top and the partition's ECO wrote the same figures
to ``runs/signoff.csv`` as the recorded runs part-route-4, top-route-7 and eco-part-3; the top
ECO's rows now hold this run's figures (setup +5.8 ps, hold +17.0 ps, 0.76% changed by the
command's count, power 60.15 mW, 538,350 um of wire).

The top ECO's sign-off ran with eco-top-4's pending row for routing in place, so routing stands
as open; electrical failed on one pin at SS in both modes: ``wire15622/A`` at 326 ps (limit
320), the test_mode net that eco-top-4's first run also left over the limit (349.8 ps) and its
third run, whose slew repair freed the test inputs, had brought within it. That repair ran here
too; the net was laid again around the new keep-outs. Every other group passed: slack, clocks,
frozen, IR, DRC, LVS among them.

Top ECO with keep-outs
----------------------

The top's ECO ran for the first time with the keep-outs of ``flow/fdeq/keepouts.tcl``
(commit 7ccc1a2): 115 via keep-outs on V2 to V6 in a 0.064 um band outside the west, east and
north edge keep-outs of the eight partitions, and 2,544 keep-outs on the M5, M6 and M7 tracks too
close to supply straps (1,037, 679 and 828), each clear of every supply shape. The global route
had no overflow (M5 to M7 resources 2.5 to 3.8% lower than in eco-top-4). The detailed router
went 8,800, 1,892, 1,451, 112, 43 and so on, and held between 8 and 13 from the 9th iteration to
the end; its peak stayed at 24.7 GB (eco-top-4: 39.6 GB).

.. code-block:: text

   hold buffers removed                       4
   banned cells replaced                      19, none left
   routed and extracted                       setup -2.8 ps (2) at SS, hold +17.0 ps at FF
   flavour swaps after routing                2
   instances changed                          0.56% by the project's count (limit 5%)
   routing violations                         5

Neither of eco-top-4's marker kinds came back: no via beside a partition's M6 keep-out, no wire
beside a supply strap. The 5 markers are the keep-outs' own: the router put V2 and V4 cuts into
the bands.

.. code-block:: text

   Cut Short             V2  net _00256_        (301.32, 116.78)  north band of the lower row
   Cut Short             V2  err_data_q[230]    (56.02, 112.31)   west band of u_part_0
   Cut Short             V2  net24491           (272.02, 24.14)   west band of u_part_2
   Cut Short             V2  net20888           (417.02, 116.78)  north band of the lower row
   Cut spacing table     V4  error_shift[0]     (78.53, 116.80)   north band of the lower row

No V5 or V6 cut entered a band. The ECO script now closes only V5 and V6, the cuts with an M6
enclosure, and only outside the west and east edges; no run of that version had finished when
this record was written.


Project checks
--------------

``make signoff-checks`` beside the top ECO's sign-off: all pass (exit 0). The scan shift
through both chains of the partition (2,488 flip-flops) and all 19 of the top (3,596), the
four-state reset simulations of both levels, flat timing across the hierarchy (12 of 12 items:
func setup +5.6 ps at SS, hold +3.2 ps at FF; shift hold +3.2 ps at FF), the floorplan checks and
the cell reports.

The target exited with status 2, from the top ECO's sign-off alone.

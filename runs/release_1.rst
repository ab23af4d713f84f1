Release run
===========

release-1 runs ``make signoff THREADS=12`` once, in a fresh clone of commit fb64579 whose
``build`` points at an empty folder. It started at 00:33 UTC on 27 December 2026. The clone sits
beside the project's folder, so the sign-off command's ``lock`` check compares the locked files
in every run. This record was written while the run was still going, at 05:03 UTC, and gives what had
finished by then.

The target (``flow/signoff.sh`` at fb64579) runs the flow stages one after another at 12 threads
and, where memory allows, the steps that need no later stage beside them. The partition's sign-off
runs beside the top's floorplan, placement, clock tree and route stages. The partition's ECO and
its sign-off run beside the top's repair round, closing and final stages. The top's sign-off and
the views of the final set run beside the top's ECO, and the project's checks and the views of the
ECO set beside the top ECO's sign-off. Each sign-off is a recorded run (``--record``), which renews
its rows of ``runs/signoff.csv``, followed by a run with the release bars (``--release``), which
compares its figures with those rows. The command refuses both options in one run.

At fb64579 the top's ECO waits for the partition ECO's two sign-off runs as well as for its
database. With the sign-off runs at three cores this held the top's ECO back by about 20 minutes
here (04:06 to 04:27). A later commit lets the top's ECO start once the partition's ECO database is written.

Stages and steps so far
-----------------------

.. code-block:: text

   stage                        time       peak memory
   fdeq_part synthesis             35 s      0.2 GB
   fdeq_part floorplan             18 s      0.6 GB
   fdeq_part placement            259 s      1.1 GB
   fdeq_part clock tree           149 s      1.4 GB
   fdeq_part route              1,439 s     14.0 GB
   fdeq_part final                113 s      1.7 GB
   fdeq_part views, slow           25 s      0.8 GB
   fdeq_part views, typical        24 s      0.7 GB
   fdeq_part views, fast           20 s      0.7 GB
   fdeq synthesis                  29 s      0.2 GB
   fdeq floorplan                 155 s      1.8 GB
   fdeq placement                 553 s      2.3 GB
   fdeq clock tree                261 s      2.7 GB
   fdeq route                   4,919 s     37.7 GB
   fdeq repair round            4,427 s     22.4 GB
   fdeq closing stage              55 s      1.9 GB
   fdeq final                     253 s      3.2 GB
   fdeq_part ECO                2,106 s     14.4 GB
   fdeq_part ECO views, slow       30 s      0.9 GB
   fdeq ECO                   not finished

   00:33:33 part-flow started
   01:07:06 part-flow ended with status 0
   01:07:06 sign-fdeq_part started
   01:07:06 top-route started
   02:11:58 sign-fdeq_part ended with status 0
   02:46:54 top-route ended with status 0
   02:46:54 part-eco started
   02:46:54 top-final started
   03:22:15 part-eco ended with status 0
   03:22:15 sign-fdeq_part_eco started
   04:06:18 top-final ended with status 0
   04:06:18 waiting for the partition's ECO
   04:27:46 sign-fdeq_part_eco ended with status 0
   04:27:46 sign-fdeq started
   04:27:46 top-eco started
   04:27:46 views-final started
   04:41:40 views-final ended with status 0

Every database compared so far is byte for byte the one that power-1 signed off (``md5sum`` against
the working build): the partition's ``6_final.odb``, ``6_final.v``, its LEF and slow Liberty view,
``7_eco.odb`` and ``7_eco.v``, and the top's ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_route.odb``, ``5_1_repair.odb``, ``5_2_close.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def``.

Sign-off so far
---------------

.. code-block:: text

   recorded      SIGNOFF PASS fdeq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release bars  SIGNOFF PASS fdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   recorded      SIGNOFF PASS fdeq_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release bars  SIGNOFF PASS fdeq_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded runs wrote the same figures to ``runs/signoff.csv`` as power-1 for the rows compared
so far. The clone's ``runs/signoff.csv`` was unchanged after them.

Views of the final set
----------------------

``make views-final`` ran beside the top's ECO (04:27 to 04:41). Its read-back passed 43 of 43
items, with the worst input and output port hold at FF within 0.33 and 0.58 ps of the database.

Not finished or not checked
---------------------------

- A first start at commit 8fea339 ran both options in one sign-off run. The command refused it
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
  own``) at the partition's first sign-off, so that start was stopped during the top's placement,
  and the target was changed to run the two one after the other (fb64579).
- At the time of writing the top's ECO and the top's recorded sign-off run were still going. The
  top's release-bar run, the top ECO's two sign-off runs, the project's checks and the views of the
  ECO set had not started. Their results, the run's end, its duration and its peak memory are to
  be added from the run's logs.
- Two trials of the top's clock stage at two threads and an IR analysis ran on the same machine
  at the lowest priority on two cores during the run (clock-share-2, ir-trace-1). One clock-stage
  trial, about 16 minutes long, overlapped the top's route stage. Neither changed a file of the
  run.

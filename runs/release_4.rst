Release run in one piece
========================

release-4 runs ``make signoff THREADS=12`` of commit 3f96442 in a fresh clone whose ``build``
points at an empty folder. It started at 22:32 UTC on 27 December 2026 and ended at 03:57 on
28 December. Commit 3f96442 holds the RTL, flow and constraints of release-3 (6973264), the
testbench and sign-off configurations that release-3's sign-off runs were judged with (00174a8,
38fdd99, bbe414a), and the load ranges of the views' inputs (runs/views_2.rst). Every step ran
once, from the clone as it was cloned, and the target ended with status 0.

Every database that the flow wrote has the checksum of release-3's (``md5sum`` of
``6_final.odb`` and ``7_eco.odb`` of both levels), since the stages repeat exactly at 12 threads
and no file that they read changed. The sign-off figures below are therefore release-3's too. A
``make ci`` of a later commit ran in another clone on three cores (``taskset``) from 23:01 to
23:31, beside the partition's flow and the top's route, which is why those stages took longer
than in release-3.

Stages and steps
----------------

.. code-block:: text

   stage                        time       peak memory
   fdeq_part synthesis              27 s     0.2 GB
   fdeq_part floorplan              11 s     0.6 GB
   fdeq_part placement             197 s     1.2 GB
   fdeq_part clock tree            143 s     1.6 GB
   fdeq_part route               1,364 s    14.8 GB
   fdeq_part closing stage          35 s     1.5 GB
   fdeq_part final                  80 s     1.8 GB
   fdeq_part ECO                 1,799 s    15.2 GB
   fdeq floorplan                   86 s     1.8 GB
   fdeq placement                  409 s     2.3 GB
   fdeq clock tree                 226 s     2.7 GB
   fdeq route                    2,847 s    20.7 GB
   fdeq synthesis, second run       22 s     0.2 GB
   fdeq repair round             3,329 s    21.1 GB
   fdeq closing stage               42 s     1.9 GB
   fdeq final                      190 s     3.2 GB
   fdeq ECO                      4,670 s    22.1 GB

.. code-block:: text

   22:32:57 part-flow started
   23:03:54 part-flow ended with status 0
   23:03:54 top-route started
   23:03:54 sign-fdeq_part started
   23:57:17 sign-fdeq_part ended with status 0
   00:04:45 top-route ended with status 0
   00:04:45 part-eco started
   00:04:45 top-final started
   00:34:56 part-eco ended with status 0
   00:34:56 sign-fdeq_part_eco started
   01:04:29 top-final ended with status 0
   01:04:29 waiting for the partition's ECO
   01:04:29 views-final started
   01:04:29 sign-fdeq started
   01:04:29 top-eco started
   01:15:44 views-final ended with status 0
   01:34:14 sign-fdeq_part_eco ended with status 0
   02:23:27 top-eco ended with status 0
   02:23:28 sign-fdeq_eco started
   02:23:28 views-eco started
   02:23:28 checks started
   02:39:57 views-eco ended with status 0
   03:07:32 sign-fdeq ended with status 0
   03:31:17 checks ended with status 0
   03:57:11 sign-fdeq_eco ended with status 0

As in release-3, the top's synthesis ran a second time at the start of ``make fdeq-final``, once
the partition's views had entered its fingerprint, and wrote the same netlist, so no later stage
ran again (its time file holds the second run). The memory sampler read at most 35.5 GB in use
on the machine.

Sign-off
--------

Each configuration's recorded run (``--record``) renewed its rows of ``runs/signoff.csv``, and the
run with the release bars (``--release``) compared its figures with them. ``runs/signoff.csv``
came out identical to release-3's.

.. code-block:: text

   configuration   recorded run                    run with the release bars
   fdeq_part       PASS fdeq_part: 28 passed       PASS fdeq_part: 29 passed
   fdeq_part_eco   PASS fdeq_part_eco: 29 passed   PASS fdeq_part_eco: 30 passed
   fdeq            PASS fdeq: 29 passed            PASS fdeq: 30 passed
   fdeq_eco        PASS fdeq_eco: 30 passed        PASS fdeq_eco: 31 passed

The sign-off command's own figures of the recorded runs, the same as in release-3:

.. code-block:: text

   figure                                  fdeq_part   fdeq       fdeq_part_eco  fdeq_eco
   setup slack, func, SS                   +5.7 ps     +17.0 ps   +5.0 ps        +9.2 ps
   hold slack, FF                          +10.6 ps    +10.0 ps   +10.0 ps       +11.8 ps
   port registers from the mean, SS        16.9 ps     21.7 ps    17.3 ps        17.8 ps
   worst slew, SS to FF                    290.7 ps    287.8 ps   265.9 ps       317.3 ps
   clock slew, TT                          29.5 ps     39.5 ps    29.7 ps        38.1 ps
   static IR drop, VDD                     0.36%       1.09%      0.36%          1.10%
   static IR drop, VSS                     0.40%       1.40%      0.40%          1.40%
   power in the workload                   19.23 mW    162.61 mW  19.29 mW       163.25 mW
   placed cells                            33,821      29,978     34,098         30,153
   mutants, all and control (percent)      86.7, 85.0  96.7, 85.0 86.7, 85.0     96.7, 85.0
   coverage, lines and branches            98.9, 98.6  98.8, 98.3 98.9, 98.6     98.8, 98.3
   changed by the ECO                                             2.12%          0.75%

Project checks and views
------------------------

``make signoff-checks`` (the step ``checks``) ended with status 0: scan shift through both
chains of the partition and all 19 of the top on the final and ECO netlists, the four-state reset
simulation of both levels, flat timing across the hierarchy in both modes (final: setup +5.9 ps
at SS, hold +6.4 ps at FF; ECO: +8.8 ps and +4.8 ps), the floorplan check of both levels with the
partition's utilization reported as a listed miss (59.0%), and the cell report and cell kinds of
both final databases.

Both sets of hand-off views read back 43 of 43 items:

.. code-block:: text

   final
   slow setup inputs: largest difference of one port between the Liberty and the database 1.36 ps at scan_in[2] (database from scan_in[2], Liberty from scan_in[2])
   slow setup outputs: largest difference of one port between the Liberty and the database 1.39 ps at out_valid (database from out_valid_reg/QN, Liberty from u_fdeq/out_valid)
   fast hold inputs: largest difference of one port between the Liberty and the database 0.81 ps at err_data[81] (database from err_data[81], Liberty from err_data[81])
   fast hold outputs: largest difference of one port between the Liberty and the database 0.53 ps at out_data[211] (database from g_lane[5].u_spine_out.out_data[11]_reg/QN, Liberty from u_fdeq/out_data[211])
   slow    setup  inputs         +29.92 err_data[85]           +31.25 err_data[85]           +30.93 err_data[85]                1.33
   slow    setup  outputs       +267.12 scan_out[14]          +265.79 scan_out[14]          +265.81 scan_out[14]                1.33
   fast    hold   inputs          +9.92 scan_in[6]             +10.20 scan_in[6]             +10.03 scan_in[6]                  0.28
   fast    hold   outputs        +41.57 prdata[7]              +41.58 prdata[7]              +41.76 prdata[7]                   0.19
   PASS views_check build/views/final: 0 of 43 items failed
   eco
   slow setup inputs: largest difference of one port between the Liberty and the database 1.70 ps at err_data[89] (database from err_data[89], Liberty from err_data[89])
   slow setup outputs: largest difference of one port between the Liberty and the database 0.79 ps at scan_out[16] (database from err_data_q[110]_reg/QN, Liberty from u_fdeq/scan_out[16])
   fast hold inputs: largest difference of one port between the Liberty and the database 1.03 ps at scan_in[12] (database from scan_in[12], Liberty from scan_in[12])
   fast hold outputs: largest difference of one port between the Liberty and the database 0.83 ps at out_data[96] (database from g_lane[2].u_spine_out.out_data[16]_reg/QN, Liberty from u_fdeq/out_data[96])
   slow    setup  inputs         +30.36 err_data[85]           +29.68 err_data[85]           +29.38 err_data[85]                0.98
   slow    setup  outputs       +218.36 scan_out[12]          +219.05 scan_out[12]          +219.05 scan_out[12]                0.69
   fast    hold   inputs         +12.63 scan_in[1]             +11.77 scan_in[1]             +11.61 scan_in[1]                  1.02
   fast    hold   outputs        +42.01 prdata[7]              +42.02 prdata[7]              +42.22 prdata[7]                   0.20
   PASS views_check build/views/eco: 0 of 43 items failed

Not done
--------

The testbench, the reference model and the case ``cut`` changed after 3f96442 (the defined
collision outcomes), so the mutant and coverage figures above are those of the earlier
testbench. ``make ci`` of the later commit ran the bench, coverage and mutants of ``fdeq``
(16 of 16, 3 of 3, 2 of 2 items) with the same survivors. The partition's sign-off runs of the later
testbench were not made. The layout picture in doc/images is of release-3's databases, which
are the same.

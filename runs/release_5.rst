Release run of the testbench with defined outcomes
==================================================

release-5 runs ``make signoff THREADS=12`` of commit 848300d in a fresh clone whose ``build`` points
at an empty folder. It started at 04:43 UTC on 28 December 2026, and it ended at 10:22 with status
0. Commit 848300d holds the RTL, flow and constraints of release-4 (3f96442) with the reference
model, the testbench and the case ``cut`` that took the outcomes the documents define for collisions
(specification, Gradient schedule and Error-frame acceptance; interface, Collisions and ordering).
Every step ran once, from the clone as it was cloned.

Every database that the flow wrote has the checksum of release-4's (``md5sum`` of
``6_final.odb`` of ``fdeq_part``, ``7_eco.odb`` of ``fdeq_part``, ``6_final.odb`` of ``fdeq``,
``7_eco.odb`` of ``fdeq``), since the stages repeat exactly at 12 threads and no file that they read
changed. The sign-off figures of the layout are therefore release-4's. Beside the run, on at most
three cores, ran two ``make ci`` of later commits (06:25 to 06:40 and 08:30 to 08:59) and the bench and mutant runs of
later testbenches, which is why the stages took a little longer than in release-4.

Stages and steps
----------------

.. code-block:: text

   stage                        time       peak memory
   fdeq_part synthesis              43 s     0.2 GB
   fdeq_part floorplan              13 s     0.6 GB
   fdeq_part placement             275 s     1.2 GB
   fdeq_part clock tree            200 s     1.6 GB
   fdeq_part route               1,799 s    14.6 GB
   fdeq_part closing stage          56 s     1.5 GB
   fdeq_part final                  97 s     1.8 GB
   fdeq_part ECO                 2,128 s    15.3 GB
   fdeq floorplan                   89 s     1.8 GB
   fdeq placement                  485 s     2.3 GB
   fdeq clock tree                 212 s     2.7 GB
   fdeq route                    3,156 s    20.7 GB
   fdeq synthesis, second run       20 s     0.2 GB
   fdeq repair round             3,952 s    21.4 GB
   fdeq closing stage               64 s     1.9 GB
   fdeq final                      318 s     3.2 GB
   fdeq ECO                      4,820 s    21.9 GB

.. code-block:: text

   04:43:50 part-flow started
   05:25:13 part-flow ended with status 0
   05:25:13 top-route started
   05:25:13 sign-fdeq_part started
   06:23:59 sign-fdeq_part ended with status 0
   06:32:24 top-route ended with status 0
   06:32:24 part-eco started
   06:32:24 top-final started
   07:08:04 part-eco ended with status 0
   07:08:04 sign-fdeq_part_eco started
   07:44:59 top-final ended with status 0
   07:44:59 waiting for the partition's ECO
   07:44:59 views-final started
   07:44:59 sign-fdeq started
   07:44:59 top-eco started
   08:00:36 views-final ended with status 0
   08:19:31 sign-fdeq_part_eco ended with status 0
   09:07:03 top-eco ended with status 0
   09:07:03 views-eco started
   09:07:03 sign-fdeq_eco started
   09:07:03 checks started
   09:21:12 views-eco ended with status 0
   09:42:48 sign-fdeq ended with status 0
   10:00:39 checks ended with status 0
   10:22:40 sign-fdeq_eco ended with status 0

The memory sampler read at most 35.7 GB in use on the machine.

Sign-off
--------

Each configuration's recorded run (``--record``) renewed its rows of ``runs/signoff.csv``, and the
run with the release bars (``--release``) compared its figures with them.

.. code-block:: text

   configuration   recorded run                    run with the release bars
   fdeq_part       PASS fdeq_part: 28 passed       PASS fdeq_part: 29 passed
   fdeq_part_eco   PASS fdeq_part_eco: 29 passed   PASS fdeq_part_eco: 30 passed
   fdeq            PASS fdeq: 29 passed            PASS fdeq: 30 passed
   fdeq_eco        PASS fdeq_eco: 30 passed        PASS fdeq_eco: 31 passed

The sign-off command's own figures of the recorded runs equal release-4's (runs/release_4.rst) in
every item but the bench's simulation time. The testbench of 848300d gave the same mutant figures
(86.7 and 85.0 percent of all and control mutants in the partition, 96.7 and 85.0 at the top) and
the same coverage (98.9 and 98.6 percent of lines and branches in the partition, 98.8 and 98.3 at
the top) as the earlier testbench. ``runs/signoff.csv`` came out identical to release-4's.

Project checks and views
------------------------

``make signoff-checks`` (the step ``checks``) ended with status 0: scan shift through every chain
on the final and ECO netlists, the reset simulations of both levels, flat timing across the
hierarchy in both modes (final: setup +5.9 ps at SS, hold +6.4 ps at FF, as in release-4), the
floorplan check with the partition's utilization reported as a listed miss, and the cell reports.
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

These runs judged the testbench of 848300d. The partition's bench of that commit leaves out the runs
``cutreads`` and ``gridreads``, which later commits add, and later commits also add checks to the
cases ``apb`` and ``extremes``. The sign-off runs of those testbenches were not made; their bench,
coverage and mutant figures come from ``signoff run --only`` and are given in Verification, Mutation
testing. The layout picture in doc/images is of release-3's databases, which are the same.
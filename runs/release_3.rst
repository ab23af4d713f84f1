Release run of the mended RTL
=============================

release-3 runs ``make signoff THREADS=12`` of commit 6973264, the RTL with the tap bank's copy of
word 0 and the partition's closing stage, in a fresh clone whose ``build`` points at an empty
folder. It started at 16:47 UTC on 27 December 2026. The clone sits beside the project's folder,
so the sign-off command's ``lock`` check compares the locked files in every run.

Three sign-off runs of the target failed on inputs that later commits mend, and all were run again
on the same databases from the mended clone:

- The partition's recorded run (17:19 to 17:40) judged the testbench of 6973264, whose partition
  mutant 6 survived, and missed the mutant bar with 25 of 30 (at least 85%). Commits 2df666e and
  1b394a3 add the reads after a core reset that catch it.
- The partition ECO's recorded run failed its frozen-placement check on one move: the ECO resized
  ``rebuffer3545`` and legalized it 0.378 um west, and ``rebufferN`` was not among the names it may
  move. Commit 38fdd99 excepts them, as the top's ECO configuration already did.
- The top ECO's recorded run failed the same check the other way: its list also named ``hold*``
  and ``rebuffer*``, which matched no change on this top, and the command refuses such names.
  Commit bbe414a keeps ``_N_`` alone. Its second run was stopped in its IR check, which adds the
  partition ECO's drop from ``build/signoff/fdeq_part_eco/report.json``. The partition ECO's
  first run had been stopped there after its frozen check failed, so it wrote no report, and its
  passing runs had gone to other folders. The partition ECO's recorded run was therefore made
  once more in its own folder, and the top ECO's third run followed it.

At 17:45, 18:48 and 20:07 the clone was brought forward to 00174a8, 38fdd99 and bbe414a. Those
commits change the testbench, documents and records, and the ECOs' sign-off configurations, and
no file that a flow stage reads, so the stages that were running went on unchanged. Every sign-off
run from 17:45 on judged the testbench of 00174a8, which the later commits keep.

Stages and steps
----------------

.. code-block:: text

   stage                        time       peak memory
   fdeq_part synthesis             22 s      0.2 GB
   fdeq_part floorplan              9 s      0.6 GB
   fdeq_part placement            237 s      1.2 GB
   fdeq_part clock tree           163 s      1.6 GB
   fdeq_part route              1,371 s     14.6 GB
   fdeq_part closing stage         36 s      1.5 GB
   fdeq_part final                 75 s      1.8 GB
   fdeq_part ECO                1,690 s     15.0 GB
   fdeq floorplan                  81 s      1.8 GB
   fdeq placement                 334 s      2.3 GB
   fdeq clock tree                166 s      2.7 GB
   fdeq route                   2,160 s     20.8 GB
   fdeq repair round            2,867 s     20.9 GB
   fdeq closing stage              32 s      1.9 GB
   fdeq final                     144 s      3.2 GB
   fdeq ECO                     3,567 s     21.8 GB

   16:47:13 part-flow started
   17:19:05 part-flow ended with status 0
   17:19:05 sign-fdeq_part started
   17:19:05 top-route started
   17:40:32 sign-fdeq_part ended with status 1
   18:05:50 top-route ended with status 0
   18:05:50 top-final started
   18:05:50 part-eco started
   18:34:09 part-eco ended with status 0
   18:34:09 sign-fdeq_part_eco started
   18:48:25 sign-fdeq_part_eco ended with status 1
   18:56:48 top-final ended with status 0
   18:56:48 views-final started
   18:56:48 sign-fdeq started
   18:56:48 top-eco started
   19:05:28 views-final ended with status 2
   19:57:15 top-eco ended with status 0
   19:57:15 views-eco started
   19:57:15 checks started
   19:57:15 sign-fdeq_eco started
   20:06:52 sign-fdeq_eco ended with status 1
   20:09:49 views-eco ended with status 0

The top's synthesis ran a second time at the start of ``make fdeq-final``, when the partition's
views had entered its fingerprint, and wrote the same netlist, so no later stage ran again. The
memory sampler read at most 43.3 GB in use on the machine, with a run of ``make ci`` in another
clone beside the flow from 18:00 to 18:40.

The flow's own figures, from the stage summaries (the timer's own worst slack after flavour
swaps is not used; the closing stages give the worst paths' slacks):

.. code-block:: text

   level      stage            setup WNS slow      hold fast   notes
   fdeq_part  placement        +3.4 ps             11.3 ps     59.0% utilization
   fdeq_part  route            -3.5 ps             10.6 ps     7 endpoints, -13.5 ps at global route
   fdeq_part  closing          +5.7 ps             10.6 ps     7 flavour swaps, RVT to LVT
   fdeq_part  ECO              +5.0 ps             10.0 ps     updated kit, 2.12% changed
   fdeq       route            -14.3 ps            -7.4 ps     1 router marker
   fdeq       repair round     -2.4 ps             10.0 ps
   fdeq       closing          +17.0 ps            10.0 ps
   fdeq       ECO                                  12.9 ps     updated kit, 0.56% changed, 175 added

Sign-off
--------

Each configuration's recorded run (``--record``) renewed its rows of ``runs/signoff.csv``, and the
run with the release bars (``--release``) compared its figures with them. The verdicts, with the
folder under ``build/signoff`` and the commit of the clone:

.. code-block:: text

   configuration   run                           commit    verdict
   fdeq_part       fdeq_part (recorded)          6973264   SIGNOFF FAIL: 27 passed; failed: mutants
   fdeq_part       fdeq_part-2 (recorded)        00174a8   SIGNOFF PASS: 28 passed
   fdeq_part       fdeq_part-2-release           00174a8   SIGNOFF PASS: 29 passed
   fdeq_part_eco   fdeq_part_eco (recorded)      00174a8   stopped after its frozen check failed
   fdeq_part_eco   fdeq_part_eco-2 (recorded)    38fdd99   SIGNOFF PASS: 29 passed
   fdeq_part_eco   fdeq_part_eco-2-release       38fdd99   SIGNOFF PASS: 30 passed
   fdeq            fdeq (recorded)               38fdd99   SIGNOFF PASS: 29 passed
   fdeq            fdeq-release                  38fdd99   SIGNOFF PASS: 30 passed
   fdeq_eco        fdeq_eco (recorded)           38fdd99   SIGNOFF FAIL: frozen (names that match no change)
   fdeq_eco        fdeq_eco-2 (recorded)         bbe414a   stopped in its IR check (no partition ECO report)
   fdeq_part_eco   fdeq_part_eco (recorded)      bbe414a   SIGNOFF PASS: 29 passed
   fdeq_eco        fdeq_eco-3 (recorded)         bbe414a   SIGNOFF PASS: 30 passed
   fdeq_eco        fdeq_eco-3-release            bbe414a   SIGNOFF PASS: 31 passed

The sign-off command's own figures of the passing recorded runs:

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

``make signoff-checks`` (the step ``checks``, 19:57 to 20:45) ended with status 0: scan shift
through both chains of the partition and all 19 of the top on the final and ECO netlists, the
four-state reset simulation of both levels, flat timing across the hierarchy in both modes (final:
setup +5.9 ps at SS, hold +6.4 ps at FF; ECO: +8.8 ps and +4.8 ps), the floorplan check of both
levels with the partition's utilization reported as a listed miss (59.0%), and the cell report and
cell kinds of both final databases.

The views of the ECO set read back 43 of 43 items. Those of the final set read back 42 of 43:

.. code-block:: text

   corner  check  ports               database, sign-off SDC            netlist, views SDC              wrapper, Liberty  difference
   slow    setup  inputs         +29.92 err_data[85]           +31.25 err_data[85]           +33.13 err_data[85]                3.20

   FAIL worst input port setup at slow: Liberty and views SDC within 3.20 ps of the database (limit 3 ps)

Not done
--------

``make signoff`` did not pass in one piece: its own runs of the partition, the partition ECO and
the top ECO failed as above, and the final views missed their read-back by 0.2 ps. The target's
exit status is therefore 1 whatever the later runs gave. Release 1.0 needs one run that passes in
one piece. The layout picture in doc/images is of release-3's databases (``make images``).

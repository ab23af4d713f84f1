Partition route, first run
==========================

The partition with the revised RTL was taken through clock tree, routing, fill and GDS in one run
on 8 threads. The register-file clock pins hang on the register tree, which brought the spread of
the registers' clock arrival to 30 ps (late 293 to 323 ps) and the macros' to 26 ps.

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps     tns ps  failing
   slow            2.2        0.0        0        4.1        0.0        0
   fast          248.3        0.0        0       -0.3       -0.3        1
   standard cells                    29376
   SLVT cells                         4459
   utilization                        58.6 %
   routing violations                    0

Global routing had no overflow and detailed routing ended with no violation. One hold endpoint
misses by 0.3 ps at the fast corner, which the flow's hold margin should cover on the next run.
These are the flow's own figures. The full sign-off run of this database had not finished when
this record was written, so its results are not given here.

A second run on the RTL of HEAD (build root build/pd, 8 threads) took the partition through the
same stages with the register-file clock pins driven from buffers beside them and their gates
balanced onto the ungated tree, 20 ps of hold and 10 ps of setup margin in the repair after global
route, and 20% slew and capacitance margins in ``repair_design``:

.. code-block:: text

   stage      time     memory   cells    util    setup WNS slow   hold fast / slow
   place      160 s    1.2 GB   29,265   56.6%   +18.7 ps         11.2 ps
   cts        168 s    1.6 GB   31,108   58.8%   +11.0 ps         6.1 / 18.4 ps
   route    1,480 s   12.3 GB   32,770   60.1%   +3.2 ps          14.6 / 33.6 ps

The full ``signoff run signoff/fdeq_part.toml -D build=build/pd/fdeq_part`` on that database
passed 24 checks, among them slack, clocks (37.6 ps skew, 320 ps latency at SS, 33 ps clock slew),
electrical, crossings, equiv, gatesim, routing, drc, lvs, power (6.6 mW) and ir (0.39% against
1.0%). It failed mutants (25 of 30 at the partition level), rtl (99 registers not paired with the
RTL, cause not found) and record (no row in runs/signoff.csv). The setup margin of 3.2 ps is far
below the 50 ps that the physical plan keeps for the kit update.

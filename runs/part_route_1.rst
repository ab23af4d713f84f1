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

ECO of the top on the updated kit, fourth run: on top-route-7's top
====================================================================

eco-top-4 ran ``make fdeq-eco`` (12 threads) on the final database of top-route-7, with the
partition's ECO views and layout of eco-part-3, and the ECO script of commit dff9e21: the repair
round's remedies (a full global route of the whole top, slew repaired with every net estimated at
M2's resistance and capacitance, no second routing of the marker nets). The M7 closures inside
the partitions' edges and the far-register clock nets' rule came with the database.

First run (commit dff9e21)
--------------------------

3,081 s at 21.6 GB (eco-top-2: 122 minutes at 22.7 GB on 8 threads).

.. code-block:: text

   hold buffers removed                       4
   banned cells replaced                      19
   repair                                     79 slew misses on the M2 estimates, 123 buffers;
                                              20 setup endpoints, 2 buffers and 16 resized;
                                              24 hold endpoints, 26 buffers
   detailed route                             9,284 violations at first, 0 at the end
   routed and extracted                       setup -9.5 ps (2) at SS, hold +16.4 ps at FF
   flavour swaps after routing                2
   instances changed                          0.54% by the project's count (limit 5%)

After the swaps the stage's summary shows -945.3 ps of setup with no failing path, the timer's
own worst slack after flavour swaps that the closing stage of top-route-7 also met; the
sign-off groups below are the judge.

``signoff run signoff/fdeq_eco.toml --only slack,electrical,clocks`` with the rows of eco-top-2
taken off the pending list (not recorded): slack and clocks pass (setup +7.1 ps, hold +16.4 ps);
electrical fails on one pin at every corner and mode, wire15622/A at 349.8 ps at SS (limit 320).
Its net, the test_mode net net15624 from wire15626, has 181 um of half perimeter and was routed
over 258.5 um, 111 um of it on M7 around u_part_5; in top-route-7 the same net (261.3 um) stayed
within the limit on the original kit's capacitance. The full sign-off of this run was not made.

Second run: a 150 um wire limit (stopped)
-----------------------------------------

With ``repair_design -max_wire_length 150`` in the ECO's slew repair, the second run found the
same 79 slew misses and inserted the same 123 buffers, and its router's first pass had the same
9,284 violations; it was stopped there. A session on the first run's database (test inputs held,
as in the ECO) showed why: the net's estimate on M2's RC was already 306.7 ps at wire15622/A,
above the repair's 224 ps target, and ``repair_design`` still found nothing on it, with or without
a 100 um wire limit (which buffered 634 other nets). The net carries test_mode, which the
functional constraints hold at 0, and the repair leaves such constant nets alone. With the test
inputs freed it found 7 slew misses on test_mode and scan_en nets and took wire15622/A to
170.5 ps on the estimate.

Third run: slew repaired with the test inputs freed
---------------------------------------------------

The ECO script now frees scan_en and test_mode for its slew repair and holds them again for the
timing repair (commit fccd6fc). ``make fdeq-eco`` with 12
threads: 3,762 s at a peak of 39.6 GB (the first run: 21.6 GB).

.. code-block:: text

   hold buffers removed                       4
   banned cells replaced                      19, none left
   repair                                     86 slew misses on the M2 estimates with the test
                                              inputs freed, 130 buffers; 20 setup endpoints;
                                              24 hold endpoints
   detailed route                             9,538 violations at first, 3 at the end of 30
                                              iterations
   routed and extracted                       setup -11.7 ps (2) at SS, hold +17.0 ps at FF
   flavour swaps after routing                3
   instances changed                          0.56% by the project's count (limit 5%)

The 3 markers: M6 spacing and end-of-line spacing of ``g_lane[0].u_spine_in.in_data[2]`` to
u_part_0's obstruction at its west edge (x 56.04 to 56.06 um, y 33.0 um), on the M6 side of the
edge where the M7 closure does not reach, and the M7 spacing of the clock net
``_04347__tree011005`` to a VSS strap (x 160.22 um) that top-route-6's route stage also left and
the repair round of top-route-7 had not.

``signoff run signoff/fdeq_eco.toml --only slack,electrical,clocks`` on this database (not
recorded): all three pass; setup +10.7 ps, hold +17.0 ps, no slew miss.

``signoff/fdeq_eco.toml`` no longer excepts the long-wire repeaters (wire*) from the frozen
placement: none moved in this run, and an exception that matches no change fails the frozen
check (a first recorded start showed it and was stopped). The recorded sign-off
(``signoff run signoff/fdeq_eco.toml --record``, with a pending row for the 3 markers in place of
eco-top-2's rows): **SIGNOFF OPEN fdeq_eco, 29 passed; open: routing** (the 3 markers).

.. code-block:: text

   setup +10.7 ps, hold +17.0 ps (every corner and mode, updated kit)
   slew no pin over; clock slew 45.3 ps at TT; port registers 19.5 ps (limit 47.5)
   clock skew 103.3 ps; IR 0.97%; power 60.16 mW; drc 0 violations
   instances changed 0.76% by the command's count (limit 5%)

runs/signoff.csv took its figures in place of eco-top-2's.

Release run with the tap read mend, stopped in the partition
===============================================================

release-2 was ``make signoff THREADS=12`` of commit ef05abc, the first RTL with the tap bank's
copy of word 0, in a fresh clone whose ``build`` pointed at an empty folder. It started at 16:06
UTC on 27 December 2026. The partition's flow ended at 16:32 and was stopped at 16:37, during the
top's placement, because the partition missed setup. A first start at 6d6e58e, three minutes
long, had grown the partition's die with the copy's area and was stopped too. That led to the
frozen core in ef05abc.

Partition
---------

The floorplan now keeps the frozen core (95.904 x 96.120 um), which the synthesized cells fill to
55.9% against 53.6% before the mend. The stages of the partition, from their summaries:

.. code-block:: text

   stage      time     util     setup WNS slow            hold fast
   synth       18 s                                        
   floorplan    8 s    55.9%
   place      146 s    59.0%    +3.4 ps                    11.3 ps
   cts        137 s    61.7%    +8.2 ps                    9.3 ps
   route    1,188 s             -13.5 ps at global route after repair, -3.5 ps extracted
   final                63.2%   -3.5 ps (7 endpoints, TNS -22.1 ps)   10.6 ps

On the RTL before the mend (part-route-3) the same stages read +23.3 ps placed, +7.3 ps after
the clock tree, -17.7 ps at global route after repair and +2.6 ps extracted. The failing
endpoints were six bits of the gradient unit's ``new_word`` from ``stage_apply[5]`` (31 cells)
and one filter product (28 cells), none of them through the copy:

.. code-block:: text

   slack  cells  startpoint                                         endpoint
    -3.5     31  u_gradient.stage_apply[5]_reg/QN                   u_gradient.new_word[18]_reg/D
    -3.4     31  u_gradient.stage_apply[5]_reg/QN                   u_gradient.new_word[19]_reg/D
    -2.9     31  u_gradient.stage_apply[5]_reg/QN                   u_gradient.new_word[21]_reg/D
    -2.0     28  u_filter.g_term[0].g_part[0].u_multiplier.data_real[2]_reg/QN u_filter.product[573]_reg/D

Trials
------

Each trial started from release-2's ``4_cts.odb`` and ran the route stage's global route and
repair alone, at 4 threads:

.. code-block:: text

   trial                                                              setup after repair (GR)
   repair_timing -setup -setup_margin 10 -skip_last_gasp (the flow)   -13.5 ps
   repair_timing -setup -setup_margin 10                              -13.5 ps
   ... -setup_margin 10 -repair_tns 100 -max_passes 20000             -13.5 ps
   global placement at density 0.64 instead of 0.60                   -15.3 ps placed (+3.4)

The repair stops at the same figure whatever its options, and a denser placement makes the
placed timing worse, so neither was taken. The partition's own ECO repairs its routed database
with flavour swaps, and so does the top's closing stage. A closing stage for the partition,
``flow/fdeq_part/close.tcl``, reads ``5_route.spef`` and swaps flavours on the worst paths to
5 ps of setup and then hold to 5 ps. On release-2's ``5_route.odb`` it made 7 swaps, all RVT to
LVT and none for hold. The final stage on its result then read:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps     tns ps  failing
   slow            5.7        0.0        0       30.7        0.0        0
   fast          233.6        0.0        0       10.6        0.0        0

Commit 6973264 puts the stage into the flow, and release-3 is ``make signoff`` of that commit.
The sign-off command was not run on release-2's databases, and nothing of the top was built.

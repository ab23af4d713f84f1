Partition ECO on the updated kit, first run
===========================================

``make fdeq_part-eco`` took the signed-off partition of part-route-3 (``6_final.odb``) through the
late kit update on 4 threads: the kit builder wrote the ban list (138 cells) and the rules with the
raised capacitance, and ``flow/fdeq_part/eco.tcl`` replaced the banned cells, repaired timing,
routed the signal nets again and swapped flavours on the extracted result.

.. code-block:: text

   banned cells replaced               232
   flavour swaps after routing           5
   banned cells left                     0
   instances added / resized           247 / 312
   instances changed                  1.72 % (limit 5%)
   routing violations                    0

.. list-table:: Slack by the flow's timer (ps)
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
   * - signed off, original kit
     - +2.6
     - +12.7
   * - after the ECO, updated kit
     - +5.0
     - +16.0

``signoff run signoff/fdeq_part_eco.toml --record`` passed 27 checks (slack +5.0 ps at SS and
+16.0 ps hold at FF on the updated rules, rtl, equiv, gatesim, drc, lvs, IR 0.49%, 6.46 mW,
changed cells 2.09% by the command's count) and failed two:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst _43965_/C1 0.3308 ns (at most 0.32), _43973_/A2 0.3307 ns (at most 0.32)
   fail listed: 1 frozen.except names that match no change: scan_en_buffer*

The slew misses sit on the multiplier operand nets, whose new routes are slower than the estimate.
The post-route repair swaps flavours for setup but does not resize the nets' drivers, which is the
next change to the ECO stage. The frozen table's exception list had been written from an ECO run on
an earlier build of the partition, and one of its patterns matched nothing here; it was removed, and
``--only frozen`` then passed. The top's ECO has not been written.

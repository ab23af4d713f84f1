Partition ECO on the updated kit, second run
============================================

The first run (eco-part-1) left 29 pins over the slew limit at SS, all on multiplier operand nets
whose estimated slew had been just under the limit and whose new routes carry the raised
capacitance. The ECO's ``repair_design`` now keeps 20% margin on slew and capacitance, as the
route stage does, since every signal net is routed again after the repair. ``make
fdeq_part-eco`` (4 threads, 54 minutes) on the same signed-off partition gave:

.. code-block:: text

   banned cells replaced               232
   flavour swaps after routing           5
   instances added / resized           268 / 311
   instances changed                  1.78 % (limit 5%)
   routing violations                    0
   worst setup slack                   6.6 ps
   worst hold slack                   14.7 ps

.. list-table:: Sign-off of the ECO database on the updated kit
   :header-rows: 1

   * - figure
     - eco-part-1
     - eco-part-2
   * - verdict
     - FAIL (electrical, listed)
     - SIGNOFF PASS, 29 checks
   * - worst slew at SS
     - 330.8 ps, 29 pins over
     - 256.2 ps
   * - setup at SS / hold at FF
     - +5.0 / +16.0 ps
     - +6.6 / +14.7 ps
   * - changed cells (command's count)
     - 2.09%
     - 2.15%
   * - power (workload)
     - 6.46 mW
     - 6.46 mW

``signoff run signoff/fdeq_part_eco.toml --record`` first failed only on the pending row that
named the old slew miss, and passed once the row was removed. The partition's ECO views
(``make fdeq_part-abstract-eco``) were written from this database, one corner a session.

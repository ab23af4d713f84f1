Top ECO on the updated kit, first run
=====================================

eco-top-1 ran ``flow/fdeq/eco.tcl`` of commit 31ba5ea (``make do-fdeq-eco``, 8 threads) on the
final database of top-route-2, with the partitions' ECO views and layouts of eco-part-2. An
earlier start stopped in its first minutes: ``remove_buffers`` inside the incremental global route
ended in GRT-0703, so the hold buffers are now removed before the wires are taken off.

.. code-block:: text

   updated kit's parasitics, before the ECO   setup -101.5 ps (223), hold -18.2 ps at SS
   hold buffers removed                       368 (fast-corner hold kept above 15 ps)
   banned cells replaced                       19 (AOI211, AOI221)
   repair                                     259 buffers for 240 slew misses, 34 setup
                                              endpoints, 8 hold buffers
   detailed route                             1 marker, 2 after the marker net's second route
   flavour swaps after routing                 62 lines in reports/7_eco_swaps.txt
   instances changed                          1.95% (limit 5%), no banned cell left
   after the ECO (flow's timer, fresh         setup -23.2 ps (18), hold +7.7 ps
   extraction of the saved database)

The stage script was edited while the run read it, and the run stopped after writing the netlist
(STA-0341, incomplete command): OpenSTA reads a sourced file as it goes. The database, DEF and
netlist it had saved were kept; the parasitics, reports and GDS were written from them by the same
commands of that script, in separate sessions, and the GDS session also needed
``QT_QPA_PLATFORM=offscreen`` for its layout picture, which was left out.

``signoff run signoff/fdeq_eco.toml`` on that database, with the partition's ECO sign-off as its
level, first failed the frozen placement on four repeaters that the ECO resized and legalized
(``wire*``, up to 1.1 um); the exception list now names them. Its other misses:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-2, original kit
     - eco-top-1, updated kit
   * - setup at SS
     - -102.9 ps, 228 endpoints
     - -23.2 ps, 18 endpoints
   * - hold at SS
     - -24.0 ps, 5 endpoints
     - passes
   * - slew at SS
     - 155 pins, worst 1.245 ns
     - 76 pins, worst 1.216 ns
   * - port skew at SS
     - 67.0 ps, 108 of 851
     - 70.2 ps, 113 of 851
   * - clock slew at TT
     - 88.3 ps, 22 pins
     - 99.5 ps, 24 pins
   * - IR drop
     - 1.61%
     - 1.65%
   * - routing markers
     - 3
     - 1
   * - undriven
     - wire14992.A
     - wire14992.A

The hold trimming and the repair on extracted parasitics took most of the setup misses away.
The slew misses stay because the repair inserts buffers on estimates, and the router again takes
the ``tap_rdata`` wires of a partition up its east channel, west along the middle strip and down
its west channel (about 400 um for registers 77 um from their pins), since the south strip, 16 um
high, has no room left for them. The registers sit at the partition's west channel, where the row's
tap return pulls them. The clock misses need a change to the tree, which this ECO keeps, and the dead
repeater chain is removed only by the script of commit f7c1c9f. The marker beside the VDD strap did not return.

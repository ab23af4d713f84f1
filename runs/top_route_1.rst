Top clock tree and route, first run
===================================

Clock tree. With the partitions' clock pins taken off, the stock tree builder still spread the top's
ungated registers from 480 to 740 ps after the port (the east strip 160 ps behind the middle
channel), and with the partitions on it from 360 to 885 ps, which left 1,853 hold endpoints and
stopped hold repair at its buffer limit (RSZ-0060). The top's tree is now built in two levels:
a tap buffer for each of the five strips with the tree builder's tree below it, a trunk from a
buffer beside the port with repeaters on its long branches, and delay buffers in front of each tap,
clock gate and partition until each meets the latest arrival. After the stage:

.. code-block:: text

   west       630 sinks  546.7 to  558.6 ps, mean  551.9 ps
   middle     113 sinks  531.5 to  551.8 ps, mean  538.9 ps
   south       80 sinks  534.0 to  572.3 ps, mean  549.9 ps
   north      457 sinks  547.0 to  582.1 ps, mean  553.5 ps
   east        56 sinks  540.4 to  547.3 ps, mean  542.7 ps
   partitions (pin plus view insertion): 528 to 611 ps
   clock gates (pin plus own branch): 524 to 600 ps

Setup after the stage was -13.0 ps at SS on one path (the core reset to
``u_out_delay.stage_valid``) and hold +8.4 ps at FF. The scan inputs' hold checks stand in every
mode and the chains cross branches of the tree, so hold repair took about 5,800 buffers.

Route. Repair on the global route's parasitics stopped with a heap underflow in its incremental
route (GRT-0183) and, once that was avoided, an incremental route around legalization crashed in
``grt::GlobalRouter::addDirtyNet``. The stage now repairs on placement parasitics at M3's
resistance, legalizes, and routes globally once (0 overflow). At that global route setup was
-47.5 ps at SS (108 endpoints) and hold -6.1 ps at SS. Detailed routing on 8 threads took 54
minutes and left 3 markers after 30 iterations:

.. code-block:: text

   Metal Spacing  net:VDD net:net21145  (201.78, 222.62) on M6, and on M7
   Short  partition obstruction, clknet_4_6__leaf_clock_tap_middle_net  (164.16, 84.42) on M6

The stage stopped on them and kept no database. It now keeps the database and reports the markers,
which the sign-off routing check judges, and a second run was started. Not checked in this run:
extracted timing, the final stage and any sign-off check of the top.

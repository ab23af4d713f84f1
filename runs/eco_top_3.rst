ECO of the top on the updated kit, third run: a wide rule on the long clock leaves
================================================================================

eco-top-3 started ``make fdeq-eco`` (8 threads) on the final database of top-route-4, with the
partitions' ECO views of top-route-3. Against eco-top-2 the script added one step: clock nets
whose pins' half perimeter exceeds 80 um and that reach registers (12 nets: eight leaves of the
south strip's tree, one of the middle strip's and three of the energy monitor's gated trees) got
a non-default rule of twice the width on M4 to M7, and new guides, because top-route-4 had read
clock slew up to 82.7 ps at TT on the registers of the south leaves (72 to 156 um of wire).

Repair before routing, on the updated kit's extracted parasitics: 39 hold buffers removed from
failing setup paths, 78 slew misses mended with 96 buffers, 15 setup endpoints taken to +20.0 ps
on the flow's estimates, 1 hold buffer. Detailed routing of every net then started from 13,051
violations and ended its 30 rounds with 289 markers:

.. code-block:: text

   Rect Only       M5 246, M4 37, M6 3     all on the 12 widened clock nets
   Metal Spacing   M4 1
   Cut spacing     V4 1
   Short           M2 1

The wide wires break the kit's rectangle-only rule on M4 to M6 wherever they jog or meet a via;
no run without the rule had a marker of that kind. The run was stopped in its second routing pass
(the markers' nets routed again, with the same rule), at 2 h 25 min, and it wrote no database; it
has no sign-off run. The wide rule was taken out of the ECO script again (the commit after the
one that carries it as run). eco-top-2 stays the recorded ECO, on the top of top-route-3.

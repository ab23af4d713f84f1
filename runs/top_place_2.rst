Top placement, second to fourth runs
====================================

These runs judged the fixes for top-place-1 at placement and at a trial global route, with the
partition's views written from its routed database (insertion delay 293 ps at SS). Slack is the
flow's own, ideal clocks, SS with 5% OCV and 29 ps of setup uncertainty.

top-place-2 had the tap responses ORed per row and the lanes' registers kept apart in synthesis.
The old worst path (``TAP_INDEX`` selecting a lane across the die) was gone, and placement left
routability mode out, whose estimate never settled over the partitions (69% of the tiles overflowed,
24 minutes in the placer). Congestion fell from 728 to 57 cells at the trial route. The worst paths
were then the core reset and the register file's control:

.. code-block:: text

   -397.5  10  u_regfile.state[5]_reg/QN        u_apb_bridge.g_response_sync[2].u_sync.data_in_reg/D
   -322.4  10  u_regfile.state[5]_reg/QN        tap_listen[0]_reg/D
   -279.1  13  u_core_reset.stage_last_reg/QN   u_out_delay.stage_first[1]_reg/D

The register file's logic zig-zagged between the north strip and the middle channel, where the
row's return register pulled it. The register file now registers the two rows' returns itself. In
the next run the reset dominated (-348 ps, 16 cells): synthesis had strung the reset's buffers in
netlist order, a chain of BUFx10, BUFx5, BUFx3 and BUFx6f across the die. The placement stage now
removes the synthesis buffers and gives every net of more than 200 loads a tree by location.

top-place-3 showed the remaining worst paths running from a far register to a lane in one cycle
with most of the delay in the wire (BUFx16f stages of 120 to 230 ps each). A global route with
``-resistance_aware -critical_nets_percentage 20`` on the same placement took the worst slack from
-225.9 to -154.1 ps, so the route stage uses it. The REF_EXP path gets a local copy in the sequencer,
and the relay and listen registers stay in the north strip.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS placed (ps)
     - WNS trial route (ps)
     - congested cells
   * - top-place-1
     - first placement
     - +3.2
     - -537
     - 728 (1,196 overflow)
   * - top-place-2
     - tap returns ORed, lanes kept apart, no routability mode
     - -21.1
     - -347.7
     - 57
   * - top-place-3
     - reset tree by location, chains back to the west edge
     - -1.8
     - -225.9, -154.1 resistance-aware
     - 18

The placed worst path of top-place-2 (-21.1 ps) was a partition's scan chain passing through the
top from pins on the west edge to partition P4 at the east end. The partitions' scan pins now sit
on the south edge below each partition of the lower row and on the north edge above each of the
upper row. Not checked in these runs: hold (the trees were ideal) and the shift mode.

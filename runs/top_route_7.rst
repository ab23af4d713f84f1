Top route, seventh run: full global route in the repair round, and a closing stage
===================================================================================

top-route-7 reran the top's repair round on top-route-6's routed database (``5_route.odb``,
unchanged: no input of the stages up to routing changed) with the flow of commit 2594513, then
the new closing stage (commit b5bdb4c, moved to ``flow/lib/swap.tcl`` in d1b4461 with the same
result) and the final stage, all with 12 threads (``make fdeq-final THREADS=12``). The partition
is part-route-4's, with its views.

What changed in the repair round
--------------------------------

From the trials recorded in runs/top_route_6.rst:

- A full global route of the whole top in place of the incremental one, and no second routing
  of the marker nets.
- M7 closed inside each partition's west and east edges up to the first global-route cell
  boundary (``M7 closed in u_part_2: 272.16 to 272.46 and 369.93 to 370.224 um`` and the like
  for all eight), so that no global-route cell at those edges holds an M7 track over a partition
  together with open M2 to M6 outside it.

And two remedies for what the second trial's sign-off (``--only electrical,slack,clocks``, not
recorded) showed:

- Slew, 5 pins over 320 ps at SS, worst ``g_lane[0].u_spine_in.part_tap_wdata[14]_reg/D`` at
  391.2 ps. Its net, net13068, ran 158 of its 174 um on M2 after the full route; in top-route-6
  it had 159 of its 183 um on M6. The round repaired slew on the old extracted parasitics of
  every net that it had not changed, and the full route then laid such nets again on any layer.
  Slew and capacitance are now repaired with every net estimated at M2's resistance and
  capacitance, the most resistive layer; timing is then repaired on the extracted parasitics as
  before. The round found 421 slew misses on these estimates (226 in the trial) and inserted 615
  buffers in 403 nets.
- Clock slew 67.1 ps at TT on ``in_data_q[103]_reg/CLK`` (limit 60; 56.5 ps in top-route-6),
  a register 84 um west of its driver on a 141 um leaf net, laid on M6 for 134 um in both
  routings. Clock nets with a register more than 60 um from their driver (3 nets, report
  ``5_1_repair_far_registers.txt``) now get BUFx24 as driver and a non-default rule of twice the
  spacing on M4 to M7. On the trial's parasitics the BUFx24 alone took that pin from 77.7 to
  67.3 ps at SS. A first version of this change with twice the width as well was stopped before
  its routing, because that width broke the kit's rectangle-only rule in eco-top-3.

Repair round
------------

2,577 s at 22.4 GB (top-route-6's: 7,772 s at 38.5 GB). The detailed router went 9,291, 2,015,
1,386, 81, 19, 11, 0 and ended with no violation; the M7 spacing of ``_04347__tree011005`` to a
VSS strap that the route stage left is gone too. Wire length 537,631 um, 312,704 vias. Timing on
the flow's extracted parasitics:

.. code-block:: text

   corner     setup ps     tns ps  failing    hold ps     tns ps  failing
   slow          -11.0      -17.9        2       -1.4       -1.4        1
   fast         +239.5        0.0        0       +1.1        0.0        0

The round's timer read +11.0 ps of setup before routing. After it, the worst path (lane 4's
``part_err_shift[2]_reg`` from ``err_frame_q[2]_reg``) crosses repeater nets that the router
laid on M2 and M4 (net12097: 86 of its 137 um on M2). The hold miss is a register pair with no
cell between them: ``energy_seen_reg/QN`` into ``step[2]_reg/SI``, launched from the energy
monitor's result clock, whose far-register leaf got its BUFx24 in this round.

Closing stage
-------------

The new stage (``flow/fdeq/close.tcl``, 34 s, 1.9 GB) swaps flavours on the routed database.
Flavour swaps keep the footprint and the pins, so the wires, the fill and the parasitics stay as
routed. First setup to 5 ps, then hold to 5 ps with setup kept, then setup again:

.. code-block:: text

   instance          was                    is                     for
   wire12098         BUFx16f_ASAP7_75t_R    BUFx16f_ASAP7_75t_L    setup
   _21889_           OA211x2_ASAP7_75t_R    OA211x2_ASAP7_75t_L    setup
   _20731_           NOR2x1_ASAP7_75t_R     NOR2x1_ASAP7_75t_L     setup
   clock_leaf_31     BUFx12_ASAP7_75t_L     BUFx12_ASAP7_75t_R     hold, -1.4 to +5.6 ps

The hold swap is the clock leaf buffer of the launching register, since the path has no cell of
its own. After the swaps the worst paths read +5.6 ps of setup and +5.6 ps of hold. In the same
session the timer's own worst setup slack read -1,054.9 ps with no failing path; the stage's
procedures ask the worst path instead (``worst_path_slack``), and its summary adds those lines.

The final stage took 166 s. Its corner report times both modes merged, as in earlier runs, and
shows setup misses that no mode has.

Sign-off
--------

``signoff run signoff/fdeq.toml --record`` on the final database, started at commit b5bdb4c
with the electrical and routing rows of top-route-6 taken off ``signoff/pending`` (a run of the
slack, electrical and clocks groups on the same database had passed all three, apart from the
stale electrical row): **SIGNOFF PASS fdeq, 29 passed**; not applicable: frozen, antenna,
rebuilt, faults, record. The drc check took 1,597 s. Excerpt of its figures:

.. code-block:: text

   setup   func SS +5.6 ps, TT +163.6 ps, FF +240.2 ps; shift SS +801.8 ps
   hold    func SS +8.3 ps, TT +6.1 ps, FF +5.6 ps; shift the same
   slew    0 pins over 320 ps at any corner; worst part_tap_wdata[10]_reg/SE 289.5 ps at SS
   clocks  slew 39.3 ps at TT (limit 60; worst energy_frame[3]_reg/CLK), skew 104.8 ps,
           latency 485.7 ps at SS; port registers 21.0 ps from the mean arrival at SS
           (limit 47.5), 0 of 851 over
   routing 0 router violations, 0 opens, 0 shorts; 537,631 um of wire, 312,704 vias
   drc     0 violations of 258 rules (191,695 markers of the stock deck, as in earlier runs)
   ir      VSS 0.96% (6.71 mV), VDD 0.46% (limit 1.5%)
   power   59.55 mW at TT on the workload (macros 51.21 mW, clock 4.73 mW)
   lvs     pass (the kit has no LVS deck; metal traced to the cells' pins)

runs/signoff.csv took the run's figures (setup and hold slack, cell area 4,353.3 um2, wire length,
power).

Project checks
--------------

Run on this run's databases and netlists in the same session:

- Flat timing across the hierarchy (``scripts/flat_timing.py build``): all 12 items pass; func SS
  setup +5.6 ps and hold +8.3 ps, func FF hold +3.2 ps, shift SS hold +13.0 ps, shift FF hold
  +3.2 ps; every loaded net annotated.
- Reset simulation of the top (``scripts/reset_sim.py fdeq``): pass, no control output unknown
  after reset.
- Cell report (``scripts/cell_report.py build/fdeq/6_final.odb``): 29,973 cells, 2.5% SLVT, no
  SLVT flip-flop, latch or clock gate; 19 AOI/OAI cells with three-high stacks (the limit binds
  after the kit update only).
- Floorplan check on ``3_place.odb`` (unchanged since top-route-6): 52 items pass.
- Scan shift through every chain of the top's netlist with the partition's
  (``scripts/scan_shift.py``, 3 threads): pass; 3,596 of 3,596 flip-flops on a chain, and the
  pattern came out of each of the 19 chains after its traced length (1,244 cycles through each
  partition's chains, 1,758, 1,759 and 79 on the top's own), not inverted.

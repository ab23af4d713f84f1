Cell growth, first run: cells by kind, and the top's hold buffers
==================================================================

The top grows from 15,741 synthesized cells to 38,413 standard cells in the summary of its final
stage, and the partition from 27,643 to 32,446. cell-growth-1 split both final databases by the
step that put each cell there, with ``scripts/cell_kinds.py`` (rules in Check scripts, Cell
kinds), and traced the top's hold buffers to their paths. The databases are top-route-7's and
part-route-3's (rebuilt unchanged as part-route-4). They were copied with their ``1_synth.v``, SPEF
files and the partition's views into ``build/exp/cells/`` before anything was read:

.. code-block:: sh

   openroad -python -exit -no_splash scripts/cell_kinds.py build/exp/cells/fdeq/6_final.odb
   openroad -python -exit -no_splash scripts/cell_kinds.py build/exp/cells/fdeq_part/6_final.odb

Both runs classified every cell and found no cell of the clock network outside the clock tree.
The summaries' figures include the tap cells (8,440 at the top and 1,258 in the partition), which
the tables leave out. The synthesis column gives each synthesized cell under the kind it has in the
final database.

Cells by kind
-------------

.. list-table:: fdeq, top-route-7
   :header-rows: 1

   * - kind
     - synthesis
     - final
     - added
     - area (um2)
     - made up of
   * - logic
     - 10,902
     - 10,902
     - 0
     - 1,116.8
     -
   * - scan
     - 3,596
     - 3,598
     - +2
     - 1,310.9
     - flip-flops swapped in place, 2 chain inverters
   * - clock tree
     - 47
     - 1,245
     - +1,198
     - 211.9
     - 47 clock gates, 393 cells of the tree builder, 35 leaf buffers, 55 pin buffers, 5 strip taps
       and the root buffer, 8 trunk repeaters, 701 delay cells (603 ahead of the gates, 45 ahead
       of the partitions, 53 ahead of the strip taps)
   * - port buffers
     - 0
     - 971
     - +971
     - 71.0
     - 592 inputs, 379 outputs
   * - long-wire repeaters
     - 0
     - 4,248
     - +4,248
     - 945.4
     -
   * - hold buffers
     - 0
     - 8,187
     - +8,187
     - 596.8
     - 4,922 from the clock stage, 3,203 from the route stage, 62 from the repair round
   * - slew and timing repair
     - 358
     - 807
     - +449
     - 99.8
     - 358 resized, 325 ``load_slew``, 90 ``rebuffer``, 1 ``split``, 33 in the core reset's tree
   * - tie cells
     - 0
     - 15
     - +15
     - 0.7
     -
   * - removed
     - 838
     - 0
     - -838
     -
     - 836 synthesis buffers removed in placement, 2 ties
   * - total
     - 15,741
     - 29,973
     - +14,232
     - 4,353.3
     -

.. list-table:: fdeq_part, part-route-3
   :header-rows: 1

   * - kind
     - synthesis
     - final
     - added
     - area (um2)
     - made up of
   * - logic
     - 22,908
     - 22,908
     - 0
     - 2,577.0
     -
   * - scan
     - 2,488
     - 2,760
     - +272
     - 938.6
     - flip-flops swapped in place, 272 buffers of the scan enable's tree
   * - clock tree
     - 30
     - 411
     - +381
     - 96.8
     - 30 clock gates, 347 cells of the tree builder, 12 register file pin buffers, 22 delay cells
   * - port buffers
     - 0
     - 215
     - +215
     - 15.7
     - 138 inputs, 77 outputs
   * - long-wire repeaters
     - 0
     - 4
     - +4
     - 1.0
     -
   * - hold buffers
     - 0
     - 2,555
     - +2,555
     - 186.3
     - 1,164 from the clock stage, 1,391 from the route stage
   * - slew and timing repair
     - 395
     - 2,207
     - +1,812
     - 201.0
     - 395 resized, 1,617 from timing-driven placement, 186 ``rebuffer``, 4 clones, 5 ``load_slew``
   * - tie cells
     - 0
     - 128
     - +128
     - 5.6
     -
   * - removed
     - 1,822
     - 0
     - -1,822
     -
     - 1,820 synthesis buffers removed by timing-driven placement, 2 ties
   * - total
     - 27,643
     - 31,188
     - +3,545
     - 4,021.8
     -

The top's repeaters follow from its floorplan. Placement buffered 976 nets with 3,699 repeaters,
about four on each, which fits spine nets of up to 580 um with a large buffer every 90 um as
fdeq_part implementation, Port budgets, assumes. Its hold buffers do not follow from it. They
outnumber the top's 3,596 scan flip-flops more than twice over and take 14% of its cell area, and
more than half of its clock tree are delay cells.

Where the top's hold buffers sit
--------------------------------

The final database was opened in OpenROAD as the final stage opens it: both corners, the
partition's views, ``constraints/fdeq_func.sdc`` with ``clock_tree_built`` set and the case
analysis of the test inputs removed, and ``6_final_slow.spef`` and ``6_final_fast.spef``. The
worst hold path at FF through each run of hold buffers was reported, and each buffer counted once,
at the worst endpoint whose path it lies on. 8,178 of the 8,187 buffers lie on such paths. The
effective skew is the capture clock's late arrival, less the reconvergence credit, minus the launch
clock's early arrival. For an input port the launch is the early arrival at the reference register
of the port budgets. The same paths were reported again with the 5% derates set to 1.0.

.. list-table:: Hold buffers of top-route-7 by path, FF
   :header-rows: 1

   * - path
     - buffers
     - endpoints
     - mostly in
     - effective skew (ps)
     - without derates (ps)
     - data path without buffers (ps)
     - slack without buffers (ps)
     - needed at 10 ps
   * - input port to port register
     - 3,781
     - 576
     - west strip (3,685)
     - 36.7
     - 8.2
     - 18.9
     - -31.6
     - 2,073
   * - scan hop, two clock branches
     - 2,680
     - 1,084
     - south spine (1,079), west strip (675), middle channel (526)
     - 28.9
     - 7.8
     - 36.4
     - -5.4
     - 1,712
   * - scan hop, one clock branch
     - 1,377
     - 1,367
     - all strips
     - 2.5
     - 1.2
     - 31.5
     - +15.9
     - 49
   * - functional, two clock branches
     - 287
     - 165
     - west strip (201)
     - 41.2
     - 20.8
     - 58.7
     - +4.6
     - 147
   * - functional, one clock branch
     - 53
     - 53
     - north strip (50)
     - 4.1
     - 1.8
     - 32.7
     - +11.5
     - 14

Figures are means over the endpoints. The last column counts, for each endpoint, the buffers of
its path that would keep 10 ps of hold slack, at the mean delay of its own buffers. A branch is the
tree below one clock gate or one strip tap. The largest groups by register are these, with the
lane index and bit left out:

.. list-table:: Largest groups of hold buffers of top-route-7, FF
   :header-rows: 1

   * - launch
     - capture
     - buffers
     - endpoints
     - branches
     - effective skew (ps)
     - where
   * - ``err_data`` port
     - ``err_data_q`` D
     - 1,884
     - 256
     - port
     - 40.6
     - west strip
   * - ``in_data`` port
     - ``in_data_q`` D
     - 1,712
     - 256
     - port
     - 40.3
     - west strip
   * - ``u_spine_out.out_data``
     - ``u_spine_out.out_data`` SI
     - 486
     - 254
     - two in 185
     - 17.2
     - east strip, south spine
   * - ``u_spine_in.part_tap_wdata``
     - ``u_spine_in.part_tap_wdata`` SI
     - 194
     - 194
     - one
     - 1.1
     - south spine, middle channel
   * - ``in_data_q``
     - lane 5's ``u_spine_in.part_in_data`` D
     - 115
     - 32
     - two
     - 42.6
     - west strip
   * - ``u_spine_in.part_in_data``
     - ``u_spine_in.part_in_data`` SI
     - 114
     - 114
     - one
     - 1.2
     - south spine, middle channel
   * - ``u_spine_in.part_in_data``
     - ``u_spine_in.part_err_data`` SI
     - 109
     - 37
     - two
     - 33.4
     - south spine
   * - ``u_spine_in.part_err_data``
     - ``u_spine_in.part_in_data`` SI
     - 96
     - 40
     - two
     - 30.8
     - south spine
   * - ``u_spine_out.tap_word``
     - ``u_spine_in.part_in_data`` SI
     - 87
     - 28
     - two
     - 41.0
     - south spine
   * - ``u_spine_out.tap_word``
     - ``u_spine_in.part_err_data`` SI
     - 83
     - 27
     - two
     - 43.9
     - south spine

Cause
-----

The hold need comes from clock skew, and almost all of it is the derate on clock paths that two
registers do not share. Every clock gate, strip tap and partition of the top hangs on the trunk
through a delay chain of its own (``clock_delay_*``) and a buffer, so two branches part at the
root buffer or at one of the trunk repeaters. A scan hop between two branches shares 72 ps of its
clock path on average and runs about 200 ps apart, of which 106 to 119 ps are the two delay chains.
The derates open 21 ps on that stretch, against 8 ps of skew without them. A scan hop is a bare
QN to SI connection of 31 to 37 ps. Within one branch the same hop keeps 15.9 ps of slack without
any buffer. The scan chains are ordered by location alone, so a chain passes many times
between the registers of a lane's gates (``u_in_gate``, ``u_err_gate``, ``u_tap_gate`` of
``u_spine_in`` and ``u_data_gate``, ``u_tap_gate`` of ``u_spine_out``), which stand side by side
in the spine. Lane 1 in the south spine, two registers 1.4 um apart:

.. code-block:: text

   Startpoint: g_lane[1].u_spine_in.part_in_data[21]_reg
   Endpoint: g_lane[1].u_spine_in.part_err_data[29]_reg
   Path Type: min   Corner: fast
     13.3   17.0 ^ clock_root_buffer/Y (BUFx16f_ASAP7_75t_L)
     21.4   38.4 ^ wire15775/Y (BUFx16f_ASAP7_75t_SL)
     39.8   78.2 ^ g_lane[1].u_spine_in.u_in_gate.u_icg_clock_delay_0/Y (BUFx4f_ASAP7_75t_L)
     (delay cells 1 to 15)
     11.5  226.4 ^ g_lane[1].u_spine_in.u_in_gate.u_icg_clock_delay_16/Y (BUFx4f_ASAP7_75t_L)
     11.3  253.6 ^ g_lane[1].u_spine_in.u_in_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      0.3  284.3 ^ g_lane[1].u_spine_in.part_in_data[21]_reg/CLK (SDFHx1_ASAP7_75t_L)
     37.5  321.8 v g_lane[1].u_spine_in.part_in_data[21]_reg/QN (SDFHx1_ASAP7_75t_L)
     18.5  340.3 v hold23123/Y (BUFx2_ASAP7_75t_R)
     13.0  353.2 v hold20238/Y (BUFx2_ASAP7_75t_R)
     13.0  366.3 v hold17192/Y (BUFx2_ASAP7_75t_R)
      0.1  366.4 v g_lane[1].u_spine_in.part_err_data[29]_reg/SI (SDFHx1_ASAP7_75t_L)

     24.8   45.1 ^ wire15775/Y (BUFx16f_ASAP7_75t_SL)
     44.3   89.4 ^ g_lane[1].u_spine_in.u_err_gate.u_icg_clock_delay_0/Y (BUFx4f_ASAP7_75t_L)
     (delay cells 1 to 16)
     13.4  289.3 ^ g_lane[1].u_spine_in.u_err_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      1.8  325.8 ^ g_lane[1].u_spine_in.part_err_data[29]_reg/CLK (SDFHx1_ASAP7_75t_L)
      8.0  333.8   clock uncertainty
     -6.8  327.0   clock reconvergence pessimism
      5.0  332.1   library hold time
           34.3   slack (MET)

The capture clock counts 34.7 ps after the launch. Without the derates the path reads launch
299.2 ps, capture 310.3 ps, a credit of 2.6 ps and 64.9 ps of slack, so that its three buffers
(44.5 ps) cover the derate alone. Two registers of one gate, ``part_tap_wdata[17]_reg`` into
``part_tap_wdata[21]_reg`` of lane 4, get a credit of 43.8 ps, 0.5 ps of effective skew and 28.8
ps of slack with their one buffer.

The input ports need hold for the same reason on a longer stretch. Their minimum delay of 0 ps
counts from the early arrival at the reference register of the port budgets
(``g_lane[4].u_spine_out.tap_word[10]_reg``, 283.8 ps), and the timer credits no common clock path
between that register and a port register:

.. code-block:: text

   Startpoint: err_data[111] (input port clocked by clk)
   Endpoint: err_data_q[111]_reg (rising edge-triggered flip-flop clocked by clk)
      0.0  283.8 v input external delay
      3.1  286.9 v err_data[111] (in)
     (four hold buffers, input11037, two hold buffers)
      0.6  385.4 v err_data_q[111]_reg/D (SDFHx1_ASAP7_75t_L)

     13.6  250.6 ^ clock_tap_west/Y (BUFx16f_ASAP7_75t_L)
      2.9  316.6 ^ err_data_q[111]_reg/CLK (SDFHx1_ASAP7_75t_L)
      8.0  324.6   clock uncertainty
      0.0  324.6   clock reconvergence pessimism
      6.1  330.7   library hold time
           54.7   slack (MET)

Of the ports' 36.7 ps of effective skew, 28.5 ps are derate and 8.2 ps are the west strip's lag
behind the reference. The six buffers of this port give 84.1 ps and leave it 54.7 ps of
slack.

The flow also put in about twice the buffers that the final database needs, since 3,995 of the 8,178
keep it at 10 ps of hold slack. The clock stage added 3,054 of the ports' buffers and 1,686 of the
two-branch hops'. The route stage, which repairs hold with a 20 ps margin on placement estimates,
added 1,338 of the 1,377 buffers on one-branch hops, which need 49 of them once routed.

Proposed fix
------------

The gates of the lanes and of the energy monitor should take their clock from the tree of the strip
they stand in, in place of a buffer and a delay chain of their own on the trunk. Each gate's clock
pin would hang on the net of its strip's tree whose arrival leads the strip's registers by the
gate's own latency, with up to four delay buffers, as the partition's clock stage places its gates
(``balance_clock_gates``). Two gated branches of one strip would then share the root, the trunk,
the strip's delay chain and its tap, about 250 ps at FF, and part only at their gates. With an
effective skew of 12 ps between them (the 2.5 ps of one branch, the derate on some 60 ps of gate,
pin buffer and two tree levels, and half a delay step of balance), the buffers needed at 10 ps on
two-branch paths fall from 1,859 to about 630. If only the delay chains were shared
the estimate is about 1,070. The 603 delay cells ahead of the gates would go, less up to four for
each of the 47 gates.

The input port registers (``in_data_q``, ``err_data_q``, ``in_exponent_q``, ``err_frame_q``)
should get a strip tap of their own, two delay steps (36 ps at SS by the clock stage's step, about
20 ps at FF) ahead of the west strip's. The input ports would then need about 1,316 buffers in place
of 2,073, and the paths that the registers launch into other branches (spine
registers of lane 5, the energy monitor, scan hops) about 156 more, which saves about 600. Three
steps would save about 860, but would put the port registers near the sign-off's bar of 5% of the
period (47.5 ps) from the mean clock arrival, which was not measured here. Together the two changes
would leave about 2,160 of the 3,995 buffers that the final database needs.

Not checked
-----------

The estimates take each endpoint's worst path on the final database and scale its buffers by the
change in effective skew. They do not re-time the design and leave setup aside, including the
earlier launch of the port registers into the spines. The flow was not run with either change. The
partition's 2,555 hold buffers (one for each of its 2,488 flip-flops) and its 1,617 placement
buffers were counted but not traced. Nine of the top's hold buffers lie on no reported path. The
ECO databases were not classified, because the ECO's split cells have no rule in the script.

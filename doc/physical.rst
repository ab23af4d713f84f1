Physical design
===============

Pierre-FDEQ is built as the top level ``fdeq`` with eight placements of the hardened partition
``fdeq_part`` in an L-shaped outline. The outline's bounding box is 616 x 248 um, and its north-east
quarter (x 308 to 616, y 124 to 248) belongs to the frame-timing block. Five partitions stand in a
lower row across the full width of the L and three in an upper row under the north edge. Spectra
enter on the west edge of the lower leg and leave on its east edge, and every partition has its
pins on its south edge, so each row is served by one horizontal spine below it.

Figures marked as estimates come from the kit's Liberty and layer data, worked by hand or with
small timing runs on a single wire. Measured figures are kept with the run records, not here.

Outline and regions
-------------------

.. list-table:: Regions of the top level (um, origin at the south-west corner)
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - west strip
     - 0 to 56
     - 0 to 124
     - input and error port registers, frame sequencer, exponent alignment, energy monitor, core
       reset synchronizer
   * - south spine
     - 56 to 576
     - 0 to 16
     - spine registers and repeaters of the lower row
   * - lower row
     - 56 to 576
     - 16 to 112
     - P0 to P4, 10 um channels
   * - middle channel
     - 56 to 576
     - 112 to 124
     - spine registers of the upper row, output legs of the upper row
   * - east strip
     - 576 to 616
     - 0 to 124
     - output port registers
   * - upper row
     - 0 to 308
     - 124 to 220
     - P5 to P7, 6 um channels, 4 um clear of the west edge and of the notch
   * - north strip
     - 0 to 308
     - 220 to 248
     - APB slave, register file and its crossings to ``clk``

The implementation departs from these figures where the hardened partition came out larger than
planned (98.064 x 98.280 um against 96 x 96 um): the lower row stands at y 18.36 and the upper row
at y 128.52, which gives the south spine 17.82 um of core height and keeps the middle channel at
11.88 um west of the notch (6.82 um east of it, where only the upper row's output legs run) and the
north strip at 20.66 um. The south spine was raised from 13.5 um when global routing showed its M4
tracks full; ``flow/fdeq/README.rst`` gives the placements as built and the reasons.

.. list-table:: Partition placements, all R0 (planned, and as built in top-route-7's final database)
   :header-rows: 1

   * - instance
     - x planned
     - x as built
     - y planned
     - y as built
   * - ``u_part_0`` to ``u_part_4``
     - 56, 162, 268, 374, 480
     - 56.16, 164.16, 272.16, 380.16, 488.16
     - 16
     - 18.36
   * - ``u_part_5`` to ``u_part_7``
     - 4, 106, 208
     - 0, 104.544, 209.088
     - 124
     - 128.52

As built, the lower row's channels are 9.94 um and the upper row's 6.48 um, the east strip is 29.78 um
wide east of ``u_part_4``, and ``u_part_5`` stands on the west edge rather than 4 um clear of it.

Partition
---------

The partition outline is 96 x 96 um, and its rows fill it. The six macros stand in two columns
along the west and east edges, three to a column with 1 um between them. The west column holds tap
macros 0 and 1 with the input store at its north end, mirrored (MY) so that the pin edge faces the
centre. The east column holds tap macros 2 and 3 with the error store at its north end, unrotated,
so its pin edge also faces the centre. The filter and tap registers sit between the columns, the
gradient unit at the north between the two stores, and the input, error and output stages along
the south edge beside the pins. The macros block M1 to M4 over their whole area, so wires cross
the columns on M5 and M6 only.

.. list-table:: Macro columns
   :header-rows: 1

   * - column
     - macros (south to north)
     - height
     - orientation
   * - west, x 0 to 8.36
     - tap 0, tap 1 (``fakeregfile_64x64``), input store (``fakeregfile_128x64``)
     - 91.6 um
     - MY
   * - east, x 87.64 to 96
     - tap 2, tap 3, error store (``fakeregfile_64x64``)
     - 86.0 um
     - R0

The 218 signal pins of a partition (141 in, 77 out) sit on the 79 um of south edge between the
columns on M5, which needs about one track in seven.

Pins and layers
---------------

.. list-table:: Top-level pins
   :header-rows: 1

   * - side
     - pins
     - count
     - layer
   * - west edge of the lower leg
     - ``in_*``, ``err_*``. Lanes 0 to 4 in the lower part, lanes 5 to 7 in the upper part, with
       the input and error bits of a lane side by side. Between the two parts the frame controls,
       ``scan_en``, ``test_mode`` and bits 16 to 18 of ``scan_in`` and ``scan_out``
     - 532
     - M4
   * - east edge of the lower leg
     - ``out_*``. Lanes 0 to 4 in the lower part, lanes 5 to 7 in the upper part
     - 326
     - M4
   * - north edge of the upper leg
     - ``pclk``, ``presetn``, APB. Bits 2p and 2p+1 of ``scan_in`` and ``scan_out`` above each of
       P5 to P7
     - 95
     - M5
   * - south edge
     - ``clk`` and ``rst_n`` between P1 and P2. Bits 2p and 2p+1 of ``scan_in`` and ``scan_out``
       below each of P0 to P4
     - 22
     - M5

The table gives the pins as built. The plan had ``clk`` and ``rst_n`` on the west edge, every scan
and test pin on the north edge, and a second layer on each edge (M6 on the west and east edges, M7
on the north edge). ``clk`` and ``rst_n`` enter the south edge in the channel between P1 and P2
because that point lies near the middle of their sinks and below the trunk that feeds the middle
channel. Each partition's two chains pass through the top on pins straight below its own scan
pins, or above them for the upper row, because a functional budget of 380 ps on those ports does
not reach across the die. The position of every pin group is given in Integration notes, section
Pins.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - supplies
   * - ``fdeq_part``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``fdeq``
     - M1 to M7. Over the partitions M7 only, which runs north to south
     - M7 to M9, fed on M9

In ASAP7 M4 and M6 run east to west and M5 and M7 north to south. The spines therefore use M4 and
M6 inside the south spine and the middle channel, and M2 is left to local wiring. The tap and
configuration buses of a partition come down from the north strip on M7 over the partitions. P3
and P4, which lie under the notch, take theirs along the middle channel first.

Spines and latency
------------------

A bin pair's second beat sampled at edge t leaves on edge t+10. The requirement allows 12 cycles,
which leaves 2 cycles of margin.

.. list-table:: Latency by register stage
   :header-rows: 1

   * - register
     - edge
     - place
     - wire before it
   * - west port register
     - t
     - west strip
     - pin to register, under 56 um
   * - spine register
     - t+1
     - south spine or middle channel
     - up to 520 um
   * - partition input register
     - t+2
     - partition, south edge
     - a few um
   * - partition output register
     - t+9
     - partition, south edge
     - inside the partition (eight registers from input to output)
   * - east port register
     - t+10
     - east strip
     - up to 580 um

The longest input leg runs from the west strip (x 56) to the far end of P4 (x 576), 520 um. The
longest output leg runs from the west end of P5 (x 4) along the middle channel to the east strip
(x 576) and down into it, about 580 um. The lower row's output legs are at most 520 um (P0).

.. list-table:: Wires crossing the spines at their busiest points
   :header-rows: 1

   * - place
     - wires
     - tracks on M4 and M6
     - use
   * - south spine, between P0 and P1
     - 397 (lanes of P1 to P4 at 89 each, outputs of P0)
     - 583 in 16 um
     - 68%
   * - middle channel, between P5 and P6
     - 219 (lanes of P6 and P7, outputs of P5)
     - 437 in 12 um
     - 50%
   * - middle channel, under the notch
     - 299 (outputs of P5 to P7, buses of P3 and P4)
     - 437 in 12 um
     - 68%

A lane here is the 89 spine inputs of a partition (input and error lanes, frame controls and the
core reset), and an output is the 41 wires of ``out_data`` and ``out_valid``. Without the M7 buses
the south spine would carry 605 wires east and 144 west at P0, more than its M4 and M6 tracks.

Sizes and margins
-----------------

Partition area. The macros take 5 x 8.36 x 28.0 + 8.36 x 33.6 = 1,451 um². The estimate of 28,000
cells at an average of 0.125 um² gives 3,500 um² after repair. At 54% utilization the partition
needs (1,451 + 3,500) / 0.54 = 9,169 um², so its side is 96 um (9,216 um², 53.7%).
The core was frozen at 95.904 x 96.120 um (9,218 um²), which the first synthesis filled to 53.6%.
The tap bank's copy of word 0 added 209 um² of cells, so the same core is now filled to 55.9% at
floorplan and 59.0% after placement, above the 54% target.

Rows and channels. The lower row holds 56 + 5 x 96 + 4 x 10 = 576 um, and the east strip takes the
remaining 40 um. The upper row holds 4 + 3 x 96 + 2 x 6 + 4 = 308 um. The heights add up to
16 + 96 + 12 + 96 + 28 = 248 um. The south spine and the middle channel are sized from the wire
counts above. The channels between partitions carry no spine wires and stay below the 12 um limit.

Spine wires. The costs below are estimates at SS, 0.63 V, 100 C with 5% OCV, 29 ps of setup
uncertainty, ideal clocks, the kit's layer resistance and capacitance and the best count of
repeaters. The arrival includes the launching flip-flop (``DFFHQNx2``).

.. list-table:: Cost of one cycle of wire (estimate)
   :header-rows: 1

   * - leg
     - repeaters
     - arrival
     - setup slack of 950 ps
   * - 520 um on M4, RVT flip-flops
     - 5 x ``BUFx12f``
     - 476 ps
     - 415 ps
   * - 520 um on M6, RVT flip-flops
     - 3 x ``BUFx12f``
     - 412 ps
     - 479 ps
   * - 580 um on M6, RVT flip-flops
     - 4 x ``BUFx12f``
     - 443 ps
     - 449 ps
   * - 580 um on M6, LVT flip-flops
     - 3 x ``BUFx12f``
     - 396 ps
     - 502 ps

Both legs use about half the cycle, and one cycle of M6 reaches about 1.2 mm before the ECO margin
below is used up. Inputs therefore go on M6 first and on M4 where M6 is full.

Tap responses travel the other way, from the lanes to the register file in the north strip. Only
the lane that the register file is listening to answers, and the others return zero, so the
responses of each row are ORed into one register (``u_return_south`` for P0 to P4,
``u_return_middle`` for P5 to P7) that the placer puts between the row and the register file. The
register file then ORs the two. The dropped-slot flags of each row are counted in the same
registers. This costs one cycle of tap access time, and 72 wires reach the register file instead of
the lanes' 272. Selecting the lane by ``TAP_INDEX`` across the die in one cycle had missed timing
by 537 ps at a trial global route (top-place-1).

Synthesis keeps each lane's spine modules apart until mapping. Otherwise equal registers of
different lanes, such as the frame strobes, are merged into one that drives all eight partitions.

Power grid
----------

Each partition has M1 and M2 rails under its rows, M5 straps north to south and M6 straps east to
west over its whole area, and brings both rails out as M6 pins. Over the macro columns the M5
straps also tie the macros' M4 rails (1.536 um apart). The top carries M7 straps north to south over
the whole L, which take the partitions' M6 pins and the top's own rows, M8 straps east to west, and
M9 straps north to south. The chip feeds each rail at points on a 40 um array on the M9 straps,
VSS half the array east of VDD. Each point lies on a crossing of its rail's M8 and M9 straps, so
that its current enters the via stack at once. A VSS array offset by half the array north as well
put every VSS point midway between two VSS M8 straps, and at the register files' specified power
the VSS drop at the partitions came out 2 to 3 mV above VDD's (run power-1).

The static IR-drop limit of 2.5% per rail is shared between the levels because their drops add:
1.5% for the top, from the feed points to the partition pins and the top's cells, and 1.0% inside a
partition, from its M6 pins to every cell and macro pin.

The register files' power in the IR analysis is their Liberty power at the workload's activity
plus the specified 2.0 mW for each 64x64 and 2.6 mW for each 128x64 register file, 12.6 mW for the
six of a partition. Liberty charges 1.345 pJ on each edge of each clock pin and 129 uW of leakage.
Every clock pin is gated by its port enable in the memory wrapper, so in the workload the six
register files draw 2.6 mW from Liberty, far below the 34.8 mW of six register files with every
clock pin running. The straps over the macro columns are sized for that ungated figure, about
25 mA for a column of three register files at 0.7 V.

.. list-table:: Power in the workload (sign-off's power check, final databases)
   :header-rows: 1

   * - part
     - partition
     - top's own cells
     - block
   * - combinational cells
     - 1.01 mW
     - 1.43 mW
     - 9.5 mW
   * - sequential cells
     - 1.27 mW
     - 2.19 mW
     - 12.3 mW
   * - clock network
     - 1.55 mW
     - 4.73 mW
     - 17.1 mW
   * - register files, Liberty
     - 2.58 mW
     -
     - 20.6 mW
   * - register files, specified
     - 12.60 mW
     -
     - 100.8 mW
   * - total
     - 19.00 mW
     - 8.34 mW
     - 160.4 mW

The figures are those of run power-1, in which each of the top's eight partitions counts with the
19.00 mW of its own run. The block column adds eight partitions
to the top's own cells.

Clocks
------

``clk`` enters on the south edge between P1 and P2. The top's tree feeds the west strip, the spine
registers in the south spine and the middle channel, the eight partition clock pins, the east
strip and the ``clk`` side of the register file in the north strip. Each partition builds its own
tree, and its insertion delay is carried in the partition's Liberty so that the top balances its
own flip-flops against the partitions' flip-flops. The input and output port registers must lie
within 5% of the period (47.5 ps) of the mean clock arrival.

The top's tree is built in two levels. The stock tree builder, given the whole L, left the
ungated registers 360 to 885 ps after the port, because it put the partitions and the clock gates
on a tree of their own and padded the registers' branches unevenly. The register sinks are
therefore split into the five strips around the partitions (west, south, middle, north and east),
each strip gets a tap buffer at the centre of its sinks, and the tree builder builds only the
trees below the taps, below the clock gates and for ``pclk``. The tree builder stops dividing a
region below 16 sinks, which in the thin south spine left level-3 nets driving up to 19 registers
over as much as 153 um; every tree net whose pins span more than 60 um therefore has its registers
and gates cut into groups of at most 40 um, each on a buffer of its own at its centre. A buffer
beside the port drives the
trunk to the taps, and every clock gate and partition pin hangs on the trunk through a buffer of
its own. The trunk's long branches get repeaters. Delay buffers then go in front of each tap,
gate and partition until the mean arrival at its registers, counting a partition's insertion
delay from its view and a gate's own branch, meets the latest that any of them reaches without
delay.

The spine paths have about 400 ps of slack (estimate), so the tree is balanced for hold between
neighbouring spine stages rather than for setup. Clock gates (the kit's ICG behind the wrapper)
sit on the spine stages, the filter pipeline, the gradient unit, the energy monitor and every
macro port, each placed beside its sinks.

``pclk`` only reaches the APB slave in the north strip. It is asynchronous to ``clk``, and every
crossing goes through the synchronizer wrapper. The held address and data of the handshake are
sampled at least two ``clk`` edges after the request, so they are limited to one ``clk`` period
with a data-path-only maximum delay, and the reason is written beside that constraint. In scan
shift both clocks run at 5 ns from their own pins.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``clk``
     - 950 ps, setup at SS 0.63 V 100 C, hold at SS and at FF 0.77 V 0 C, 5% OCV
   * - uncertainty
     - 29 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns
   * - ``shift``
     - 5 ns on both clocks
   * - input delay
     - ``in_*`` 380 ps, ``err_*`` 475 ps, APB 5 ns
   * - output delay
     - ``out_*`` 380 ps, APB 5 ns
   * - scan ports
     - 2 ns of the 5 ns shift period
   * - port registers
     - within 47.5 ps of the mean clock arrival
   * - ports
     - driven by ``BUFx2``, 5 fF of load
   * - macros
     - typical Liberty only, derated by 10%

With the port delays the input register has 950 - 380 - 29 = 541 ps for ``in_*`` and 446 ps for
``err_*``, and the output register has 541 ps to the ``out_*`` pins.

SLVT
----

SLVT cells may make up at most 35% of the cells at each level, before and after the ECO.
Flip-flops, latches and clock gates are LVT or RVT unless a path needs SLVT, and every such cell is
reported from the first synthesis on, because the ECO must replace it.

ECO readiness
-------------

The late kit update is built by script from the installed kit. It is applied to the signed-off
database by an ECO that keeps the outline, pins, macros and grid and changes at most 5% of the
instances of each level.

.. list-table:: Kit update
   :header-rows: 1

   * - change
     - scope
   * - banned
     - SLVT flip-flops, latches and clock gates, and in every Vt the AOI and OAI cells with three
       transistors in series, found from the kit's cell netlists
   * - wire capacitance
     - +12% on M1 to M3, +8% on M4 to M7, resistance unchanged

The flow reports the banned cells from the first synthesis. Their count at each level must stay
well below 5% of the instances, or they are kept out of the original mapping, so that the ECO can
replace all of them within its budget.

The margin is worked out on the 580 um output leg, the longest wire that one register stage
drives. The added capacitance costs 17 ps there with RVT flip-flops. Moving both flip-flops from
SLVT to LVT costs 33 ps (28 ps at the launch and 5 ps of setup), and the two together cost 50 ps
(estimate).

.. list-table:: 580 um leg on M6 across the ECO (estimate)
   :header-rows: 1

   * - flip-flops, capacitance
     - arrival
     - setup slack
   * - SLVT, original
     - 368 ps
     - 535 ps
   * - LVT, original
     - 396 ps
     - 502 ps
   * - LVT, +8%
     - 413 ps
     - 485 ps
   * - RVT, original
     - 443 ps
     - 449 ps
   * - RVT, +8%
     - 459 ps
     - 432 ps

The original closure therefore keeps at least 50 ps of setup slack on every spine path and every
path that starts at a tap macro. The spine legs have far more than that. The paths from the tap
macros into the multipliers are short in wire but long in logic, and the 12% on M1 to M3 lands on
their local wiring just as their flip-flops may have to leave SLVT, so they are the paths that this
margin protects.

Integration notes
=================

``fdeq`` is one equalizer slice of the receiver DSP, a hard block with an L-shaped outline in a
616 x 248 um bounding box. The frame-timing block sits in the notch that forms its north-east
quarter (308 x 124 um). Input spectra from the adjacent FFT and error spectra from the downstream
slicer loop arrive on the west edge of the lower leg, and output spectra leave on its east edge.
The APB bus uses the north edge of the upper leg, ``clk`` and ``rst_n`` enter the south edge
between ``u_part_1`` and ``u_part_2``, and each partition's scan pins lie on the edge next to it.
The floorplan, grid and budgets behind these figures are in the physical design document.

The block is delivered in two signed-off states: as built on the original kit, and after its ECO
on the updated kit. Both share the outline, pins, partition placements, clock tree and supply
grid. What the ECO changed, and the margins left in each state, are given in ECO on the updated
kit.

Views
-----

``make views`` writes two sets of views, ``build/views/final/`` from the databases signed off on
the original kit (top-route-7, with the partition of part-route-4) and ``build/views/eco/`` from
the ECO databases signed off on the updated kit (eco-top-5, with the partition of eco-part-3).
Each set holds the files below and a ``MANIFEST.tsv`` that lists them, and is read back by
``scripts/views_check.py`` as the last step of the target. No view is committed. Run views-1 built
both sets from copies of these databases and read them back (runs/views_1.rst).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``fdeq.gds``
     - the top's layout with the eight partitions' layouts and the register files merged in. The
       kit has no layout for the register files, so sign-off takes them as their LEF pins.
   * - ``fdeq.lef``
     - the L outline, the signal pins with their layers, ``VDD`` and ``VSS`` as the M9 straps, and
       obstructions over the outline
   * - ``fdeq_slow.lib``, ``fdeq_typical.lib``, ``fdeq_fast.lib``
     - ``fdeq`` at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, with the port timing
       against ``clk`` and ``pclk``. Each input carries its net's load as a range
       (``rise_capacitance_range``, ``fall_capacitance_range``): the cells' input pins have a
       range, and the smaller end sets the early paths, such as the capturing clock of a setup
       check, so a top that drives ``clk`` through a cell of its own sees both ends.
   * - ``fdeq.v``
     - the top's netlist, with the partitions as instances of ``fdeq_part``
   * - ``fdeq_part.v``
     - the partition's netlist
   * - ``fdeq_slow.spef``, ``fdeq_typical.spef``, ``fdeq_fast.spef``
     - the top's parasitics
   * - ``fdeq_part_slow.spef``, ``fdeq_part_typical.spef``, ``fdeq_part_fast.spef``
     - the partition's parasitics, for each of its eight instances
   * - ``fdeq_func.sdc``, ``fdeq_shift.sdc``
     - the top's constraints for each mode, without the line that sources the sign-off command's
       procedures. Port delays that count from a reference register's clock arrival are resolved
       to numbers that count from the clock pin.
   * - ``fdeq_part.lef``, ``fdeq_part_slow.lib``, ``fdeq_part_typical.lib``, ``fdeq_part_fast.lib``
     - the partition's abstract, as the top's sign-off reads it, for timing the chip through the
       hierarchy

The kit has one set of extraction rules, so the three SPEF files of a level carry the same
parasitics, from the original rules in ``final`` and from the updated rules in ``eco``. The
partition's LEF obstructs M1 to M6 over its core, and its Liberty views are written with the
clock alone and the register files derated by 10%. The partition's LEF read by the sign-off of
both states is the same file. The register files' Liberty is typical only and is derated by 10%
at sign-off, so figures that rest on it are estimates.

Rebuilding the databases
------------------------

Both states are rebuilt from a clean checkout by two targets:

.. code-block:: sh

   make signoff THREADS=12
   make views

``make signoff`` (flow/signoff.sh) builds the partition from synthesis to GDS and its views, the
top through its route, repair round, closing and final stages, then the updated kit, the
partition's ECO and its views and the top's ECO. It runs the sign-off command on all four
databases, first recorded, each run rewriting its row of ``runs/signoff.csv``, and then with the
release bars, which compare the figures with that row. It also runs the project's
checks and ``make views`` for both sets, and fails at the end if any step failed. The flow stages
run one after another; the sign-off runs, the partition's ECO, the checks and the views run beside
the top's stages where memory allows. The recorded top databases were made with 12 threads, and
results repeat exactly at a fixed thread count. The top's route stage peaks near 38 GB, so nothing
large may run beside it on a 48 GB machine. ``make views`` alone rebuilds the views from
databases already built.

make-signoff-1 ran ``make signoff THREADS=12`` in one piece from a clean checkout in 5 hours
28 minutes and rebuilt both levels' routed and final databases and the partition's ECO database
byte for byte. It ran an older script of the top's ECO, whose sign-off failed. The current script's
ECO stage was then run alone in the same build folder and gave eco-top-5's database, DEF and
netlist byte for byte. ``make signoff`` has not run in one piece with the current script.

.. list-table:: Stage times (make-signoff-1, and eco-top-5's rebuild in its build folder)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - ``fdeq_part`` synthesis to final, and its three views
     - 1,896 s
     - 13.8 GB (route)
   * - ``fdeq`` synthesis to the end of the route stage
     - 4,849 s
     - 37.8 GB (route)
   * - ``fdeq`` repair round, closing and final stages
     - 3,429 s
     - 21.8 GB (repair round)
   * - ``fdeq_part`` ECO, beside the two levels' sign-off runs
     - 2,250 s
     - 14.7 GB
   * - ``fdeq`` ECO, older script
     - 4,289 s
     - 24.7 GB
   * - ``fdeq`` ECO, current script alone (eco-top-5's rebuild)
     - 2,989 s
     - 22.6 GB
   * - whole target, sign-off runs and checks included
     - 5 h 28 min
     -

Pins
----

Every signal pin is 0.3 x 0.024 um on M4 on the west and east edges and 0.024 x 0.3 um on M5 on the
north and south edges. Pins stand 0.144 um apart on the west and east edges, 0.384 um apart in the
APB group and 0.288 um apart in each scan group, and positions are from the die's south-west
corner. Lanes of the lower row
(partitions 0 to 4) sit at the south end of the west and east edges and lanes of the upper row
(partitions 5 to 7) at the north end, with the input and error bits of a lane side by side.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - place (um)
   * - west, lower leg
     - ``in_data`` and ``err_data`` of lanes 4 to 0
     - 320
     - M4
     - y 1.540 to 47.476
   * - west, lower leg
     - ``in_valid``, ``in_first``, ``in_exponent[3:0]``, ``err_valid``, ``err_first``,
       ``err_frame[3:0]``, ``scan_en``, ``test_mode``, ``scan_in[18:16]``, ``scan_out[18:16]``
     - 20
     - M4
     - y 58.590 to 61.326
   * - west, lower leg
     - ``in_data`` and ``err_data`` of lanes 7 to 5
     - 192
     - M4
     - y 94.812 to 122.316
   * - east, lower leg
     - ``out_data`` of lanes 0 to 4
     - 200
     - M4
     - y 1.540 to 30.196
   * - east, lower leg
     - ``out_valid``, ``out_first``, ``out_frame[3:0]``
     - 6
     - M4
     - y 58.590 to 59.310
   * - east, lower leg
     - ``out_data`` of lanes 5 to 7
     - 120
     - M4
     - y 105.180 to 122.316
   * - north, upper leg
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - 83
     - M5
     - x 138.064 to 169.552
   * - north, upper leg
     - ``scan_in`` and ``scan_out`` bits 2p and 2p+1 of partitions 5 to 7, above each partition
     - 12
     - M5
     - x 81.276, 185.820, 290.364 (first of four)
   * - south
     - ``scan_in`` and ``scan_out`` bits 2p and 2p+1 of partitions 0 to 4, below each partition
     - 20
     - M5
     - x 137.436, 245.436, 353.436, 461.436, 569.436 (first of four)
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 266.692, 267.692

The partitions' scan pins stand straight below or above the partitions' own, because a
functional budget of 380 ps on those ports does not reach across the die.

Port timing is signed off with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on every port, 5%
OCV and the uncertainties of the clock table. The budgets give the share of the period that the
chip takes outside the block. Every minimum delay is 0.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``in_*``
     - ``clk``
     - input 380 ps
     - input 2 ns
   * - ``err_*``
     - ``clk``
     - input 475 ps
     - input 2 ns
   * - ``out_*``
     - ``clk``
     - output 380 ps
     - output 2 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - input 5 ns
     - input 2 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 5 ns
     - output 2 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[17:0]``
     - ``clk``
     - input 380 ps
     - input 2 ns (``scan_en`` and ``test_mode`` held at 1)
   * - ``scan_out[17:0]``
     - ``clk``
     - output 380 ps
     - output 2 ns
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``pclk``
     - input or output 380 ps
     - input or output 2 ns
   * - ``rst_n``
     - ``clk``
     - see Resets
     - held at 1
   * - ``presetn``
     - ``pclk``
     - see Resets
     - held at 1

With these budgets the input register has 950 - 380 - 29 = 541 ps for ``in_*`` and 446 ps for
``err_*``, and the output register has 541 ps to the ``out_*`` pins. Every output but ``prdata``
comes from a register, and ``out_data`` holds its last value when ``out_valid`` is low, except at the first ``clk``
edge of a core reset, where it can load once.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, shared by cells, partitions and register files. The
chip connects to the M9 straps at feed points, and the block's static IR drop is held to 2.5% per
rail from those points. The chip's drop up to the feed points comes on top of that. The feed
points are generated from the floorplan by ``make fdeq-feed-points`` into
``flow/fdeq/feed_points.toml``, which the top's IR analysis reads.

.. list-table:: Supply connection
   :header-rows: 1

   * - item
     - rule
   * - M9 straps
     - north to south, 2.0 um wide, two of each rail in every 40 um and 10 um apart: ``VDD`` at
       x = 20 + 40i and 30 + 40i, ``VSS`` at x = 40 + 40i and 50 + 40i
   * - feed points
     - one 40 um array per rail, ``VDD`` at (20 + 40i, 19.54 + 40j) and ``VSS`` at
       (40 + 40i, 24.54 + 40j), each on a crossing of its rail's M8 and M9 straps inside the
       outline: 69 points for ``VDD`` and 66 for ``VSS``
   * - IR drop, top
     - 1.5% per rail, from the feed points to the partitions' pins and the top's cells
   * - IR drop, partition
     - 1.0% per rail, from the partition's M6 pins to every cell and register-file pin
   * - IR drop, block
     - 2.5% per rail, the sum of the two

The drops measured at both levels and in both states are in ECO on the updated kit, section
Margins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - period in ``func``
     - 950 ps (1.052 GHz, the sample rate divided by 64)
     - 10 ns, asynchronous to ``clk``
   * - period in ``shift``
     - 5 ns
     - 5 ns
   * - uncertainty
     - 29 ps setup, 8 ps hold
     - 29 ps setup, 8 ps hold
   * - drives
     - everything but the APB side of the register file
     - the APB slave in the north strip
   * - port budgets count from
     - the mean arrival of ``clk`` at the block's registers
     - the mean arrival of ``pclk`` at the block's registers
   * - port registers
     - within 5% of the period (47.5 ps in ``func``) of the mean arrival
     - within 5% of the period (500 ps in ``func``) of the mean arrival
   * - mean arrival at SS
     - 485.7 ps (top-route-7), 496.7 ps (eco-top-5)
     - 85.8 ps (top-route-7), 87.0 ps (eco-top-5)

The port budgets count from the clock as the block's registers see it on average, not from the
clock pin. The constraints name as reference the register whose clock arrival lies nearest that
mean. In the views' constraints and Liberty the port timing counts from the ``clk`` and ``pclk``
pins instead. Each partition's insertion delay is carried in its Liberty view, so the top balances
its own registers against the partitions'.

Every crossing between ``pclk`` and ``clk`` passes through a two-stage synchronizer in a
four-phase level handshake with held fields. Paths between the clocks are bounded to 950 ps of
data path and are not checked for hold.

Resets
------

Both resets are active low and asserted asynchronously. Each passes through a reset synchronizer
in its own domain, which releases it on the third rising edge of its clock. Both may be asserted at
any time, alone or together.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_n``
     - ``presetn``
   * - minimum assertion
     - 64 ``clk`` cycles (61 ns, six ``pclk`` periods)
     - 20 ``pclk`` cycles (200 ns)
   * - timing in ``func``
     - 380 ps input delay against the ideal ``clk``, bounded to 950 ps, no hold check
     - 5 ns input delay against the ideal ``pclk``, bounded to 10 ns, no hold check
   * - clears
     - the core, with its configuration and counters. Taps keep their values.
     - the APB slave. The core runs on with its configuration.
   * - while asserted
     - The spectra ports take no beat, ``out_valid`` is low from the first ``clk`` edge, and APB
       accesses complete with ``pslverr``.
     - ``pready``, ``pslverr`` and ``prdata`` are low. An access that the core had taken is
       completed there and its result discarded.
   * - after the release
     - Beats at the first two ``clk`` edges are ignored, beats from the fourth edge on are taken,
       and the third can go either way. APB accesses end with ``pslverr`` until the APB side has
       seen the release, up to three ``pclk`` cycles later.
     - An interrupted ``TAP_DATA`` access may or may not have advanced ``TAP_INDEX``.
   * - in ``shift``
     - held released. ``test_mode`` bypasses the synchronizer, so the reset comes from the pin.
     - held released, synchronizer bypassed as for ``rst_n``

Software after a reset
----------------------

After ``rst_n``, at power-up or later, software runs these steps in order:

1. Read any register until the access completes without ``pslverr``.
2. To start from the identity, write ``CTRL`` with ``PRESET`` = 1 and ``ADAPT`` = 0, then read
   ``CTRL`` until ``PRESET`` reads 0. Taps keep their values through ``rst_n``, so this is needed
   at power-up, to restart adaptation, and after a reset that cut a preset short.
3. To load taps, write ``TAP_INDEX`` once and then ``TAP_DATA`` for each tap in order, since every
   access advances the index.
4. Write ``REF_EXP``.
5. Write ``CTRL`` with ``STEP`` and ``ADAPT`` = 1.

After ``presetn`` alone the configuration is unchanged. The access that the reset interrupted may
or may not have taken effect, so software repeats it, and before further tap accesses it writes
``TAP_INDEX`` again.

Error loop
----------

The adaptation works only if the loop through the downstream IFFT, slicer and error FFT keeps to
the rules below. T is the edge at which the block's port registers sample the first beat of input
frame n.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - input frames
     - Frames start on a 64-cycle grid, and idle time comes in whole frame periods. A frame that
       starts k cycles late delays pending updates by up to k cycles.
   * - error frame number
     - Error frame n carries n on ``err_frame`` with its first beat (``err_first``).
   * - earliest return
     - The first beat of error frame n arrives no earlier than input frame n+2.
   * - latest return
     - Error frame n starts within 320 cycles of the first beat of input frame n.
   * - every slot applied
     - The second beat of slot s of error frame n is sampled by edge T+2s+253, which for an error
       frame without pauses is a start within 252 cycles. This holds under continuous input.
       Later slots are dropped and counted in ``ERR_DROPPED``.
   * - pauses
     - ``err_valid`` may fall for any number of cycles between beats of an error frame.
   * - cut error frame
     - A first beat before the 64th beat of the previous error frame cuts that frame, and its
       remaining slots are never applied.
   * - rejected frames
     - Error frames for a cut input frame, and any error frame whose first beat is sampled less
       than 319 cycles after the first ``clk`` edge that takes beats after a core reset (the
       322nd edge after ``rst_n`` rises, or the 323rd), are rejected at their first beat and
       counted in ``ERR_REJECTED``. So is every
       error frame while ``CTRL.ADAPT`` is 0.
   * - tap bound
     - An error value is in its taps 11 to 74 cycles after its second beat is sampled (requirement
       76), for input frames on the grid and error frames that are not cut.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 950 ps, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 5 ns, each from its own pin
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = ``presetn`` = 1

Every flip-flop but the synchronizer stages is on a chain, and no chain mixes clock domains.
``test_mode`` bypasses the reset synchronizers so that both resets come from the pins, and
``scan_en`` is also the test enable of every clock gate. The tester holds both resets released
while it shifts.

.. list-table:: Scan chains
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chain
     - clock
     - flip-flops
     - pins
   * - 2p and 2p+1 (p = 0 to 7)
     - chains 0 and 1 of partition p
     - ``clk``
     - 1,244 each
     - south edge below partitions 0 to 4, north edge above partitions 5 to 7
   * - 16
     - the top's first chain
     - ``clk``
     - 1,758
     - west edge
   * - 17
     - the top's second chain
     - ``clk``
     - 1,759
     - west edge
   * - 18
     - the top's chain
     - ``pclk``
     - 79
     - west edge

The chain lengths are those that the scan shift traced through top-route-7's netlists, where
each pattern came out of its chain after exactly that many cycles. The scan shift has not run on
the ECO netlists.

.. list-table:: Shift constraints
   :header-rows: 1

   * - item
     - value
   * - period
     - 5 ns on ``clk`` and ``pclk``
   * - port budgets
     - 2 ns of the 5 ns period on every input and output, against the mean arrival of the port's
       clock
   * - port registers
     - within 250 ps of the mean arrival
   * - uncertainty and OCV
     - 29 ps setup, 8 ps hold, 5%
   * - crossings
     - the 950 ps bound of ``func``, no hold check. No chain crosses between the clocks.

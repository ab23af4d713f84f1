Integration notes
=================

``fdeq`` is one equalizer slice of the receiver DSP, a hard block with an L-shaped outline in a
616 x 248 um bounding box. The frame-timing block sits in the notch that forms its north-east
quarter (308 x 124 um). Input spectra from the adjacent FFT arrive on the west edge of the lower
leg, error spectra from the downstream slicer loop arrive on the same edge, output spectra leave
on the east edge of the lower leg, and the APB bus and the test pins use the north edge of the
upper leg. The floorplan, grid and budgets behind these figures are in the physical design
document.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``fdeq`` with its eight partitions and 48 macros, for the database signed off on the
       original kit and for the ECO database signed off on the updated kit
   * - LEF
     - the L outline, pins, M9 supply straps, and blockages on M1 to M9 over the outline
   * - Liberty
     - ``fdeq`` at SS 0.63 V 100 C (setup and hold) and at FF 0.77 V 0 C (hold)
   * - netlist
     - Verilog of ``fdeq`` with the partitions as instances, after the ECO
   * - SPEF
     - ``fdeq`` and ``fdeq_part`` at each Liberty corner
   * - SDC
     - one file for ``func`` and one for ``shift``
   * - partition abstract
     - LEF and Liberty of ``fdeq_part``, for timing the chip through the hierarchy
   * - ECO note
     - the cells that the ECO changed and the margin left at each level, in the run records

The macros' Liberty is typical only and is derated by 10% at sign-off, so figures that rest on it
are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layers
   * - west edge, lower leg
     - ``clk``, ``rst_n``, ``in_valid``, ``in_first``, ``in_exponent[3:0]``, ``in_data[255:0]``,
       ``err_valid``, ``err_first``, ``err_frame[3:0]``, ``err_data[255:0]``. Lanes 0 to 4 in the
       lower part and lanes 5 to 7 in the upper part
     - M4, M6
   * - east edge, lower leg
     - ``out_valid``, ``out_first``, ``out_frame[3:0]``, ``out_data[319:0]``, lanes ordered as on
       the west edge
     - M4, M6
   * - north edge, upper leg
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``scan_en``, ``test_mode``,
       ``scan_in[18:0]``, ``scan_out[18:0]``
     - M5, M7

Port timing is signed off with a ``BUFx2`` driver and a 5 fF load on every port. The chip must
deliver ``in_*`` within 380 ps and ``err_*`` within 475 ps of the ``clk`` edge, and it has
380 ps after the port for ``out_*``. APB ports take 5 ns of the 10 ns ``pclk`` period. Every
output but ``prdata`` comes from a register, and ``out_data`` holds its last value while
``out_valid`` is low.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, shared by cells and macros. The chip connects to
the M9 straps at points on a 40 um array for each rail. The block's own static IR drop is held to
2.5% per rail from those points (1.5% in the top's grid and 1.0% inside a partition), and the
chip's drop up to the feed points comes on top of that.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
     - effect
   * - ``clk``
     - 950 ps in ``func``, 5 ns in ``shift``
     - core clock, the sample rate divided by 64
   * - ``pclk``
     - 10 ns in ``func``, 5 ns in ``shift``, asynchronous to ``clk``
     - APB slave only
   * - ``rst_n``
     - asserted for at least 64 ``clk`` cycles (61 ns), with ``clk`` running
     - Clears the core, including its configuration and counters. Taps keep their values. The
       spectra ports take no beat and APB accesses end with ``pslverr`` until the APB side has
       seen the release, up to three ``pclk`` cycles later.
   * - ``presetn``
     - asserted for at least 20 ``pclk`` cycles (200 ns), with both clocks running
     - Clears the APB slave only. The core keeps running with its configuration.

Both resets may be asserted at any time, alone or together. Each is synchronized in its own
domain, and in ``shift`` both are taken straight from the pins.

Downstream loop
---------------

The adaptation works only if the error loop keeps to the following.

- Input frames start on a 64-cycle grid, and idle time comes in whole frame periods. The 76-cycle
  bound from an error to its taps holds only on that grid, because a frame that starts k cycles
  late delays pending updates by up to k cycles.
- Error frame n carries the number of input frame n on ``err_frame`` and starts within 320 cycles
  of the first beat of input frame n. A slot is applied only if it reaches the block before the
  gradient unit passes it in input frame n+4, so for every slot to count, an error frame without
  pauses must start within 252 cycles. Later slots are dropped and counted in ``ERR_DROPPED``.
- Error frames for a cut input frame, and any error frame in the 320 cycles after ``rst_n`` is
  released, are rejected and counted in ``ERR_REJECTED``.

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

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 950 ps, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 5 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Every flip-flop but the synchronizer stages is on a chain, and no chain mixes clock domains.
``test_mode`` bypasses the reset synchronizers so that both resets come from the pins, and
``scan_en`` is also the test enable of every clock gate. Scan ports take 2 ns of the 5 ns shift
period.

.. list-table:: Scan chains
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chain
     - clock
   * - 2p and 2p+1 (p = 0 to 7)
     - chains 0 and 1 of partition p
     - ``clk``
   * - 16, 17
     - the top's own chains
     - ``clk``
   * - 18
     - the top's chain
     - ``pclk``

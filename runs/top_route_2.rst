Top route, final stage and first sign-off run
=============================================

top-route-2 ran the route stage of commit 83e7cf6 on 4 threads from the clock tree of top-route-1
(2 hours 4 minutes, 19.7 GB, of which detailed routing took about 95 minutes). It ended with the
same 3 markers as the 8-thread run, so they follow from the inputs and not from the thread count.
The database was kept, ``make fdeq-final`` wrote the filled database, netlist, SPEF and GDS, and
``signoff run signoff/fdeq.toml --record`` judged them on the partition's signed-off views.

.. code-block:: text

   SIGNOFF FAIL fdeq (not signed off): 23 passed; failed: structure, ir, clocks, electrical;
   open: routing, slack

.. list-table:: Misses of the sign-off run
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - -102.9 ps setup at SS (228 endpoints), -24.0 ps hold at SS (5)
     - error-spectrum inputs carry chains of up to ten hold buffers (430 ps at SS) and still keep
       over 100 ps of hold slack at FF; the rest are the energy pipeline and the core reset
   * - slack, shift mode
     - -2.04 ns setup from rst_n to a pclk synchronizer, -71.5 ps removal at the reset synchronizer
     - the shift constraints timed the resets as data; they are now held released (commit 31ba5ea),
       and ``--only slack`` then passes both
   * - electrical
     - 155 pins over 320 ps at SS, worst 1.245 ns
     - partition outputs ``tap_rdata`` into the spine_out registers: 71.6 fF of routed wire on a net
       whose placement estimate needed no buffer
   * - clocks
     - port skew 67.0 ps at SS (108 of 851 over 47.5 ps); clock slew 88.3 ps at TT on 22 pins
     - the gated spine_out data branches arrive 50 to 90 ps after the mean once routed
   * - structure
     - ``wire14992.A`` undriven
     - twelve repeaters that the clock stage's trunk repair left with no driver and no load
   * - ir
     - 1.61% on VDD (limit 1.5%)
     - clock delay buffers of the gates in the south strip, at x 278.4, y 8.9 um
   * - routing
     - 3 markers
     - a signal beside the VDD strap at x 201.8, y 222.7 um (M6, M7), and a clock leaf into u_part_1's
       M6 obstruction at x 164.2, y 84.4 um

Passed: equiv, crossings, drc (310 of 1,550 windows), lvs (wires traced to pins), bench, gatesim,
rtl, power (60.3 mW), coverage, mutants, sdc, constrained, exceptions, grid, macros, placement, size,
levels, goals. The flow's timer had read -90.8 ps of setup after extraction, against -47.5 ps at
the repaired global route; the final stage's own report frees the test inputs and is not a
functional figure.

The project's checks on these databases: the scan shift passed through every chain of both levels
(the partition's 2 x 1,244 flip-flops, and the top's 19 chains with 3,596 flip-flops of its own,
sixteen of them through the partitions' chains; 3,582 cycles in Verilator), the four-state reset
simulation of the top found no unknown control output, the floorplan check of the top passed once
its synchronizer test stopped taking the energy pipeline's indexed ``stage_first`` registers for
synchronizer stages, and the cell report counted 2.6% SLVT at the top. Flat timing across the
hierarchy (``scripts/flat_timing.py``, both netlists with each instance's parasitics, shift
constraints of commit 31ba5ea) failed 2 of 12 items:

.. code-block:: text

   FAIL func slow setup: worst slack -113.6 ps, tns -9227.0 ps, 264 failing endpoints
   FAIL func slow hold: worst slack -24.0 ps, tns -87.5 ps, 5 failing endpoints
   PASS func fast hold: worst slack +2.6 ps
   PASS shift slow hold: worst slack +10.9 ps
   PASS shift fast hold: worst slack +9.3 ps

Flat setup is 10.7 ps worse than the top's own on the partitions' views.

Partition route, third run: sign-off
====================================

The partition's rtl check had failed on the routed database of part-route-2 with 100 registers
whose next states differed from the RTL, 540 register-file inputs likewise, and unnamed registers
``_50896_`` and ``_50897_`` in the netlist:

.. code-block:: text

   fail registers: 100 of 2478 registers' next states differ from the RTL: u_gradient.stage_live[4], ...
   note: 73 registers of the RTL have no partner: access_read[2], access_read[1], access_read[0], ...
   note: 23 registers of the final netlist have no partner: _50896_, _50897_, access_read[0], ...

Yosys's fsm pass had recoded the tap access unit's state (``u_tap_access.state``) one-hot and left
two unnamed bits of the old code, because ``served`` and ``stored`` are both inputs of the state
machine and decoded from it. The comparison could then pair none of the registers that the state
decides, and its matching of merged registers (lane 1's operand registers merged into lane 0's, the
equal bits of ``stage_live[3]``) failed with it. Synthesis now keeps every state machine in its RTL
encoding (``-nofsm``), at a cost of 41 cells (27,602 to 27,643).

The partition was rebuilt from synthesis on 8 threads with that change, with the rest of the flow as
in part-route-2:

.. code-block:: text

   stage      time     cells    util    setup WNS slow   hold fast
   place      183 s    29,319           +23.3 ps         11.3 ps
   cts        120 s                     +7.3 ps          9.4 ps
   route    1,657 s                     -17.7 ps at global route after repair, +2.6 ps extracted
   final       89 s    32,446   59.8%   +2.6 ps          12.7 ps

``signoff run signoff/fdeq_part.toml`` then passed every one of its 28 applicable checks
(``SIGNOFF PASS fdeq_part``). The figures below are the sign-off command's own, recorded in
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +2.6 ps
   * - hold slack, FF
     - +12.7 ps
   * - clock latency and skew, SS
     - 279 ps, 33 ps
   * - power, workload
     - 6.40 mW (2.58 mW in the register files)
   * - static IR drop
     - 0.49% (3.4 mV)
   * - mutants
     - 26 of 30, 17 of 20 control
   * - coverage
     - 98.9% of lines, 98.4% of branches
   * - DRC, routing violations
     - 0, 0
   * - utilization
     - 59.8%

The rtl check still rests 602 of 8,456 compare points (the filter's products) on random cycles, which
it states in a note. The setup margin of 2.6 ps is far below the 50 ps that the physical plan keeps for
the kit update, so the ECO will have to repair timing.

Project checks on the ECO netlists
==================================

The sign-off command simulates the testbench on each ECO netlist and compares each ECO netlist
with its RTL, but it compares with ``scan_en`` held low and leaves the scan outputs out, and it
times the top through the partition's Liberty view. eco-checks-1 ran the project's scan shift and
flat timing on the ECO databases of eco-part-3 and eco-top-5 (the working build folder, unchanged
since those runs), with the commands that ``make signoff-checks`` now runs after the ECOs:

.. code-block:: sh

   python3 scripts/scan_shift.py fdeq_part build/fdeq_part/7_eco.v --work ... --threads 2
   python3 scripts/scan_shift.py fdeq build/fdeq/7_eco.v --partition build/fdeq_part/7_eco.v --work ... --threads 2
   python3 scripts/flat_timing.py build --top-netlist build/fdeq/7_eco.v --top-spef 'build/fdeq/7_eco_{corner}.spef' \
     --block-netlist build/fdeq_part/7_eco.v --block-spef 'build/fdeq_part/7_eco_{corner}.spef' \
     --output ... --threads 2

The four-state reset simulation runs on the RTL, which the ECO does not change, so it was not
repeated. ``scripts/cell_kinds.py`` has no rule for the ECO's split cells and ran on the final
databases only (29,973 and 31,188 cells, each of exactly one kind).

Scan shift
----------

.. code-block:: text

   PASS chain 0: pattern out after 1244 cycles, not inverted (limit 1244 as traced)
   PASS chain 1: pattern out after 1244 cycles, not inverted (limit 1244 as traced)
   PASS scan_shift fdeq_part: 0 failed
   PASS fdeq scan flip-flops on a chain: 3596 of 3596 (limit all)
   simulation with verilator: 3582 cycles of 5 ns, 1823-bit pattern for each chain, built in 1630.2 s, ran in 90.1 s
   PASS chain 16: pattern out after 1758 cycles, not inverted (limit 1758 as traced)
   PASS chain 17: pattern out after 1759 cycles, not inverted (limit 1759 as traced)
   PASS chain 18: pattern out after 79 cycles, not inverted (limit 79 as traced)
   PASS scan_shift fdeq: 0 failed

The top's 19 chains (16 of them through the partitions' two chains each) all passed, as did the
partition's two.

Flat timing
-----------

Every instance of the partition is timed with its own ECO netlist and parasitics, in one OpenSTA
session per mode and corner (305 s in all, 3.4 GB at most).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - ``func``, SS
     - +6.0
     - +22.2
   * - ``func``, FF
     - +235.7
     - +12.5
   * - ``shift``, SS
     - +783.5
     - +30.1
   * - ``shift``, FF
     - +870.9
     - +14.0

Every loaded net was annotated (two drivers without loads left out). The flat setup slack at SS
equals the sign-off's +6.0 ps of eco-top-5. Flat hold at FF is +12.5 ps, against +15.1 ps at the
top and +14.7 ps in the partition in their own sign-off runs. Its worst path crosses the partition
boundary (``u_part_1/tap_rdata[14]_reg`` to ``g_lane[1].u_spine_out.tap_word[14]_reg``), which the
top's sign-off times through the partition's view.

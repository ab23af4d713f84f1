ECO on the updated kit
======================

Both levels of Pierre-FDEQ were signed off on the original kit, the partition ``fdeq_part`` in
run part-route-3 and the top ``fdeq`` in run top-route-7. The late kit update bans a set of cells
and raises wire capacitance. It was applied to each signed-off routed database by an ECO that
replaces the banned cells, repairs timing on the new parasitics and routes the signal nets again,
while the outline, pins, macros, partitions, clock tree and supply grid stay as signed off. The
partition's ECO ran as eco-part-2 on part-route-3's database and again as eco-part-3 on the same
partition rebuilt in part-route-4, with the same figures. The top's ECO ran as eco-top-5 on
top-route-7's database, with eco-part-3's partition. Both ECO databases are SIGNOFF PASS on the
updated kit, the partition with 29 checks (``signoff/fdeq_part_eco.toml``) and the top with 30
(``signoff/fdeq_eco.toml``).

Figures are the sign-off command's own unless the flow's timer or a project script is named, and
each names the run that made it. Figures that rest on the register files' typical-only Liberty,
which sign-off derates by 10%, are estimates.

Kit update
----------

The update is built from the installed kit by ``scripts/eco_kit.py`` (``make eco-kit``), which
reads ``$PDK_ROOT/asap7`` and ``$FLOW_HOME/platforms/asap7`` and writes ``build/kit_eco/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dont_use.txt``, ``dont_use.tcl``
     - the banned cells, as a list and as a ``set_dont_use`` command
   * - ``setRC.tcl``
     - the platform's layer and wire RC with the capacitance scaled
   * - ``rcx_patterns.rules``
     - the platform's OpenRCX rules with the capacitance scaled, used by the flow and by every
       sign-off corner on the updated kit

Banned cells
~~~~~~~~~~~~

The ban list is derived on every run. The SLVT flip-flops, latches and clock gates are the SLVT
cells whose groups in the kit's slow-corner Liberty hold ``ff``, ``latch`` or
``clock_gating_integrated_cell``. The gates with three-high stacks are traced in the cells' CDL
netlists: a single-stage gate whose pull-up or pull-down network mixes series and parallel
transistors and holds three in series is banned in every Vt. This takes in the compound
``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I`` gates and leaves out NAND, NOR and the buffered
``AO`` and ``OA`` cells. The counts are those that ``scripts/eco_kit.py`` printed in eco-part-3 and
eco-top-5 (138 cells), split by Vt from ``build/kit_eco/dont_use.txt``.

.. list-table:: Banned cells
   :header-rows: 1

   * - kind
     - RVT
     - LVT
     - SLVT
     - total
   * - AOI gates with a three-high stack (``AOI211`` to ``AOI333``)
     - 15
     - 15
     - 15
     - 45
   * - OAI gates with a three-high stack (``OAI211`` to ``OAI333``)
     - 13
     - 13
     - 13
     - 39
   * - compound gates (``A2O1A1I``, ``A2O1A1O1I``, ``O2A1O1I``)
     - 4
     - 4
     - 4
     - 12
   * - flip-flops (``DFF*``, ``SDF*``)
     -
     -
     - 26
     - 26
   * - latches (``DHL``, ``DLL``)
     -
     -
     - 6
     - 6
   * - clock gates (``ICG*``)
     -
     -
     - 10
     - 10
   * - total
     - 32
     - 32
     - 74
     - 138

No signed-off database held a banned sequential cell (the cell reports of part-route-3 and
top-route-7). The banned gates that they held were all ``AOI211x1`` and ``AOI221x1``:

.. list-table:: Banned cells in the signed-off databases
   :header-rows: 1

   * - level
     - ``AOI211x1``
     - ``AOI221x1``
     - total
     - source
   * - ``fdeq_part``
     - 201 RVT, 8 SLVT
     - 14 RVT, 9 SLVT
     - 232
     - eco-part-3, ``reports/7_eco_replaced.txt``
   * - ``fdeq``
     - 17 RVT
     - 2 RVT
     - 19
     - eco-top-5, ``reports/7_eco_replaced.txt``

Wire capacitance
~~~~~~~~~~~~~~~~

Capacitance rises by 12% on M1 to M3 and by 8% on M4 to M7. Resistance is unchanged. In the
OpenRCX rules the coupling and fringe columns of the ``OVER``, ``UNDER``, ``OVERUNDER`` and
``DIAGUNDER`` tables of M1 to M7 are scaled, and the ``RESOVER`` tables and the resistance column
are copied. The averages of ``set_wire_rc``, which serve unrouted nets, take the larger factor so
that estimates stay pessimistic. One set of rules serves all three corners, as on the original
kit. The values below are the script's output in eco-part-3 and eco-top-5. M1's value in the
platform is a small positive placeholder, as its ``setRC.tcl`` states.

.. list-table:: Capacitance scale
   :header-rows: 1

   * - layer
     - factor
     - ``setRC.tcl`` capacitance, original
     - updated
     - OpenRCX rows scaled
   * - M1
     - 1.12
     - 1.00000E-10
     - 1.12000E-10
     - 160
   * - M2
     - 1.12
     - 1.84542E-01
     - 2.06687E-01
     - 244
   * - M3
     - 1.12
     - 1.53955E-01
     - 1.72430E-01
     - 304
   * - M4
     - 1.08
     - 1.89434E-01
     - 2.04589E-01
     - 340
   * - M5
     - 1.08
     - 1.71593E-01
     - 1.85320E-01
     - 352
   * - M6
     - 1.08
     - 1.76146E-01
     - 1.90238E-01
     - 327
   * - M7
     - 1.08
     - 1.47030E-01
     - 1.58792E-01
     - 278
   * - ``set_wire_rc -signal``
     - 1.12
     - 1.73323E-01
     - 1.94122E-01
     -
   * - ``set_wire_rc -clock``
     - 1.12
     - 1.44549E-01
     - 1.61895E-01
     -

Changes
-------

Both ECO scripts (``flow/fdeq_part/eco.tcl`` and ``flow/fdeq/eco.tcl``, with the procedures of
``flow/lib/eco.tcl``) start from the level's ``6_final.odb``, extract it with the updated rules and
then work in this order: every signal wire is removed, each banned cell is replaced by allowed cells
of its own flavour, slew, setup and hold are repaired, new and resized cells are legalized, every
signal net is routed again, and setup misses left after routing are mended by moving cells of the
failing paths one flavour faster. The top's ECO first removes hold buffers from paths that fail
setup, repairs slew with every net estimated at M2's resistance and capacitance, and repairs the
``test_mode`` and ``scan_en`` nets a second time with a 100 um wire limit.

Replacements are found by comparing truth tables, one allowed cell where one exists and otherwise
an outer cell with one input driven by an inner cell. Every banned cell of these databases took a
pair. The cell with more pins of the same name keeps the old name, so it counts as resized, and
the other is added as ``NAME_split``. A cell within 50 ps of failing takes the pair that keeps its
most critical inputs on one stage.

.. list-table:: Replacements
   :header-rows: 1

   * - banned cell
     - replacement
     - ``fdeq_part`` (eco-part-3)
     - ``fdeq`` (eco-top-5)
   * - ``AOI211x1``
     - ``INVx1`` after ``AO211x2``
     - 113 RVT, 3 SLVT
     - 16 RVT
   * - ``AOI211x1``
     - ``NOR3x1`` with ``AND2x2``
     - 64 RVT, 2 SLVT
     - 0
   * - ``AOI211x1``
     - ``AOI21x1`` with ``OR2x2``
     - 24 RVT, 3 SLVT
     - 1 RVT
   * - ``AOI221x1``
     - ``AOI21x1`` with ``AO21x1``
     - 8 RVT, 6 SLVT
     - 0
   * - ``AOI221x1``
     - ``INVx1`` after ``AO221x1``
     - 3 RVT, 3 SLVT
     - 2 RVT
   * - ``AOI221x1``
     - ``NOR2x1`` with ``AO22x1``
     - 3 RVT
     - 0

Changes by cause
~~~~~~~~~~~~~~~~

The counts by cause are the tools' own lines in each ECO's log (``logs/7_eco.log``) and the
reports beside it, for eco-part-3 and for the third run of eco-top-5.

.. list-table:: ``fdeq_part``, eco-part-3
   :header-rows: 1

   * - step
     - added
     - removed
     - resized
   * - banned cells replaced
     - 232
     -
     - 232
   * - slew and capacitance repair, 20% margins (12 nets)
     - 20
     -
     -
   * - setup repair at SS, 20 ps margin
     - 15
     -
     - 85 (14 larger, 71 faster flavour)
   * - hold repair at FF, 5 ps margin
     - 1
     -
     -
   * - flavour swaps on the routed database
     -
     -
     - 5
   * - instances, as counted below
     - 268
     - 0
     - 311

The steps resize 322 times against 311 resized instances, because some cells were resized by two
steps and a new cell that a later step resized counts as added (one of the five flavour swaps was
on a ``_split`` cell).

.. list-table:: ``fdeq``, eco-top-5
   :header-rows: 1

   * - step
     - added
     - removed
     - resized
   * - hold buffers removed from paths that fail setup
     -
     - 4
     -
   * - banned cells replaced
     - 19
     -
     - 19
   * - slew and capacitance repair on M2 estimates, test inputs free (86 nets)
     - 130
     -
     -
   * - ``test_mode`` and ``scan_en`` nets, 100 um wire limit (7 nets)
     - 10
     -
     -
   * - setup repair at SS, 20 ps margin
     - 2
     -
     - 26 (2 larger, 24 faster flavour)
   * - hold repair, 17 ps margin in ``func`` (the 5 ps pass in ``shift`` found none)
     - 26
     -
     -
   * - flavour swaps on the routed database
     -
     -
     - 2
   * - instances, as counted below
     - 187
     - 4
     - 47

Share of instances changed
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two counts judge the 5% limit. The project's count is made by ``scripts/eco_changes.py`` after
each ECO (``make fdeq_part-eco``, ``make fdeq-eco``), and the ECO scripts stop on the same count
if it exceeds 5%. The sign-off command's count is its ``eco_changed_pct`` goal, with the
changes of its frozen check.

.. list-table:: Instances changed
   :header-rows: 1

   * - count
     - ``fdeq_part``, project
     - ``fdeq_part``, command
     - ``fdeq``, project
     - ``fdeq``, command
   * - added
     - 268
     - 268
     - 187
     - 187
   * - removed
     - 0
     - 0
     - 4
     - 4
   * - resized
     - 311
     - 311
     - 47
     - 47
   * - moved
     - 0
     - 92
     - 0
     - 11
   * - instances counted
     - 32,452
     - 31,188
     - 38,421
     - 29,973
   * - changed
     - 1.78%
     - 2.15%
     - 0.62%
     - 0.83%
   * - run
     - eco-part-3
     - eco-part-3
     - eco-top-5
     - eco-top-5

The counts differ in two ways. The project's count takes every instance of the start but fill and
decap, tap cells and the register files or partitions included, and calls a cell whose master
changed resized whether or not it moved. The command counts the placed standard cells of the start
and counts as moved every cell whose place changed. Since the project's count finds no cell of
unchanged master moved, the command's moved cells are resized cells, which it counts twice. Both
shares are under the 5% limit at both levels.

Kept and locked
---------------

The ``[frozen]`` tables of the ECO sign-off configurations compare each ECO database with the
level's signed-off ``6_final.odb``:

.. list-table:: Frozen tables
   :header-rows: 1

   * - item
     - ``signoff/fdeq_part_eco.toml``
     - ``signoff/fdeq_eco.toml``
   * - kept
     - outline, pins, pin order, ports, placement, clock tree
     - outline, pins, pin order, ports, placement, clock tree
   * - placement exceptions
     - ``_*_`` (synthesized cells, replaced or resized in place), ``place*`` (repair buffers)
     - ``_*_``, ``hold*`` (hold buffers removed on failing setup paths), ``rebuffer*`` (repair
       buffers that the ECO's repair replaces)
   * - result
     - 0 changes outside the exceptions, 92 placement changes within them (eco-part-3)
     - 0 changes outside the exceptions, 15 placement changes within them (eco-top-5)

The supply grid is not in the tables, because its layers also carry signal wires that the ECO
routes again. The sign-off's grid check passed at both levels, and the partition's LEF that the
top's ECO sign-off read is the same file, by its digest, as the one of top-route-7's sign-off.

The flow holds the rest in place:

- Every instance that the ECO left unchanged in master, place and orientation is locked while
  new and resized cells are legalized (``lock_unchanged``). At the top every resized cell whose
  new master has the width of the old one is locked too (``lock_same_width``), since legalization
  had moved two flavour-swapped repeaters in eco-top-5's first run and the frozen check counted
  them.
- Only signal wires are removed and routed again. Special nets, and so the supply grid, are never
  touched.
- The clock tree is taken as built. At the top, the repair round's M7 closures inside the
  partitions' edges and the rule on the far-register clock nets come with the database.
- Flavour swaps after routing keep footprint, pins and wires.
- The run stops if a banned cell remains or if more than 5% of the instances changed by the
  project's count.
- The top's routing keep-outs (V5 and V6 bands beside the partitions' west and east edges, tracks
  beside M5 to M7 straps) guide the router only and are taken out of the database after routing.

Margins
-------

"Before" is the signed-off database on the original kit, "after" the ECO database on the updated
kit. The partition's figures before the ECO are those of make-signoff-1's sign-off of the
partition, whose DEF and netlist that run rebuilt byte for byte and whose recorded figures equal
those of part-route-3 and part-route-4. Slack is in ps at every corner (SS 0.63 V 100 C, TT 0.7 V
25 C, FF 0.77 V 0 C) and mode, with 5% OCV, 29 ps setup and 8 ps hold uncertainty. The limit is 0
throughout.

.. list-table:: ``fdeq_part`` slack (ps)
   :header-rows: 1

   * - mode, corner
     - setup before (make-signoff-1)
     - setup after (eco-part-3)
     - hold before (make-signoff-1)
     - hold after (eco-part-3)
   * - ``func``, SS
     - +2.6
     - +6.6
     - +31.2
     - +31.8
   * - ``func``, TT
     - +262.8
     - +259.4
     - +19.8
     - +20.3
   * - ``func``, FF
     - +395.3
     - +390.2
     - +12.7
     - +14.7
   * - ``shift``, SS
     - +2,700.5
     - +2,703.2
     - +31.2
     - +31.8
   * - ``shift``, TT
     - +2,794.3
     - +2,796.6
     - +19.8
     - +20.3
   * - ``shift``, FF
     - +2,845.2
     - +2,842.7
     - +12.7
     - +14.7

.. list-table:: ``fdeq`` slack (ps)
   :header-rows: 1

   * - mode, corner
     - setup before (top-route-7)
     - setup after (eco-top-5)
     - hold before (top-route-7)
     - hold after (eco-top-5)
   * - ``func``, SS
     - +5.6
     - +6.0
     - +8.3
     - +22.2
   * - ``func``, TT
     - +163.6
     - +167.0
     - +6.1
     - +19.5
   * - ``func``, FF
     - +240.2
     - +242.9
     - +5.6
     - +15.1
   * - ``shift``, SS
     - +801.8
     - +783.5
     - +8.3
     - +22.2
   * - ``shift``, TT
     - +851.7
     - +840.2
     - +6.1
     - +19.5
   * - ``shift``, FF
     - +878.9
     - +870.9
     - +5.6
     - +15.1

The worst setup path after the ECO runs in the partition from
``u_filter.g_term[0].g_part[0].u_multiplier.data_imag[1]_reg`` to ``u_filter.product[557]_reg``,
and at the top from ``err_frame_q[2]_reg`` to ``g_lane[4].u_spine_in.part_err_first_reg``.

On the flow's timer the update alone, before any change, cost the partition 12.9 ps and the top
30.1 ps of setup. Extracted with the updated rules, the signed-off layouts read -10.3 ps at SS on 4
endpoints (partition, with the test inputs free) and -24.5 ps on 8 endpoints (top, ``func``), in
``reports/7_eco_start_corners.txt`` of eco-part-3 and eco-top-5. The sign-off command was not run
on the unchanged databases with the updated rules.

.. list-table:: Other margins
   :header-rows: 1

   * - figure
     - limit
     - ``fdeq_part`` before (make-signoff-1)
     - ``fdeq_part`` after (eco-part-3)
     - ``fdeq`` before (top-route-7)
     - ``fdeq`` after (eco-top-5)
   * - worst slew at SS
     - 320 ps
     - 294.6 ps
     - 256.2 ps
     - 289.5 ps
     - 307.4 ps
   * - worst slew at TT
     - 320 ps
     - 278.2 ps
     - 232.2 ps
     - 289.8 ps
     - 266.8 ps
   * - worst slew at FF
     - 320 ps
     - 280.9 ps
     - 237.0 ps
     - 303.3 ps
     - 277.5 ps
   * - clock slew at TT
     - 60 ps
     - 30.3 ps
     - 35.6 ps
     - 39.3 ps
     - 37.3 ps
   * - ``clk`` port registers from the mean arrival, SS / TT / FF
     - 47.5 ps
     - 9.2 / 10.8 / 12.1 ps
     - 10.4 / 11.9 / 13.2 ps
     - 21.0 / 13.0 / 15.0 ps
     - 19.6 / 14.7 / 20.2 ps
   * - ``pclk`` port registers from the mean arrival, SS / TT / FF
     - 500 ps
     -
     -
     - 1.2 / 0.9 / 0.9 ps
     - 1.4 / 1.2 / 1.0 ps
   * - static IR drop, VDD
     - 1.0% (partition), 1.5% (top)
     - 0.49% (3.41 mV)
     - 0.49% (3.42 mV)
     - 1.08% (7.55 mV)
     - 1.08% (7.57 mV)
   * - static IR drop, VSS
     - 1.0% (partition), 1.5% (top)
     - 0.45% (3.12 mV)
     - 0.45% (3.13 mV)
     - 1.38% (9.67 mV)
     - 1.39% (9.70 mV)
   * - SLVT share of the cells
     - 35%
     - 9.1% (part-route-4)
     - 9.3%, 2,928 of 31,456
     - 2.5% of 29,973
     - 2.6%, 780 of 30,156
   * - SLVT flip-flops, latches and clock gates
     - 0 after the ECO
     - 0
     - 0
     - 0
     - 0

The SLVT figures come from ``scripts/cell_report.py``, which ``make fdeq_part-eco`` and ``make
fdeq-eco`` run on each ECO database, and from the cell reports recorded with part-route-4 and
top-route-7. The share rises because the pairs that replace SLVT gates are SLVT and because the
setup repair swaps cells to faster flavours, SLVT among them.

The IR rows are those of run power-1, which judged the same four databases again with the
register files' specified power added (2.0 mW for each 64x64 and 2.6 mW for each 128x64 register
file) and with the top's feed points on the crossings of their rail's M8 and M9 straps. Each IR
figure is static, with ideal supplies at the partition's 19 M6 pin shapes of each rail or at the
top's feed points (69 for VDD and 66 for VSS). The two levels add to 1.57% on VDD and 1.83% on VSS
in both states, against 2.5% per rail. Before power-1 the same databases gave 0.46% and 0.96% at
the top and 0.48% and 0.97% after its ECO (make-signoff-1 and eco-top-5), at about a third of the
block's current.

Not checked
-----------

- ``make signoff`` has not yet finished in one piece with the top ECO's current script.
  make-signoff-1 ran the older script, whose top ECO failed sign-off (5 routing markers and one
  ``test_mode`` pin at 326 ps). The current script's stage alone rebuilt eco-top-5's database, DEF
  and netlist byte for byte in make-signoff-1's build folder. The release run release-1 was still
  in the top's ECO when this was written, after the partition's ECO had passed both its sign-off
  runs there.
- The sign-off's equivalence checks compare the ECO netlists with ``scan_en`` = 0 and leave the
  scan outputs out, and the top's sign-off times the partitions through their ECO Liberty views.
  The project's scan shift and flat timing cover both on the ECO netlists (eco-checks-1): every
  chain shifts, and flat timing gives setup +6.0 ps at SS and hold +12.5 ps at FF on a path that
  crosses a partition's boundary. The four-state reset simulation runs on the RTL, which the ECO
  leaves unchanged.
- The register files have a typical Liberty only, derated by 10%. Paths that touch them, and
  their share of power and IR drop, are estimates.
- The IR analysis is static with ideal supplies. The sign-off has no check of dynamic IR drop,
  electromigration or crosstalk, and the kit has no antenna rules.
- The DRC deck ran on a sample of windows: 310 of the top's 1,550 and 36 of the partition's 100 in
  eco-top-5 and eco-part-3. Markers of rules that stock blocks break too (192,011 at the top,
  11,340 in the partition) are not judged.
- The kit has no LVS deck. The GDS metal was traced to the cells' pins, no device was extracted,
  and the partitions were not traced inside at the top.
- The rtl check rests 591 of the partition's 8,456 compare points and 92 of the top's 12,786 on
  random cycles.
- The top ECO's detailed router left 1 marker judged with its keep-outs in place, a V6 cut abutting
  a band. The sign-off judged the routed wires without the keep-outs and found none.

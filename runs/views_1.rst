Hand-off views, first run
=========================

views-1 ran ``make views BUILD=build/exp/views_src THREADS=4`` once, from 16:36 to 17:00 on
26 December 2026, on copies of the databases taken at 15:41 the same day into
``build/exp/views_src`` (same sub-layout as ``build``). The copies hold the top's final database
of top-route-7, the top's ECO database of eco-top-5, the partition's final database of
part-route-4 (the figures of part-route-3) and the partition's ECO database of eco-part-3, each
with its DEF, GDS, netlist and SPEF, and the partition's views in ``abstract`` and
``abstract_eco``. The checkout was at 1c27651 when the final set was written and at 48cfa13 when
the ECO set was written, with uncommitted changes in the tree, so both manifests carry a
``-dirty`` commit. The views are not committed.

The target reads the databases and nothing else of the build folder, and it has no file
prerequisite, so no stage can run for it. Before and after the run, ``md5sum`` of the 38 database,
DEF, GDS, netlist, SPEF, LEF, Liberty and fingerprint files of the copy gave the same sums, and no
stage result, log or fingerprint appeared beside them. With an empty build folder the target stops
before any session:

.. code-block:: text

   views final: build/exp/views_missing/fdeq_part/abstract/fdeq_part_fast.lib is missing
   views final: build the databases first (make fdeq-final fdeq_part-abstract); views runs no stage

Views
-----

Each set (``views/final`` from ``6_final``, ``views/eco`` from ``7_eco``) holds the files below.
The partition's views are copied from the abstract written from the same database, which the
target confirms by the database's checksum in the abstract's fingerprint.

.. list-table::
   :header-rows: 1

   * - file
     - made by
   * - ``fdeq.gds``
     - the top's GDS, its copy of ``fdeq_part`` compared with the partition's own GDS (same cells,
       placements and merged shapes on every layer), register files added from the kit's LEF
   * - ``fdeq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions cut to the L outline
   * - ``fdeq_slow.lib``, ``fdeq_typical.lib``, ``fdeq_fast.lib``
     - ``write_timing_model``, one session a corner, with derated setup and hold constraints
   * - ``fdeq.v``, ``fdeq_part.v``
     - the databases' netlists
   * - ``fdeq_CORNER.spef``, ``fdeq_part_CORNER.spef``
     - the databases' extraction, for slow, typical and fast
   * - ``fdeq_func.sdc``, ``fdeq_shift.sdc``
     - ``write_sdc`` after the mode's constraints, port delays resolved to numbers
   * - ``fdeq_part.lef``, ``fdeq_part_CORNER.lib``
     - the partition's abstract

The three SPEF files of each level differ only in their ``*DATE`` line, as the kit has one set of
extraction rules.

Liberty
-------

In trials on the same copy before views-1, a model from the abstract's recipe (clocks only, no
derates) gave in_data[33] of the final database 42.6 ps more setup slack at SS through a wrapper
than the database had. Three effects were found. ``write_timing_model`` leaves every ``set_timing_derate`` out, so the 5% of
on-chip variation on the data path and on the capture clock was missing from the constraints.
It counts a port's driving cell into the arcs of that port, so a chip that drives the port again
counts it twice, and without any driver the clock tree starts from an ideal slew and runs 5.3 ps
faster. And OpenSTA times the early path of an output faster than the late one even without
derates, because their slews differ (out_frame[1] at FF: 383.8 ps early, 399.5 ps late), while a
Liberty table has one value.

The model is therefore written from the resolved functional SDC with every driving cell replaced
by the slew that it gave its port, read from the same constraints at the same corner. In the same
session each input's setup constraint is taken as late data and early clock, and its hold
constraint as early data and late clock, from the worst path of each edge to each clock with the
constraints' derates. These replace the model's own values (2,352 of 2,354; the recovery arcs of
``rst_n`` and ``presetn``, which are bounded by ``set_max_delay``, keep the model's nominal value).
Output delays stay nominal, so the chip's derates apply to them, and the FF view takes the early
paths' delays for hold (758 tables). Scan enable and test mode are held at 0 by the functional
constraints and have no arcs.

SDC
---

The constraints place each port budget against the clock arrival at a register near the mean
(a reference pin). Each mode was read on the database at SS and at FF and written with ``write_sdc``.
The reference register's late arrival at SS was added to every max input delay and taken from
every max output delay, and its early arrival at FF was used in the same way for the min delays,
so that the delays count from the ideal edge at the clock port. This is how OpenSTA resolves a
reference pin on max and min paths. Of the 1,946 port delays of ``func`` 1,942 were resolved;
those of ``rst_n`` and ``presetn`` have no reference pin. The written files contain neither a ``source`` line nor a
reference pin. For example, in the final set:

.. code-block:: text

   set_input_delay 282.24 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_data[0]}]
   set_input_delay 901.22 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_data[0]}]
   set_output_delay -282.24 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_data[0]}]
   set_output_delay -141.22 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_data[0]}]

LEF and GDS
-----------

``write_abstract_lef`` wrote all 30 M9 straps of each supply as pins (none had to be added), the
signal pins on M4 (858) and M5 (117), and obstructions over the 616 x 248 um box on every layer
up to Pad. The obstructions now cover the outline alone (two rectangles, 114,576 um2 of the
152,768 um2 box) and leave Pad free, where nothing of the block lies. The kit's technology LEF
has no overlap layer, so the L is given by the obstructions and ``SIZE`` stays the box.

.. list-table:: Signal pins of ``fdeq.lef``
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``in_*``, ``err_*``, ``scan_en``, ``test_mode``, 3 scan inputs and 3 scan outputs
   * - east, lower leg
     - M4
     - ``out_*``
   * - north, upper leg
     - M5
     - APB pins, ``pclk``, ``presetn``, 6 scan inputs and 6 scan outputs
   * - south
     - M5
     - ``clk``, ``rst_n``, 10 scan inputs and 10 scan outputs

The top's GDS already held the partition. The kit has no layout of its register files, so both
stayed undefined cells there, and each gets the outline, pin shapes and labels that KLayout reads
from the kit's LEF. Outside the run, a copy of the top's GDS with the partition made undefined was
merged from the partition's GDS by ``flow/views/merge_gds.py`` and compared equal, and the ECO
top's GDS checked against the final partition's GDS failed (``cells ['AND2x2_ASAP7_75t_L', ...]
in one layout only``).

.. code-block:: text

   views final: fdeq_part: the top's own copy is checked against build/exp/views_src/fdeq_part/6_final.gds
   views final: fakeregfile_64x64: outline and pins from /opt/orfs/flow/platforms/asap7/lef/fakeregfile_64x64.lef
   views final: fakeregfile_128x64: outline and pins from /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef
   views final: build/exp/views_src/views/final/fdeq.gds: 202 cells, none empty or undefined, every master of 2 netlists present
   views eco: build/exp/views_src/views/eco/fdeq.gds: 197 cells, none empty or undefined, every master of 2 netlists present

Run time
--------

The whole target took 1,456 s with a peak of 1.0 GB in one process (``/usr/bin/time``), one
OpenROAD session at a time with 4 threads.

.. list-table::
   :header-rows: 1

   * - step
     - final set
     - ECO set
     - peak memory
   * - constraints, 5 sessions
     - 116 s
     - 141 s
     - 0.88 GB
   * - timing model and LEF, 3 sessions
     - 326 s
     - 298 s
     - 1.0 GB
   * - GDS
     - 15 s
     - 12 s
     - 0.59 GB
   * - read-back check
     - 295 s
     - 246 s
     - 0.69 GB

Manifests
---------

Both manifests list 19 files. The final set's:

.. code-block:: text

   file                   level      database                                    commit
   fdeq.gds               fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq.lef               fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_slow.lib          fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_typical.lib       fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_fast.lib          fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq.v                 fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_func.sdc          fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_shift.sdc         fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_slow.spef         fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_typical.spef      fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_fast.spef         fdeq       build/exp/views_src/fdeq/6_final.odb        1c27651-dirty
   fdeq_part.v            fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part.lef          fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_slow.lib     fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_slow.spef    fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_typical.lib  fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_typical.spef fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_fast.lib     fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty
   fdeq_part_fast.spef    fdeq_part  build/exp/views_src/fdeq_part/6_final.odb   1c27651-dirty

The ECO set's lists the same files from ``build/exp/views_src/fdeq/7_eco.odb`` and
``build/exp/views_src/fdeq_part/7_eco.odb`` at ``48cfa13-dirty``.

Read-back
---------

``scripts/views_check.py`` read each set in fresh sessions, OpenROAD for the kit's, the top's and
the partition's LEF with the netlist, Liberty, SPEF and each mode's SDC at SS, TT and FF, and
OpenSTA for the reference timing and the wrapper. Every session of both sets ended without an
error or warning (the kit's Liberty notice STA-1212 is suppressed, as in the flow), and every item
passed (43 of 43 in each set). Lines of the final set:

.. code-block:: text

   [INFO ODB-0227] LEF file: .../views/final/fdeq_part.lef, created 1 library cells
   [INFO ODB-0227] LEF file: .../views/final/fdeq.lef, created 1 library cells
   PASS LEF signal pins: 975 for 975 ports, 0 missing, 0 extra, 0 of another direction, 0 without shapes
   PASS LEF supply pin VDD: USE POWER, 30 M9 straps
   PASS LEF obstructions: M1 to M9 alike (9 layers), 114576 um2 of the 152768 um2 box, 0 pins outside them
   PASS partition netlist and LEF: 219 ports, 219 signal pins, 0 in one only
   PASS read-back func slow: 0 errors or warnings, 38 s, .../check/readback_func_slow.log
   PASS read-back func slow: LEF master fdeq with 977 pins for 975 ports and 2 supplies, 8 partition and macro instances linked
   PASS read-back func slow: 0 drivers unannotated, 0 partially annotated, 10 without loads left out
   PASS inputs timed for setup at slow: 588 in the database, 588 on the netlist with the views SDC, 588 through the Liberty

The ten drivers without loads are the unread ``paddr[0]`` and ``paddr[1]`` and the unconnected
``out_valid`` of the eight partitions.

Port slacks
-----------

The check times each port three ways: the database's netlist with the partition's Liberty and the
top's SPEF under the sign-off constraints (reference pins chosen by ``at_mean_arrival``), the same
netlist under the written SDC, and a wrapper that instantiates ``fdeq`` from
the set's Liberty under the written SDC. Setup is compared at SS and hold at FF, the corners at
which the SDC's port delays are resolved. ``clk``, ``pclk``, ``rst_n`` and ``presetn`` are left
out. The limit is 3 ps between the worst port slacks.

.. list-table:: Worst port slack (ps), views-1
   :header-rows: 1

   * - set
     - check
     - ports
     - database, sign-off SDC
     - netlist, written SDC
     - wrapper, Liberty
     - difference
   * - final
     - setup SS
     - inputs
     - +21.09 (err_data[127])
     - +20.55
     - +22.33
     - 1.24
   * - final
     - setup SS
     - outputs
     - +284.67 (scan_out[15])
     - +285.21
     - +285.24
     - 0.57
   * - final
     - hold FF
     - inputs
     - +20.87 (scan_in[7])
     - +20.55
     - +20.62
     - 0.33
   * - final
     - hold FF
     - outputs
     - +41.60 (prdata[7])
     - +41.60
     - +42.18
     - 0.58
   * - ECO
     - setup SS
     - inputs
     - +24.76 (err_data[39])
     - +25.64
     - +27.15
     - 2.39
   * - ECO
     - setup SS
     - outputs
     - +237.34 (scan_out[12])
     - +236.46
     - +236.46
     - 0.88
   * - ECO
     - hold FF
     - inputs
     - +18.17 (scan_in[7])
     - +17.56
     - +17.60
     - 0.61
   * - ECO
     - hold FF
     - outputs
     - +42.02 (prdata[7])
     - +42.02
     - +42.62
     - 0.60

The same port is worst in all three timings of every row. The largest difference of a single
port was 1.69 ps (in_exponent[1], setup) in the final set and 3.11 ps (scan_in[2], setup) in the
ECO set (single ports are not judged). For the ECO set's 2.39 ps at err_data[39],
``at_mean_arrival`` chose another reference register in the OpenSTA session than in the OpenROAD
session
(u_energy.pair_high_q[45]_reg against g_lane[6].u_spine_in.part_in_shift[2]_reg, 0.88 ps later),
the wrapper's ``BUFx2`` drivers on the clock port and on the data port give 2.0 ps and 0.6 ps
more slack on the Liberty's lumped pin loads than on the real nets, and the derated constraint is
1.1 ps larger than the path's own.

With derated constraints but the late output delays in the FF view, the same comparison on the
final set gave 5.1 ps for the worst output at FF and 16.1 ps at out_frame[1].

Damaged views
-------------

``scripts/tests/views_damage.sh build/exp/views_src/views/final`` read copies of the final set
back with one view damaged at a time, at SS only (372 s, 0.69 GB): a pin taken out of the LEF, a
hold buffer taken out of the netlist, the setup constraints of the worst input (err_data[127])
raised by 10 ps in the SS Liberty, a ``source`` line added to the SDC, a view removed, and the
tools off the path. Each failed with the expected line.

.. code-block:: text

   ok      python3 scripts/views_check.py build/exp/views_damage/lef_pin --work build/exp/views_damage/lef_pin_check --corners slow
           FAIL LEF signal pins: 974 for 975 ports, 1 missing, 0 extra, 0 of another direction, 0 without shapes (in_data[5])
   ok      python3 scripts/views_check.py build/exp/views_damage/netlist_cell --work build/exp/views_damage/netlist_cell_check --corners slow
           FAIL read-back func slow: 10 errors or warnings, 44 s, build/exp/views_damage/netlist_cell_check/readback_func_slow.log
           ([WARNING STA-1650] .../netlist_cell/fdeq_slow.spef line 1334582, net hold15803 not found. | ...)
   ok      python3 scripts/views_check.py build/exp/views_damage/liberty_setup --work build/exp/views_damage/liberty_setup_check --corners slow
           FAIL worst input port setup at slow: Liberty and views SDC within 8.76 ps of the database (limit 3 ps)
   ok      python3 scripts/views_check.py build/exp/views_damage/sdc_source --work build/exp/views_damage/sdc_source_check --corners slow
           FAIL build/exp/views_damage/sdc_source/fdeq_func.sdc holds a source line or a reference pin
   ok      python3 scripts/views_check.py build/exp/views_damage/missing_view --work build/exp/views_damage/missing_view_check --corners slow
           FAIL build/exp/views_damage/missing_view/fdeq_shift.sdc is missing or empty
   ok      env PATH=/nonexistent python3 scripts/views_check.py build/exp/views_src/views/final
           FAIL openroad is not on PATH
   6 passed, 0 failed

The test needs a built set and does not run in ``run_tests.sh``.

Not checked and open
--------------------

- The register files are abstracts in ``fdeq.gds`` (outline, pin shapes on the pin datatype,
  labels), because the kit has no layout of them.
- The top's GDS holds the shapes of every standard cell twice, once from the kit's GDS and once
  from the partition's GDS that the final stage merges, and ``fdeq.gds`` keeps them.
- The supply pins of the LEF also hold the edge ends of the M1, M2, M6 and M8 rails that
  ``write_abstract_lef`` writes beside the M9 straps.
- The SS and TT views carry the late output delays, so hold at SS or TT through them is optimistic
  by the early paths' advance (up to 16 ps at FF), and setup at FF through the FF view is
  optimistic by the same amount. Neither was measured at SS or TT.
- The written SDC holds the SS reference arrival on max delays and the FF one on min delays.
  Setup at FF and hold at SS through it differ from the sign-off's reference pins and were not
  compared.
- The TT corner and the shift mode were read back but their port slacks were not compared, and
  ``fdeq_part.v`` was compared with its LEF only, not timed flat with its SPEF.

Working build folder
--------------------

``make views THREADS=4`` then ran at commit f3125aa in the working build folder, which holds the
same databases (1,521 s, 1.0 GB at most). Both sets were read back with 43 of 43 items passed, and
the port slacks through the Liberty came within 1.24, 0.57, 0.33 and 0.58 ps of the database in
the final set and within 2.39, 0.88, 0.61 and 0.60 ps in the ECO set, as on the copy.

# Pierre-FDEQ

Pierre-FDEQ is the widely linear frequency-domain MIMO equalizer slice of a 400ZR-class coherent
receiver DSP. One slice owns 256 bin pairs (k, N-k) of the receiver's 8,192-point, 50%-overlap
FFT, takes one frame every 64 cycles of a 1.052 GHz clock, applies sixteen complex taps to each
bin pair (both polarizations, both bins, so skew and I/Q imbalance are absorbed), and adapts the
taps by decision-directed block LMS on error spectra returned by the slicer. It is built in ASAP7
as a top level (`fdeq`) holding eight hardened partitions (`fdeq_part`) and 48 two-port register
files.

![fdeq placed: the L outline with the frame-timing block's notch, five partitions on the lower leg and three above it](doc/images/fdeq_place.png)

**Status: not signed off.** The partition `fdeq_part` is signed off: `signoff run
signoff/fdeq_part.toml` gives SIGNOFF PASS on its routed, filled database and GDS (28 checks,
run part-route-3, figures recorded in runs/signoff.csv). The top `fdeq` has its clock tree (two levels, strip
means within 15 ps) and reached detailed routing with 3 markers left, but has no kept routed
database and no sign-off run yet (top-route-1; a second route run keeps the database). The
kit-update ECO of the partition passes 27 sign-off checks on the updated kit and fails slew on 29
pins; the top's ECO is not written. RTL freeze has not been declared.

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage`
on the RTL of commit 7e4ba28 (the CI run of that commit gave the same). Partition figures are the
sign-off command's own from run part-route-3 (the partition's RTL and flow are unchanged since commit 880b19e). Top figures
name their run (flow's own timer, commit c6bd001's flow); runs/README.rst has the table and a record of each. Figures that rest on the
register files' typical-only Liberty (with a 10% derate) or on the partition's abstract are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| bin-pair latency, second input beat to second output beat | 12 cycles | 10 | bench, every run |
| error value to its tap write | 76 cycles | 75 (cut), 74 on the grid | bench, every run |
| output frame spacing at full rate | 64 cycles | 64 | bench workload |
| coverage, lines and branches | 90% | 98.7% and 98.2% (top), 98.9% and 98.4% (partition) | `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | top 28 of 30 and 17 of 20; partition 26 of 30 and 17 of 20 | `--only mutants` |
| full sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part-route-3 |
| setup at SS, 5% OCV, 29 ps uncertainty, partition | 0 at 950 ps | +2.6 ps | part-route-3 |
| hold at FF, 8 ps uncertainty, partition | 0 | +12.7 ps | part-route-3 |
| static IR drop, partition | 1.0% | 0.49% | part-route-3 |
| power, partition, workload | | 6.40 mW | part-route-3 |
| clock skew and latency, partition | | 33 ps, 279 ps at SS | part-route-3 |
| partition cells at UPDATE_FRAMES = 4 | about 28,000 | 27,643 synthesized, 32,446 routed (fill excluded) | part-route-3 |
| partition utilization | 54% | 54% at floorplan, 59.8% routed | part-route-3 |
| top's own cells | about 14,000 | 15,609 synthesized (lanes kept apart) | top-place-3 |
| setup at SS after the clock tree, top (flow's timer) | 0 at 950 ps | -13.0 ps (one reset path), -47.5 ps at the global route | top-route-1 |
| hold at FF after the clock tree, top (flow's timer) | 0 | +8.4 ps | top-route-1 |
| clock, top: strip means, partitions with insertion | 5% of the period (47.5 ps) at port registers | 539 to 554 ps; 528 to 611 ps | top-route-1 |
| routing violations, top | 0 | 3 after detailed route | top-route-1 |
| ECO on the updated kit, partition | SIGNOFF PASS, at most 5% of instances changed | 27 checks pass; slew fails on 29 pins (330.8 ps against 320); 1.72% changed, no banned cell; setup +5.0 ps, hold +16.0 ps | eco-part-1 |
| SLVT share of cells | 35% | 9.1% partition | part-route-3 (`scripts/cell_report.py`) |
| SLVT flip-flops, latches, clock gates | none | 0 | part-route-3 |
| channels between partitions | 12 um | 9.936 um (rows), 11.88 um (middle channel) | top-place-1 |

## Open items

Listed with their figures in `signoff/pending` where a check names them, and in runs/:

- The top: a routed database, its final stage and GDS, views and the full `signoff run` are open
  (top-route-1 ended with 3 routing markers and kept no database). After the clock tree one reset
  path misses setup by 13 ps, and the repaired global route by 47.5 ps.
- The partition's ECO leaves 29 pins over the slew limit at SS, which the ECO's post-route repair
  must resize; the top's ECO stage is not written.
- The partition's setup margin of 2.6 ps on the original kit is far below the 50 ps that the
  physical plan keeps for the kit update; the ECO recovered it with 5 flavour swaps.
- Project checks that have not yet run on final databases of both levels: the scan shift through the
  top's chains, flat timing across the hierarchy, and the floorplan and cell reports on the top's
  final database (`make signoff-checks`). The partition's chains shift correctly in the scan-shift
  simulation, and the four-state reset simulation finds no unknown control output on either level.
- `make signoff` has not yet been run from a clean checkout.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-tests and regenerates the testbench cases for comparison
(`model/`), the project check scripts' own tests (`scripts/tests`), the sign-off command's
function checks on the top (`lock`, `design`, `bench`, `mutants`, `coverage`), synthesis,
floorplan and placement of `fdeq_part` with the flow's checks (unconstrained endpoints, constraints
matching nothing, illegal macros, unconnected supplies), the floorplan and scan targets
(`scripts/check_floorplan.py`), and `signoff run --early` on both levels. It takes about 18 minutes.

Flow stages are make targets per level (`make fdeq_part-final`, `make fdeq-final`, `make help`).
`make signoff` builds both levels to GDS, runs `signoff run --record` on each and then the project's
own checks (`make signoff-checks`: scan shift through every chain, the four-state reset simulation,
flat timing across the hierarchy, floorplan and cell reports). `build/` holds every result and is
not committed.

Tools the project needs, all on the machine image: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) and PDK (`$PDK_ROOT/asap7`), Icarus
Verilog and OpenSTA (`sta`) for the project's checks.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `top/`, `part/`, `common/` wrappers, `macros/` register-file models |
| `tb/` | self-checking testbench of the top |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, placement and clock scripts |
| `scripts/` | project checks that the sign-off command does not make, and the kit-update builder |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |

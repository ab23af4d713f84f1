# Pierre-FDEQ

Pierre-FDEQ is the widely linear frequency-domain MIMO equalizer slice of a 400ZR-class coherent
receiver DSP. One slice owns 256 bin pairs (k, N-k) of the receiver's 8,192-point, 50%-overlap
FFT, takes one frame every 64 cycles of a 1.052 GHz clock, applies sixteen complex taps to each
bin pair (both polarizations, both bins, so skew and I/Q imbalance are absorbed), and adapts the
taps by decision-directed block LMS on error spectra returned by the slicer. It is built in ASAP7
as a top level (`fdeq`) holding eight hardened partitions (`fdeq_part`) and 48 two-port register
files.

<img src="doc/images/fdeq_routed.png" width="600" alt="fdeq routed: the L outline with the frame-timing block's notch, five partitions on the lower leg and three above it, strips and channels between them">

**Status: not signed off.** The partition `fdeq_part` is signed off on the original kit
(`signoff run signoff/fdeq_part.toml`: SIGNOFF PASS, run part-route-3, rebuilt with the same figures
from an empty build folder at commit c869cfc in run top-route-3 and again on a new machine at commit
13b3795 in run part-route-4) and, after the late kit update, its ECO database is signed off on the
updated kit (`signoff run signoff/fdeq_part_eco.toml`: SIGNOFF PASS, 29 checks, runs eco-part-2,
top-route-3 and eco-part-3). The top `fdeq` is routed, filled and streamed to GDS. In run
top-route-5 (flow of commit e9c13e9: the clock tree's long leaves split, wider repair margins, the
repair round's route with the route stage's critical-net order) sign-off is SIGNOFF OPEN with 27
checks passing (runs/top_route_5.rst): setup, hold, slew and clock slew are met at every corner,
and open are one port register 3.0 ps beyond the port skew budget (50.5 ps against 47.5,
in_data_q[103] at the far west end of the south spine) and 6 routing markers at u_part_0's west
edge. The flow at the head of main (a single register stays on its leaf net, no M7 closure at the
partitions' edges) was run on a new machine from an empty build folder as top-route-6
(runs/top_route_6.rst). Its recorded sign-off (`signoff run signoff/fdeq.toml --record`) is
SIGNOFF FAIL with 27 checks passing, drc among them: clocks, setup (+17.2 ps) and hold (+15.9 ps)
are met at every corner and mode, the port registers within their budget (22.4 ps against
47.5), and flat timing across the hierarchy is met in both modes at SS and FF; failed is slew on
4 pins (348 ps on the worst, limit 320), whose row was added to `signoff/pending` only after the
run had started, and open are 12 routing markers, 11 of them at the partitions' west edges on nets
that the repair round made or changed. The markers at the partitions' edges are the top's main
open item.
The top's ECO on the updated kit is recorded on the top of top-route-3 (eco-top-2: SIGNOFF OPEN,
26 checks pass); no ECO of a later top has been run to its end. Each miss is listed in
`signoff/pending`.
The RTL is frozen at commit 971e2ea.

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage`
on the RTL of commit 7e4ba28 (the CI run of that commit gave the same). Partition figures are the
sign-off command's own from run part-route-3 (the partition's RTL and flow are unchanged since
commit 880b19e, and `make signoff` from a clean checkout of f11ff5a rebuilt its DEF and views byte
for byte; part-route-4, built from an empty build folder on a new machine at commit 13b3795, recorded
the same figures). ECO figures are the command's own on the updated kit. Top figures are the command's own
from run top-route-6 (the top built from synthesis with the flow of commit 13b3795 on the
partition of part-route-4; `signoff run signoff/fdeq.toml --record` in the landing that followed
commit 485953f) or the run named, unless the flow's timer is named.
runs/README.rst has the table of runs and a record of each. Figures that rest on the register
files' typical-only Liberty (with a 10% derate) or on the partition's abstract are estimates.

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
| top's own cells | about 14,000 | 15,741 synthesized (lanes kept apart), 38,125 routed (flow's count, fill and decap excluded) | top-route-6 |
| full sign-off, top | SIGNOFF PASS | FAIL: 27 checks pass, drc among them; electrical failed (4 pins, row added after the run started), routing open | top-route-6 |
| setup at SS, top | 0 at 950 ps | +17.2 ps (met at every corner and mode) | top-route-6 |
| hold, top | 0 | +15.9 ps at FF | top-route-6 |
| port registers against the mean clock arrival, top | 47.5 ps (5% of the period) | 22.4 ps (50.5 ps in top-route-5) | top-route-6 |
| slew, top | 320 ps (60 ps on clocks) | 4 pins over at SS, worst 348.1 ps; clock slew 56.5 ps | top-route-6 |
| static IR drop, top | 1.5% | 0.97% | top-route-6 |
| power, top with partitions, workload | | 59.6 mW | top-route-6 |
| routing violations, top | 0 | 12 markers, 11 at the west edges of u_part_0 and u_part_2 | top-route-6 |
| ECO on the updated kit, partition | SIGNOFF PASS, at most 5% of instances changed | SIGNOFF PASS, 29 checks; 2.15% changed, no banned cell; setup +6.6 ps, hold +14.7 ps | eco-part-2, eco-part-3 (same figures) |
| ECO on the updated kit, top | SIGNOFF PASS, at most 5% of instances changed | OPEN: 26 checks pass; setup -23.0 ps (8 endpoints), hold met, slew 1.414 ns on 109 pins, port skew met, clock slew 74.9 ps at TT, IR 0.93%, 1 marker; 1.16% changed (command's count), no banned cell | eco-top-2 |
| SLVT share of cells | 35% | 9.1% partition, 9.3% after its ECO, 2.5% top | top-route-3 and top-route-5 (`scripts/cell_report.py`) |
| SLVT flip-flops, latches, clock gates | none | 0 | part-route-3 |
| channels between partitions | 12 um | 9.936 um (lower row), 6.48 um (upper row), 11.88 um (middle channel) | top-route-4 (`scripts/check_floorplan.py`) |

## Open items

Listed with their figures in `signoff/pending` where a check names them, and in runs/:

- The top (run top-route-6, runs/top_route_6.rst): 12 routing markers. The route stage left 1
  (an M7 spacing miss of a clock net to a VSS strap); the repair round's detailed router left 12,
  11 at the west edges of u_part_0 and u_part_2 (M6 shorts and spacing with the keep-out, and
  one via stack from M2 to M6 inside u_part_2's outline), all on nets that the round made or
  changed, and its second routing of the marker nets left the same 12. Earlier rounds at these
  edges left 0, 8 and 17 (top-route-5). The markers at the partitions' edges are not solved; a
  full global route in the repair round, in place of the incremental one, has not been tried to
  its end.
- The top's slew: 4 pins over 320 ps at SS in top-route-6 (worst wire15622/A, 348.1 ps), on nets
  that the repair round routed again after repairing them. The run's recorded verdict is FAIL
  because that row was added to `signoff/pending` only after the run had started.
- The route stage and the repair round of the top each peak at about 38 GB: with an 11 GB job
  beside it, top-route-6's first repair round was killed by the machine's out-of-memory handler.
- A closing round for top-route-4's misses was tried and is not in the flow
  (runs/top_route_4.rst): a wide rule on the long clock leaves brought `Rect Only` violations on
  M4 and M5. The leaves are now split by the tree stage instead.
- The top's ECO on the updated kit: eco-top-2 (runs/eco_top_2.rst) ran on the top of top-route-3
  and keeps its detours (setup -23.0 ps, slew on 109 pins, clock slew 74.9 ps, 1 marker). An ECO
  of the top of top-route-4 with the wide clock rule (eco-top-3, runs/eco_top_3.rst) ended its
  detailed routing with 286 `Rect Only` markers on the 12 widened nets and was stopped; the rule
  is out of the ECO script again.
- The partition's setup margin of 2.6 ps on the original kit is far below the 50 ps that the
  physical plan keeps for the kit update; its ECO met timing with 5 flavour swaps.
- Project checks on the final database of top-route-6: flat timing across the hierarchy (12
  items, both modes at SS and FF), the reset simulation, the cell report and the floorplan check
  pass; the scan shift was not run on its netlists (it passed every chain of top-route-5's).
- `make signoff` has not run to its end in one piece; runs top-route-3 to top-route-6 took its
  steps one at a time.

## RTL freeze

The RTL of both levels is frozen at commit 971e2ea. A later RTL change needs a reason from a
report, a review or a failing test, and goes into the commit message that makes it.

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
`make signoff` builds both levels to GDS, runs `signoff run --record` on each, then the late
kit update: the kit builder (`make eco-kit`), the partition's ECO (`make fdeq_part-eco`), its views
and the top's ECO (`make fdeq-eco`), each with its own sign-off configuration
(`signoff/fdeq_part_eco.toml`, `signoff/fdeq_eco.toml`), and last the project's own checks
(`make signoff-checks`: scan shift through every chain, the four-state reset simulation, flat
timing across the hierarchy, floorplan and cell reports). Results repeat exactly at a fixed thread
count (`THREADS`: 8 for the recorded runs of the partition, whose figures 14 threads repeated in
part-route-4, and 12 for the top in runs top-route-3 to top-route-6). It runs for hours, and the
top's route stage and repair round each take about 38 GB at their peak (top-route-6), so nothing
large may run beside them on a 48 GB machine. `build/` holds every result and is not committed.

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

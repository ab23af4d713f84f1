# Pierre-FDEQ

Pierre-FDEQ is the widely linear frequency-domain MIMO equalizer slice of a 400ZR-class coherent
receiver DSP. One slice owns 256 bin pairs (k, N-k) of the receiver's 8,192-point, 50%-overlap
FFT, takes one frame every 64 cycles of a 1.052 GHz clock, applies sixteen complex taps to each
bin pair (both polarizations, both bins, so skew and I/Q imbalance are absorbed), and adapts the
taps by decision-directed block LMS on error spectra returned by the slicer. It is built in ASAP7
as a top level (`fdeq`) holding eight hardened partitions (`fdeq_part`) and 48 two-port register
files.

<img src="doc/images/fdeq_routed.png" width="600" alt="fdeq routed: the L outline with the frame-timing block's notch, five partitions on the lower leg and three above it, strips and channels between them">

**Status: both levels signed off on the original kit, rebuilt by `make signoff` in one piece; both levels' ECOs on the updated kit signed off.**
The partition `fdeq_part` is signed off on the original kit
(`signoff run signoff/fdeq_part.toml`: SIGNOFF PASS, run part-route-3, rebuilt with the same figures
from an empty build folder at commit c869cfc in run top-route-3 and again on a new machine at commit
13b3795 in run part-route-4) and, after the late kit update, its ECO database is signed off on the
updated kit (`signoff run signoff/fdeq_part_eco.toml`: SIGNOFF PASS, 29 checks, runs eco-part-2,
top-route-3 and eco-part-3). The top `fdeq` is signed off on the original kit in run top-route-7
(runs/top_route_7.rst): `signoff run signoff/fdeq.toml --record` gave SIGNOFF PASS with 29 checks,
setup +5.6 ps and hold +5.6 ps at every corner and mode, no slew miss, clock slew 39.3 ps, port
registers 21.0 ps from the mean arrival (budget 47.5), no routing or DRC violation, IR 0.96%. That
run's repair round lays out every net again in a full global route with M7 closed inside the
partitions' edges, repairs slew on estimates at M2's resistance, and a closing stage of flavour
swaps on the routed database mends the last setup and hold misses. The project's checks pass on
the same databases and netlists: flat timing across the hierarchy in both modes at SS and FF, the
scan shift through all 19 chains, the four-state reset simulation, the cell report and the
floorplan check.
`make signoff` ran in one piece from a clean checkout in run make-signoff-1
(runs/make_signoff_1.rst, `make signoff THREADS=12` at commit d8dbdac, with the top ECO's script
of 7ccc1a2): it rebuilt both levels' routed and final databases and the partition's ECO database byte for byte to those of
top-route-7 and eco-part-3 (the top's clock-stage database differs in its bytes only),
and its recorded sign-off runs gave SIGNOFF PASS on `fdeq_part`, `fdeq` and `fdeq_part_eco` with
the same figures.
The top's ECO on the updated kit is signed off in run eco-top-5 (runs/eco_top_5.rst, third run,
`make fdeq-eco THREADS=12` at commit c8b0dbf on top-route-7's top and eco-part-3's partition):
`signoff run signoff/fdeq_eco.toml --record` gave SIGNOFF PASS with 30 checks, setup +6.0 ps and
hold +15.1 ps at every corner and mode, worst slew 307.4 ps (limit 320), clock slew 37.3 ps, port
registers 19.6 ps from the mean arrival, IR 0.97%, no routing or DRC violation, 0.83% of
instances changed by the command's count (limit 5%), no banned cell. Against make-signoff-1's top ECO (SIGNOFF FAIL: 5 routing
markers, one test_mode pin at 326 ps) the script now repairs the test nets a second time with a
100 um wire limit, keeps only the V5 and V6 via keep-outs beside the west and east edges, locks
flavour-swapped cells for legalization, and takes its routing keep-outs out of the database after
routing. `make fdeq-eco` at commit 970a191 in make-signoff-1's clean-checkout build folder rebuilt
its database, DEF and netlist byte for byte (its GDS is the same layout); `make signoff` has not
run in one piece with this ECO script.
The RTL is frozen at commit 971e2ea.

<img src="doc/images/fdeq_eco_routed.png" width="600" alt="fdeq after its ECO on the updated kit (eco-top-5): the same floorplan and wiring, drawn from the ECO's routed database">

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage`
on the RTL of commit 7e4ba28 (the CI run of that commit gave the same). Partition figures are the
sign-off command's own from run part-route-3 (the partition's RTL and flow are unchanged since
commit 880b19e, and `make signoff` from a clean checkout of f11ff5a rebuilt its DEF and views byte
for byte; part-route-4, built from an empty build folder on a new machine at commit 13b3795, recorded
the same figures). ECO figures are the command's own on the updated kit. Top figures are the command's own
from run top-route-7 (top-route-6's routed top, whose stages up to routing are those of commit
13b3795, with the repair round of commit 2594513 and the closing stage of commit b5bdb4c, on the
partition of part-route-4; `signoff run signoff/fdeq.toml --record` at commit b5bdb4c; `make
signoff` from a clean checkout of d8dbdac rebuilt it byte for byte and its sign-off gave the same
figures in make-signoff-1) or the run named, unless the flow's timer is named.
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
| top's own cells | about 14,000 | 15,741 synthesized (lanes kept apart), 38,413 routed (flow's count, fill and decap excluded) | top-route-7 |
| full sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-route-7 |
| setup at SS, top | 0 at 950 ps | +5.6 ps (met at every corner and mode) | top-route-7 |
| hold, top | 0 | +5.6 ps at FF, +8.3 ps at SS | top-route-7 |
| port registers against the mean clock arrival, top | 47.5 ps (5% of the period) | 21.0 ps | top-route-7 |
| slew, top | 320 ps (60 ps on clocks) | worst 289.5 ps at SS; clock slew 39.3 ps at TT | top-route-7 |
| static IR drop, top | 1.5% | 0.96% | top-route-7 |
| power, top with partitions, workload | | 59.5 mW | top-route-7 |
| routing violations, top | 0 | 0 (router and DRC deck) | top-route-7 |
| ECO on the updated kit, partition | SIGNOFF PASS, at most 5% of instances changed | SIGNOFF PASS, 29 checks; 2.15% changed, no banned cell; setup +6.6 ps, hold +14.7 ps | eco-part-2, eco-part-3 (same figures) |
| ECO on the updated kit, top | SIGNOFF PASS, at most 5% of instances changed | SIGNOFF PASS, 30 checks; 0.83% changed (command's count), no banned cell; setup +6.0 ps, hold +15.1 ps; worst slew 307.4 ps | eco-top-5 (make-signoff-1: FAIL, 5 markers and 1 slew pin) |
| SLVT share of cells | 35% | 9.1% partition, 9.3% after its ECO, 2.5% top | top-route-3 and top-route-5 (`scripts/cell_report.py`) |
| SLVT flip-flops, latches, clock gates | none | 0 | part-route-3 |
| channels between partitions | 12 um | 9.936 um (lower row), 6.48 um (upper row), 11.88 um (middle channel) | top-route-4 (`scripts/check_floorplan.py`) |

## Open items

`signoff/pending` is empty: no sign-off check fails at any level in the recorded runs named above. Open items, with their runs in runs/:

- `make signoff` has not run in one piece with the top ECO's script of c8b0dbf (make-signoff-1
  ran the older script, SIGNOFF FAIL on the top ECO); its ECO stage alone rebuilt eco-top-5's
  database byte for byte in that run's clean-checkout build folder.
- The top ECO's routing keep-outs are taken out after routing, so the detailed router's own
  count (1 marker in eco-top-5, a V6 cut abutting a band) is judged with them and the sign-off's
  routing and DRC checks without them. The detailed router does not treat cut-layer keep-outs as
  hard (make-signoff-1 put V2 and V4 cuts inside them).
- In the ECO, slews queried in the same session right after `repair_design` came out as before
  it, so the test-net repair reports only the slews before it and the cells it added
  (flow/fdeq/test_nets.tcl); the routed slews are the sign-off's.
- The repair round's routed timing differs from the timing it repaired on by up to about 20 ps
  either way, since its full global route may lay any net on another layer (top-route-7: +11.0 ps
  before routing, -11.0 ps after). The closing stage mends a few picoseconds by flavour swaps;
  larger drifts would need another round.
- The top's sign-off margins are thin: setup +5.6 ps and hold +5.6 ps (top-route-7), and setup
  +6.0 ps after its ECO on the updated kit (eco-top-5).
- The top's repair round repairs slew with the test inputs held constant, as the functional
  constraints hold them, and the repair leaves constant nets alone, so the nets of scan_en and
  test_mode are not repaired there. In top-route-7 they stayed within the limit (worst slew of
  the top at an SE pin, 289.5 ps at SS); the ECO frees them for its slew repair (eco-top-4).
- The route stage of the top peaks at about 38 GB (top-route-6), so nothing large may run beside
  it on a 48 GB machine; the repair round now peaks at 22.4 GB (top-route-7).
- A wide clock rule (twice the width on M4 to M7) breaks the kit's rectangle-only rule
  (runs/top_route_4.rst, runs/eco_top_3.rst); the far-register clock nets carry twice the spacing
  only.
- The partition's setup margin of 2.6 ps on the original kit is far below the 50 ps that the
  physical plan keeps for the kit update; its ECO met timing with 5 flavour swaps.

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
timing across the hierarchy, floorplan and cell reports). The partition's ECO runs beside the
sign-off runs of both levels and the project's checks beside the top ECO's sign-off run, while the
top's route and ECO stages run alone. Results repeat exactly at a fixed thread
count (`THREADS`: 8 for the recorded runs of the partition, whose figures 14 threads repeated in
part-route-4, and 12 for the top in runs top-route-3 to top-route-7). It runs for hours, and the
top's route stage takes about 38 GB at its peak (top-route-6), so nothing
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

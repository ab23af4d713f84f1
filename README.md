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
from an empty build folder at commit c869cfc in run top-route-3) and, after the late kit update, its
ECO database is signed off on the updated kit (`signoff run signoff/fdeq_part_eco.toml`: SIGNOFF
PASS, 29 checks, runs eco-part-2 and top-route-3). The top `fdeq` is routed, filled and streamed to
GDS. In run top-route-4 (commit bb44433: the partitions opened to the global router on M7 and a
taller south spine) the router no longer detours, setup is met at every corner, and sign-off
is SIGNOFF OPEN with 25 checks passing (drc among them; runs/top_route_4.rst), leaving hold (-1.5 ps on one scan input), slew on
2 pins (354 ps), clock slew (71.7 ps at TT on 3 pins), port skew on one register (48.9 ps against
47.5) and 1 routing marker open. The top's ECO on the updated kit is recorded on the top of
top-route-3 (eco-top-2: SIGNOFF OPEN, 26 checks pass); the ECO of the top of top-route-4
(eco-top-3) was stopped after detailed routing. Each miss is listed in `signoff/pending`.
The RTL is frozen at commit 971e2ea.

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage`
on the RTL of commit 7e4ba28 (the CI run of that commit gave the same). Partition figures are the
sign-off command's own from run part-route-3 (the partition's RTL and flow are unchanged since
commit 880b19e, and `make signoff` from a clean checkout of f11ff5a rebuilt its DEF and views byte
for byte). ECO figures are the command's own on the updated kit. Top figures are the command's own
from run top-route-4 (commit bb44433, the top rebuilt from its floorplan on the partition of
top-route-3; `signoff run signoff/fdeq.toml --record` at commit 22f5660, whose flow files for the
top are those of bb44433) or the run named, unless the flow's timer is named.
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
| top's own cells | about 14,000 | 15,741 synthesized (lanes kept apart), 38,446 routed (flow's count, fill and decap excluded) | top-route-4 |
| full sign-off, top | SIGNOFF PASS | OPEN: 25 checks pass, drc among them; slack, electrical, clocks and routing open | top-route-4 |
| setup at SS, top | 0 at 950 ps | met at every corner; +13.7 ps on the flow's timer (-88.5 ps in top-route-3) | top-route-4 |
| hold, top | 0 | -1.5 ps at FF on scan_in[6] into u_part_3 | top-route-4 |
| port registers against the mean clock arrival, top | 47.5 ps (5% of the period) | 48.9 ps on 1 of 851 (in_data_q[103], on a 152 um leaf of the south tree); met in top-route-3 | top-route-4 |
| slew, top | 320 ps (60 ps on clocks) | 354 ps on 2 pins (1.256 ns on 156 in top-route-3); clock 71.7 ps at TT on 3 pins | top-route-4 |
| static IR drop, top | 1.5% | pass (0.92% on VSS, 0.47% on VDD in top-route-3) | top-route-4 |
| power, top with partitions, workload | | 60.0 mW | top-route-4 |
| routing violations, top | 0 | 1 marker (M6 short at u_part_2's west edge) | top-route-4 |
| ECO on the updated kit, partition | SIGNOFF PASS, at most 5% of instances changed | SIGNOFF PASS, 29 checks; 2.15% changed, no banned cell; setup +6.6 ps, hold +14.7 ps | eco-part-2 |
| ECO on the updated kit, top | SIGNOFF PASS, at most 5% of instances changed | OPEN: 26 checks pass; setup -23.0 ps (8 endpoints), hold met, slew 1.414 ns on 109 pins, port skew met, clock slew 74.9 ps at TT, IR 0.93%, 1 marker; 1.16% changed (command's count), no banned cell | eco-top-2 |
| SLVT share of cells | 35% | 9.1% partition, 9.3% after its ECO, 2.4% top | top-route-3 and top-route-4 (`scripts/cell_report.py`) |
| SLVT flip-flops, latches, clock gates | none | 0 | part-route-3 |
| channels between partitions | 12 um | 9.936 um (lower row), 6.48 um (upper row), 11.88 um (middle channel) | top-route-4 (`scripts/check_floorplan.py`) |

## Open items

Listed with their figures in `signoff/pending` where a check names them, and in runs/:

- The top (run top-route-4, runs/top_route_4.rst): hold -1.5 ps at FF on scan_in[6] into
  u_part_3's chain; slew on 2 repeater inputs (354 and 326 ps); clock slew 71.7 ps at TT on 3
  registers of the south tree, whose leaves drive 8 to 19 registers over 72 to 156 um, and the
  same leaves put one port register 1.4 ps beyond the port skew budget; 1 routing marker (an M6
  short at u_part_2's west edge). Sign-off: SIGNOFF OPEN, 25 checks pass. The detours of top-route-3 are gone: OpenROAD's global router gave the partitions'
  BLOCK master no M7 capacity, so no wire could cross a partition in the global route; each
  global route now types the master CORE for the call, and the south spine is 17.82 um high.
  Next: the south strip's clock leaves (the tree builder's 40 um clusters do not reach these
  registers, which hang on level-3 nets), hold to a wider margin on the scan inputs, and the
  marker's net, in a closing round that routes every net again as the repair round does.
- A closing round for these misses was tried and is not in the flow (runs/top_route_4.rst):
  a wide rule on the long clock leaves brought `Rect Only` violations on M4 and M5.
- The top's ECO on the updated kit: eco-top-2 (runs/eco_top_2.rst) ran on the top of top-route-3
  and keeps its detours (setup -23.0 ps, slew on 109 pins, clock slew 74.9 ps, 1 marker). An ECO
  of the top of top-route-4 with the wide clock rule (eco-top-3, runs/eco_top_3.rst) ended its
  detailed routing with 286 `Rect Only` markers on the 12 widened nets and was stopped; the rule
  is out of the ECO script again.
- The partition's setup margin of 2.6 ps on the original kit is far below the 50 ps that the
  physical plan keeps for the kit update; its ECO met timing with 5 flavour swaps.
- Project checks on the final databases of top-route-4: the scan shift through every chain, the
  reset simulation, the floorplan check and the cell report pass; flat timing meets setup and
  misses hold by 4.0 ps at FF on the same scan input as sign-off.
- `make signoff` has not run to its end in one piece; runs top-route-3 and top-route-4 took its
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
count (`THREADS`: 8 for the recorded runs of the partition, 12 for the top in runs top-route-3 and top-route-4). It
runs for hours. `build/` holds every result and is not committed.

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

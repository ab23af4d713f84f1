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
GDS. In run top-route-3 (commit c869cfc) it is SIGNOFF OPEN: 25 of its sign-off checks pass,
static IR drop (0.92%) and port skew among them; setup (-88.5 ps on 7 endpoints), hold
(-1.0 ps on one scan input), slew on nets that the router detours around the partitions (156
pins), clock slew (72.0 ps at TT on 12 pins) and 3 routing markers stay open. Its ECO on the
updated kit (run eco-top-2, on that top) has setup -23.0 ps on 8 endpoints, hold, IR drop and
port skew met, and slew (109 pins), clock slew (74.9 ps) and 1 marker open. Each miss is listed
in `signoff/pending`.
The RTL is frozen at commit 971e2ea.

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench,mutants,coverage`
on the RTL of commit 7e4ba28 (the CI run of that commit gave the same). Partition figures are the
sign-off command's own from run part-route-3 (the partition's RTL and flow are unchanged since
commit 880b19e, and `make signoff` from a clean checkout of f11ff5a rebuilt its DEF and views byte
for byte). ECO figures are the command's own on the updated kit. Top figures are the command's own
from run top-route-3 (commit c869cfc, both levels built from an empty build folder) or the run
named, unless the flow's timer is named.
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
| top's own cells | about 14,000 | 15,741 synthesized (lanes kept apart), 37,905 routed (flow's count, fill and decap excluded) | top-route-3 |
| full sign-off, top | SIGNOFF PASS | OPEN: 25 checks pass; slack, electrical, clocks and routing open | top-route-3 |
| setup at SS, top | 0 at 950 ps | -88.5 ps (7 endpoints); -135.0 ps (30) before the repair round (flow's timer) | top-route-3 |
| hold, top | 0 | -1.0 ps at FF on scan_in[9] into u_part_4; -3.1 ps in flat timing | top-route-3 |
| port registers against the mean clock arrival, top | 47.5 ps (5% of the period) | met (71.3 ps in top-repair-1) | top-route-3 |
| slew, top | 320 ps (60 ps on clocks) | 1.256 ns on 156 pins; clock 72.0 ps at TT on 12 pins | top-route-3 |
| static IR drop, top | 1.5% | 0.92% on VSS, 0.47% on VDD | top-route-3 |
| power, top with partitions, workload | | 59.6 mW | top-route-3 |
| routing violations, top | 0 | 3 markers at u_part_0's west edge | top-route-3 |
| ECO on the updated kit, partition | SIGNOFF PASS, at most 5% of instances changed | SIGNOFF PASS, 29 checks; 2.15% changed, no banned cell; setup +6.6 ps, hold +14.7 ps | eco-part-2 |
| ECO on the updated kit, top | SIGNOFF PASS, at most 5% of instances changed | OPEN: 26 checks pass; setup -23.0 ps (8 endpoints), hold met, slew 1.414 ns on 109 pins, port skew met, clock slew 74.9 ps at TT, IR 0.93%, 1 marker; 1.16% changed (command's count), no banned cell | eco-top-2 |
| SLVT share of cells | 35% | 9.1% partition, 9.3% after its ECO, 2.7% top | top-route-3 (`scripts/cell_report.py`) |
| SLVT flip-flops, latches, clock gates | none | 0 | part-route-3 |
| channels between partitions | 12 um | 9.936 um (rows), 11.88 um (middle channel) | top-place-1 |

## Open items

Listed with their figures in `signoff/pending` where a check names them, and in runs/:

- The top's routing detours (run top-route-3, runs/top_route_3.rst). The top has no horizontal
  layer over a partition (M1 to M6 are the partition's, M7 runs vertically, M8 and M9 carry the
  supply), so when the south spine's or the middle channel's gcells fill, the router takes a net
  over a partition on M7 and along the other strip: routed lengths reach 12 times the pins' half
  perimeter. These nets give the slew misses (156 pins, worst 1.256 ns) and the setup misses
  (-88.5 ps, the step register of the north strip into lanes 3 and 4 and the error bus into
  lane 4). The repair round buffers by the pins' Steiner trees and adds nothing on them. The next
  run needs more horizontal tracks in the two strips, the step and relay registers nearer their
  lanes, and a slew repair that reads the global route; each can be judged at global route.
- Clock slew 72.0 ps at TT on 12 pins (limit 60 ps), on the spine_out registers of lane 2; port
  skew and IR drop are met since commit c869cfc.
- Hold: -1.0 ps at FF from scan_in[9] into u_part_4's scan chain (-3.1 ps in flat timing, with
  scan_in[8] at -2.0 ps).
- 3 routing markers: M2 and M4 spacing to u_part_0's obstruction at its west edge.
- The top's ECO on the updated kit (eco-top-2, runs/eco_top_2.rst) runs on the top of
  top-route-3 and keeps its detours: slew on 109 pins and setup -23.0 ps on 8 endpoints stay
  open, after flavour swaps took setup from -105.8 ps.
- The partition's setup margin of 2.6 ps on the original kit is far below the 50 ps that the
  physical plan keeps for the kit update; its ECO met timing with 5 flavour swaps.
- Project checks on the final databases of top-route-3: the scan shift passes through every chain
  of both levels, the reset simulation, the floorplan check and the cell reports pass, and flat
  timing misses setup by 88.5 ps and hold by 3.1 ps at FF in the functional mode.
- `make signoff` has not run to its end in one piece. Run top-route-3 took its steps one at a
  time from an empty build folder at commit c869cfc (both levels to GDS, both sign-off runs with
  `--record`, the partition's ECO and its sign-off, the project's checks, the top's ECO and its
  sign-off).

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
count (`THREADS`: 8 for the recorded runs of the partition, 12 for the top in run top-route-3). It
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

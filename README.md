# Pierre-FDEQ

Pierre-FDEQ is the widely linear frequency-domain MIMO equalizer slice of a 400ZR-class coherent
receiver DSP. One slice owns 256 bin pairs (k, N-k) of the receiver's 8,192-point, 50%-overlap
FFT, takes one frame every 64 cycles of a 1.052 GHz clock, applies sixteen complex taps to each
bin pair (both polarizations, both bins, so skew and I/Q imbalance are absorbed), and adapts the
taps by decision-directed block LMS on error spectra returned by the slicer. It is built in ASAP7
as a top level (`fdeq`) holding eight hardened partitions (`fdeq_part`) and 48 two-port register
files.

![fdeq placed: the L outline with the frame-timing block's notch, five partitions on the lower leg and three above it](doc/images/fdeq_place.png)

**Status: not signed off.** The RTL, testbench, reference model, constraints and flow are at full
size. The partition has been taken to a routed, filled database and GDS, and its first full
`signoff run` passes all but three checks; the top is placed on the partition's placed abstract.
The top's clock tree and routing, its full `signoff run` and the kit-update ECO are open (see "Open items" below). RTL freeze
has not been declared.

<img src="doc/images/fdeq_part_routed.png" width="300" alt="fdeq_part routed: register-file columns on the west and east edges, pins on the south edge">

## Targets and measured results

Function figures come from `signoff run signoff/fdeq.toml --only lock,design,bench` at commit
6f8abfd. Physical figures come from the runs named in the last column (runs/README.rst has the
table and a record of each); they are the flow's own timer, not sign-off, and rest on the register
files' typical-only Liberty with a 10% derate, so they are estimates. part-route-1 ran on the
partition RTL of a state shortly before 6f8abfd (the gradient unit changed once since).

| target | limit | measured | run |
|---|---|---|---|
| bin-pair latency, second input beat to second output beat | 12 cycles | 10 | bench, every run |
| error value to its tap write | 76 cycles | 75 (cut), 74 on the grid | bench, every run |
| output frame spacing at full rate | 64 cycles | 64 | bench workload |
| core clock at SS, 5% OCV, 29 ps setup uncertainty, partition | 950 ps | +3.2 ps routed; sign-off slack check passes | part-route-2 |
| hold at FF, 8 ps uncertainty, partition | 0 | +14.6 ps | part-route-2 |
| static IR drop, partition | 1.0% | 0.39% | part-route-2 (sign-off ir) |
| full sign-off, partition | SIGNOFF PASS | 24 checks pass; mutants, rtl and record fail | part-route-2 |
| core clock, top | 950 ps | +3.2 ps placed (ideal clocks); -537 ps at a trial global route | top-place-1 |
| routing violations, partition | 0 | 0 | part-route-1 |
| partition cells at UPDATE_FRAMES = 4 | about 28,000 | 27,602 synthesized, 29,265 placed | part-place-2 |
| core clock at placement, partition | 950 ps | +18.7 ps placed, -49.8 ps at a global-route estimate | part-place-2 |
| top's own cells | about 14,000 | 14,823 synthesized | top-place-1 |
| SLVT share of cells | 35% | 15.2% partition, 2.2% top | part-route-1, top-place-1 |
| SLVT flip-flops, latches, clock gates | none planned | 0 | part-route-1 |
| partition utilization | 54% | 54% at floorplan, 58.6% after repair | part-route-1 |
| channels between partitions | 12 um | 9.936 um (rows), 11.88 um (middle channel) | top-place-1 |
| static IR drop, top | 1.5% | not measured | |
| coverage, lines and branches | 90% | 98.9% of lines, 98.5% of branches | `signoff run --only coverage` on the RTL of HEAD |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 control | `signoff run --only mutants` on the RTL of HEAD |

## Open items

Listed with their figures in `signoff/pending` where a check names them, and in runs/:

- The partition's first full `signoff run` (part-route-2) passes 24 checks and fails mutants (25 of 30
  at that level), rtl (99 registers not paired with the RTL, cause not found) and record. The top
  has had no full run.
- Top level: the lanes' tap-read returns are selected across the die in one cycle (-537 ps at a
  trial global route, and congestion in the middle channel); the RTL fix (ORed returns along the
  spines) is known and not made. The top's clock tree needs the partition's post-tree views.
- The scan-shift simulation, the four-state reset simulation and flat timing are not
  written yet.
- The late kit update (banned cells, raised wire capacitance) has its kit builder
  (`scripts/eco_kit.py`) but no ECO run yet.
- The flow now writes the partition's abstract from its final database, but the top was placed on
  views of the placed partition and has not been placed again.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-tests and regenerates the testbench cases for comparison
(`model/`), the project check scripts' own tests (`scripts/tests`), the sign-off command's
function checks on the top (`lock`, `design`, `bench`, `mutants`), synthesis, floorplan and
placement of `fdeq_part` with the flow's checks (unconstrained endpoints, constraints matching
nothing, illegal macros, unconnected supplies), the floorplan and scan targets
(`scripts/check_floorplan.py`), and `signoff run --early` on both levels.

Flow stages are make targets per level (`make fdeq_part-place`, `make fdeq-place`,
`make help`). `build/` holds every result and is not committed.

Tools the project needs, all on the machine image: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) and PDK (`$PDK_ROOT/asap7`).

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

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
size. The partition is placed and its clock tree built; the top is placed on the partition's
abstract. Routing, GDS, the full `signoff run` at both levels and the kit-update ECO are open (see
"Open items" below).

## Targets and measured results

Figures come from commit FIGURES_COMMIT (runs named in the last column; runs/README.rst has the
run table).

| target | limit | measured | run |
|---|---|---|---|
TARGET_ROWS

## Open items

OPEN_ITEMS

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

# Pierre-FDEQ

Pierre-FDEQ is the widely linear frequency-domain MIMO equalizer slice of a 400ZR-class coherent
receiver DSP. One slice owns 256 bin pairs (k, N-k) of the receiver's 8,192-point, 50%-overlap
FFT, takes one frame every 64 cycles of a 1.052 GHz clock, applies sixteen complex taps to each
bin pair (both polarizations, both bins, so skew and I/Q imbalance are absorbed), and adapts the
taps by decision-directed block LMS on error spectra returned by the slicer. It is built in ASAP7
as a top level (`fdeq`, an L in a 616 x 248 um box) holding eight hardened partitions
(`fdeq_part`) and 48 two-port register files, and it was carried through a late kit update by an
ECO at each level.

<img src="doc/images/fdeq_routed.png" width="480" alt="fdeq routed: the L outline with the frame-timing block's notch, five partitions on the lower leg and three above it">

## Targets and results

Sign-off figures are the `signoff` command's own from the recorded runs of power-1 (commit
1c27651): `fdeq_part` and `fdeq` on the original kit, `fdeq_part_eco` and `fdeq_eco` on the
updated kit, on the databases of part-route-3, top-route-7, eco-part-3 and eco-top-5. Cell shares
come from `scripts/cell_report.py` on the same databases. runs/ holds the run table and each
record.

| target | limit | partition | top | partition ECO | top ECO |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup at SS 0.63 V 100 C, 5% OCV, 29 ps uncertainty | 0 at 950 ps | +2.6 ps | +5.6 ps | +6.6 ps | +6.0 ps |
| hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 | +12.7 ps | +5.6 ps | +14.7 ps | +15.1 ps |
| modes | functional and scan shift (200 MHz) | both met | both met | both met | both met |
| port budgets: input spectra, error spectra, output spectra, APB | 380, 475, 380 ps; 5 ns | 400 ps budgets in and out | met | 400 ps budgets | met |
| port registers from the mean clock arrival | 47.5 ps | 12.1 ps | 21.0 ps | 13.2 ps | 20.2 ps |
| worst slew (clock slew) | 320 ps (60 ps) | 294.6 ps (30.3 ps) | 303.3 ps (39.3 ps) | 256.2 ps (35.6 ps) | 307.4 ps (37.3 ps) |
| static IR drop, VDD and VSS | 1.0% partition, 1.5% top | 0.49%, 0.45% | 1.08%, 1.38% | 0.49%, 0.45% | 1.08%, 1.39% |
| IR drop of both levels added, VDD and VSS | 2.5% | | 1.57%, 1.83% | | 1.57%, 1.83% |
| power in the workload, register files at their specified power | | 19.00 mW | 160.35 mW (block) | 19.06 mW | 160.95 mW (block) |
| placed cells (no fill, decap or tap) | about 28,000, 14,000, 238,000 | 31,188 | 29,973; 279,477 in all | 31,456 | 30,156; 281,804 in all |
| register files | 48 | 6 | 48 in all | 6 | 48 in all |
| partition utilization | 54% | 54% at floorplan, 59.8% placed | | 60.0% | |
| channels between partitions | 12 um | | 9.9 um lower row, 6.5 um upper row, 11.9 um between rows | | |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | no net above M6 | no signal net above M7 | no net above M6 | no signal net above M7 |
| SLVT share of cells | 35% | 9.1% | 2.5% | 9.3% | 2.6% |
| instances changed by the ECO | 5% | | | 2.15% | 0.83% |
| banned cells after the ECO | 0 | | | 0 | 0 |
| bin-pair latency, last beat in to last beat out | 12 cycles | | 10 | | |
| error value to its taps | 76 cycles | | 75 at most | | |
| output frame spacing at full rate | 64 cycles | | 64 | | |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 28 of 30, 18 of 20 | | |
| coverage, lines and branches | 90% | 98.9%, 98.4% | 98.7%, 98.2% | | |

The partition's port budgets are its own (400 ps in and out, from the top's floorplan); the top
is timed with the specification's. Mutant figures are from `signoff run --only mutants` at commit
691d0f6, whose testbench catches two survivors more than the one of the recorded runs
(doc/verification.rst, Mutation testing). The register files' power and everything that rests on
their typical-only Liberty (derated by 10% at sign-off) are estimates.

## Status

All four configurations are SIGNOFF PASS in the recorded runs of power-1, with the limits that
add the register files' specified power to the IR analysis and hold each level to its frozen
outline. The top's bumps of the chip's supply array now lie on the crossings of their rail's M8
and M9 straps (runs/power_1.rst); the grid and every database are unchanged. The project's own
checks passed on these databases in make-signoff-1 and the runs named in the records: scan shift
through all 19 chains, the four-state reset simulation, flat timing across the hierarchy in both
modes at SS and FF, the floorplan check, and the cell report with its banned-cell and change
counts. On the ECO netlists the scan shift passes through every chain and flat timing gives setup
+6.0 ps at SS and hold +12.5 ps at FF (runs/eco_checks_1.rst); `make signoff-checks` now runs
both. Those databases were built from the RTL of commit 971e2ea.

The RTL has changed since then, and its layout is not signed off yet. Commits ce86110 and
ef05abc mend tap reads under frames cut by the next first beat: with a beat on every edge the
filter read every tap macro on every edge, so a read of a word at a slot that no frame reached
never got the read port and held `pready` low. The tap bank now keeps a copy of word 0 of each
macro, and a waiting read takes its macro's read port on the edge after a frame's first beat while
the filter and the gradient unit read the copy (specification, Tap access). The testbench's case
`cutreads` fails on the RTL before the mend and passes on it, and `gridreads` fails when the
copy does not take the updates of word 0. The copy adds 209 um2 to the partition's synthesized
4,910 um2. The partition keeps its frozen outline, so its utilization rises from 53.6% to 55.9%
at floorplan and from 56.6% to 59.0% at placement (release-2's reports), above the floorplan
check's band of 50 to 58% around the 54% target. The change is in the partition, so both levels,
both ECOs and all four sign-off runs must be made again.

The block is not released yet. release-1 (runs/release_1.rst), `make signoff THREADS=12` of
commit fb64579 on the RTL of 971e2ea, was stopped before its top-level release-bar runs had
finished. release-2 (runs/release_2.rst), the same target for the mended RTL at ef05abc, was
stopped after the partition's final stage missed setup by 3.5 ps at SS, and commit 6973264 adds
a closing stage of flavour swaps to the partition's flow, which took release-2's routed partition
to +5.7 ps. The release run release-3 is `make signoff THREADS=12` of commit 6973264 in a fresh
clone with an empty build folder, started at 16:47 UTC on 27 December 2026; it had not finished
when this commit was made. Until it ends and is recorded, the figures above stay those of power-1
on the RTL before the mend, and release 1.0 is not named.

## Open items

- The mended RTL is to be laid out and signed off at both levels and both ECOs by the release
  run release-3, which is to be recorded, and release 1.0 named from it.
- The partition's utilization misses its 54% target: the copy of word 0 fills the frozen core to
  55.9% at floorplan and 59.0% at placement. The frozen outline (9,640 um2 at most) leaves no
  room to restore it, and the copy cannot be smaller without losing the read bound after a
  preset, a tap write or an update of word 0. `make ci` and `make signoff-checks` run the
  floorplan check with the item listed as a miss (`--listed-miss utilization`), so it is reported
  as MISS and fails the check once it is met again.
- Hold buffers at the top (8,187 of its 29,973 cells) come mostly from timing derate on the
  unshared clock branches of neighbouring registers and from the input-port paths
  (runs/cell_growth_1.rst). At the clock stage alone, shared delay ahead of neighbouring taps and
  gates took the stage's hold buffers from 4,922 to 3,998 (runs/clock_share_1.rst), and a tap of
  their own for the input port registers, two delay steps early, took them to 3,197 with those
  registers 40.6 ps from the mean clock arrival against the 47.5 ps bar (runs/clock_share_2.rst).
  Neither is in the flow: they need a full run of the top, its ECO and their sign-off.
- The long top-level nets (spines, tap returns, repeater chains) are not held to M4 to M7. The
  top's global route already sends the worst fifth of the nets by slack first, onto the layers of
  least resistance (`-resistance_aware -critical_nets_percentage 20`), but no per-net layer range
  was found in the installed OpenROAD: `set_routing_layers` takes one range for signal nets and
  one for clock nets, and a database net carries no layer limits. The repeater net net12097, which
  carries `error_shift[2]` from the `err_frame_q` registers toward the lanes' `part_err_shift[2]`
  registers, runs 85.5 of its 137 um on M2 in the final database.
- The top's VSS drop lies 2.5 mV above VDD's at the partitions. ir-trace-1 (runs/ir_trace_1.rst)
  traced it to the phase of the top's M7 straps over the partitions: the analysis draws each
  partition's current at the middle of its M6 supply pins, which lies 1.57 um from a VDD strap and
  3.83 um from a VSS strap. Strap pairs 0.9 um either side of that point are estimated to bring the
  top to about 0.95% on VDD and 1.04% on VSS. The change is in the floorplan stage, so it needs the
  top's whole flow and was not run. The west strip's missing VSS M9 strap is not the cause.
- Setup margins are thin: +2.6 ps in the partition and +5.6 ps at the top on the original kit.
- The top ECO's routing keep-outs are taken out after routing, so the detailed router's own count
  (1 marker in eco-top-5) is judged with them and the sign-off's routing and DRC checks without
  them.
- The partition's own ports are judged only through the top's testbench, so mutants that change
  only the partition's unused outputs survive as equivalent at the top.
- Top mutant 93, which records a tap write as the preset in the tap bank's copy of word 0,
  survives. It shows only in the frame in which a tap read steals the edge after a tap write of
  word 0, and the testbench compares no output of a slot written during traffic after the write
  starts, because the model does not know the edge at which the write lands
  (doc/verification.rst, Mutation testing).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-tests and compares the generated testbench cases (`model/`), the
project check scripts' own tests (`scripts/tests`), the sign-off command's function checks on the
top (`lock`, `design`, `bench`, `mutants`, `coverage`), synthesis, floorplan and placement of
`fdeq_part` with the flow's checks, the floorplan targets, and `signoff run --early` on both
levels. It takes about 20 minutes.

    make signoff THREADS=12     # both levels to GDS, the kit update, both ECOs, the recorded sign-off and the
                                # release bars on all four, project checks, views of both sets (build/views/)
    make views                  # the hand-off views alone, from databases already built
    make help                   # stages per level

Flow stages are make targets per level and are redone when the content of their inputs changes.
Results repeat exactly at a fixed thread count (12 for the recorded top runs). `make signoff`
runs the flow stages one after another and the steps that need no later stage beside them
(flow/signoff.sh names them); the top's route stage peaks at about 38 GB, so nothing large may
run beside it on a 48 GB machine. `build/` holds every result and is not committed.

Tools the project needs, all on the machine image: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) and PDK
(`$PDK_ROOT/asap7`).

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, physical plan, ECO note, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `top/`, `part/`, `common/` wrappers, `macros/` register-file models |
| `tb/` | self-checking testbench of the top |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-level stage scripts, the views |
| `scripts/` | project checks that the sign-off command does not make, and the kit-update builder |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |

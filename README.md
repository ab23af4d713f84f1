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

Sign-off figures are the `signoff` command's own from the recorded runs of release-4
(runs/release_4.rst) on the RTL with the tap bank's copy of word 0: `make signoff` of commit
3f96442, which passed in one piece (status 0). Its databases and figures are those of release-3
(runs/release_3.rst), bit for bit. `fdeq_part` and `fdeq` are on the original
kit, `fdeq_part_eco` and `fdeq_eco` on the updated kit. Cell counts and shares come from
`scripts/cell_report.py` on the same databases. runs/ holds the run table and each record.

| target | limit | partition | top | partition ECO | top ECO |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup at SS 0.63 V 100 C, 5% OCV, 29 ps uncertainty | 0 at 950 ps | +5.7 ps | +17.0 ps | +5.0 ps | +9.2 ps |
| hold at FF 0.77 V 0 C, 8 ps uncertainty | 0 | +10.6 ps | +10.0 ps | +10.0 ps | +11.8 ps |
| modes | functional and scan shift (200 MHz) | both met | both met | both met | both met |
| port budgets: input spectra, error spectra, output spectra, APB | 380, 475, 380 ps; 5 ns | 400 ps budgets in and out | met | 400 ps budgets | met |
| port registers from the mean clock arrival | 47.5 ps | 16.9 ps | 21.7 ps | 17.3 ps | 17.8 ps |
| worst slew (clock slew) | 320 ps (60 ps) | 290.7 ps (29.5 ps) | 287.8 ps (39.5 ps) | 265.9 ps (29.7 ps) | 317.3 ps (38.1 ps) |
| static IR drop, VDD and VSS | 1.0% partition, 1.5% top | 0.36%, 0.40% | 1.09%, 1.40% | 0.36%, 0.40% | 1.10%, 1.40% |
| power in the workload, register files at their specified power | | 19.23 mW | 162.61 mW (block) | 19.29 mW | 163.25 mW (block) |
| placed cells (no fill or decap) | about 28,000, 14,000, 238,000 | 33,821 | 29,978; 300,546 in all | 34,098 | 30,153; 302,937 in all |
| register files | 48 | 6 | 48 in all | 6 | 48 in all |
| partition utilization | 54% | 55.9% at floorplan, 59.0% placed, 63.2% routed (missed) | | 63.5% | |
| channels between partitions | 12 um | | 9.9 um lower row, 6.5 um upper row, 11.9 um between rows | | |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | no net above M6 | no signal net above M7 | no net above M6 | no signal net above M7 |
| SLVT share of cells | 35% | 10.0% | 2.5% | 10.2% | 2.6% |
| instances changed by the ECO | 5% | | | 2.12% | 0.75% |
| banned cells after the ECO | 0 | | | 0 | 0 |
| bin-pair latency, last beat in to last beat out | 12 cycles | | 10 | | |
| error value to its taps | 76 cycles | | 74 at most, for input frames on the grid and error frames that are not cut | | |
| output frame spacing at full rate | 64 cycles | | 64 | | |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 29 of 30, 17 of 20 | 26 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| coverage, lines and branches | 90% | 98.9%, 98.6% | 98.8%, 98.3% | 98.9%, 98.6% | 98.8%, 98.3% |

The partition's port budgets are its own (400 ps in and out, from the top's floorplan); the top
is timed with the specification's. The register files' power and everything that rests on their
typical-only Liberty (derated by 10% at sign-off) are estimates. The channels are those of the
top's floorplan, which is unchanged, since the partition keeps its outline; they were not
measured again in release-3. The IR drop of both levels added (2.5% limit; 1.57% and 1.83% on the
RTL before the mend) was not read from release-3's reports.

## Status

The RTL with the tap bank's copy of word 0 (commits ce86110 and ef05abc) has been laid out at
both levels and through both ECOs, and `make signoff THREADS=12` of commit 3f96442 passed in one
piece in a fresh clone with an empty build folder (release-4, runs/release_4.rst, 22:32 to
03:57 UTC on 27 and 28 December 2026). Its recorded sign-off runs of all four configurations are
SIGNOFF PASS (28, 29, 29 and 30 checks for `fdeq_part`, `fdeq_part_eco`, `fdeq` and `fdeq_eco`),
and so are the runs with the release bars (29, 30, 30 and 31). The project's checks
(`make signoff-checks`) passed on the same databases: scan shift through every chain, the reset
simulations, flat timing (final: setup +5.9 ps at SS, hold +6.4 ps at FF; ECO: +8.8 ps and
+4.8 ps), the floorplan check with the partition's utilization as a listed miss, and the cell
reports. Both sets of hand-off views read back 43 of 43 items.

The mend: with a beat on every edge the filter read every tap macro on every edge, so a tap read
of a word at a slot that no frame reached never got the read port and held `pready` low. The tap
bank now keeps a copy of word 0 of each macro, and a waiting read takes its macro's read port on
the edge after a frame's first beat while the filter and the gradient unit read the copy
(specification, Tap access). The testbench's case `cutreads` fails on the RTL before the mend and
passes on it, `gridreads` fails when the copy does not take the updates of word 0, and the run
`resets` fails when it does not fill from reads after a core reset. The copy adds 209 um2 to the
partition's synthesized 4,910 um2 inside the frozen outline (utilization below and in the open
items). The routed partition then missed setup by 3.5 ps (release-2, runs/release_2.rst), and a
closing stage of flavour swaps in the partition's flow (6973264) took it to +5.7 ps.

release-3 (runs/release_3.rst) built the same databases from 6973264, but three of its own
sign-off runs judged a testbench or a frozen-placement list that later commits mend, and its
final views missed their read-back by 0.2 ps, because the views' Liberty gave each input the
larger end of its load alone (runs/views_2.rst). 3f96442 holds those mends and the views' load
ranges.

The testbench, the reference model and the case `cut` changed after 3f96442, when the documents
took the design's outcomes for situations that they had left open (specification, Gradient
schedule and Error-frame acceptance; interface, Collisions and ordering). `make signoff
THREADS=12` of 848300d, whose testbench takes those outcomes, passed in one piece (release-5,
runs/release_5.rst, 04:43 to 10:22 UTC on 28 December 2026). It rebuilt every database bit for
bit as release-4, all four configurations are SIGNOFF PASS in the recorded runs (28, 29, 29 and
30 checks) and with the release bars (29, 30, 30 and 31), the project's checks passed, and both
sets of views read back 43 of 43.

Later commits add checks to the testbench. The case `apb` checks the tap bank's copy of word 0
after tap writes of word 0 in partition 1 (f45f4e8, top mutant 93), the partition's bench takes
the runs `cutreads` and `gridreads` as the top's does (da47955), and the case `extremes` takes a
buffer over on the visit of each of the 32 slots, which must stand (5670a3a, partition mutant
13). On that testbench (74571a2) `signoff run -j 2 --only mutants` caught 29 of 30 and 18 of 20
at the top and 27 of 30 and 17 of 20 in the partition, and `make ci` of 5670a3a passed. The
sign-off runs of this testbench have not been made, and the block has not been named release
1.0.

The block is built with `UPDATE_FRAMES` = 4, so the top's testbench and the sign-off command's
benches never simulate the partition built with 2 or 8. The project's own bench
(`tb/fdeq_sizes_tb.sv`, run by `scripts/sizes_bench.py` in `make ci`) runs the top's testbench
with partition 0 built beside it with each of those sizes, fed from lane 0's signals with the tap
group counted modulo its own size, and compares it with the reference model run with that size:
lane 0's outputs, the drops, the tap reads after the traffic and all 512 tap words at the end.
The eight cases without tap accesses during traffic pass with both sizes (852213d). A fault in
the one-multiplier tap update (`old_word[14:0]` for `old_word[15:0]`) fails all eight, and
`scripts/tests/size_faults.py`, which runs fifteen faults in the code of those sizes through
the bench, caught 13 of them at 3d1545d (doc/verification.rst, Other sizes of the partition).

## Open items

- Release 1.0 is not named. The last sign-off runs (release-5, runs/release_5.rst) judged the
  testbench of 848300d, and the checks added after it have been run only with `signoff run
  --only` and `make ci`.
- The partition's utilization misses its 54% target: the copy of word 0 fills the frozen core to
  55.9% at floorplan and 59.0% at placement. The frozen outline (9,640 um2 at most) leaves no
  room to restore it, and the copy cannot be smaller without losing the read bound after a
  preset, a tap write or an update of word 0. `make ci` and `make signoff-checks` run the
  floorplan check with the item listed as a miss (`--listed-miss utilization`), so it is reported
  as MISS and fails the check once it is met again.
- Hold buffers at the top (8,187 of its 29,973 cells in top-route-7, before the mend) come mostly from timing derate on the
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
  registers, runs 85.5 of its 137 um on M2 in top-route-7's final database.
- The top's VSS drop lies above VDD's at the partitions (1.40% against 1.09% in release-3, 2.5 mV
  apart in power-1). ir-trace-1 (runs/ir_trace_1.rst)
  traced it to the phase of the top's M7 straps over the partitions: the analysis draws each
  partition's current at the middle of its M6 supply pins, which lies 1.57 um from a VDD strap and
  3.83 um from a VSS strap. Strap pairs 0.9 um either side of that point are estimated to bring the
  top to about 0.95% on VDD and 1.04% on VSS. The change is in the floorplan stage, so it needs the
  top's whole flow and was not run. The west strip's missing VSS M9 strap is not the cause.
- Setup margins are thin in the partition: +5.7 ps on the original kit and +5.0 ps after the ECO,
  both reached by the flavour swaps of the closing stages.
- The top ECO's routing keep-outs are taken out after routing, so the detailed router's own count
  (1 marker in eco-top-5) is judged with them and the sign-off's routing and DRC checks without
  them.
- The partition's own ports are judged only through the top's testbench, so mutants that change
  only the partition's unused outputs survive as equivalent at the top.
- Top mutant 102, which keeps the input stage's frame active between frames, survives. It holds
  back a tap write of word 0 by one edge at grid points, which shows only when the write would
  land on such an edge, and the testbench does not control the edge at which a tap write reaches
  a partition (doc/verification.rst, Mutation testing).
- The check of the tap bank's copy of word 0 in the case `apb` needs each read of word 1 to steal
  the first edge of the frame after its write (T+68, the read starting at T+30). It rests on the
  testbench's bound on a tap access, 95 `clk` cycles at the case's 2.07 ns `pclk`: a read that
  missed that edge would take at least 102 cycles and fail. With a `pclk` period of 3 ns or more
  the bound would let such a read pass, and the check would be lost while the case passes. The
  reads took 54 and 55 cycles in the bench run of 6099091.

- The update's cancellation by a tap write in flight is not simulated with `UPDATE_FRAMES` of 2
  or 8: the bench of those sizes runs no case with a tap access during traffic, whose landing
  edge can move with the size, and faults put into that cancellation survive it
  (doc/verification.rst, Other sizes of the partition). Only partition 0 is built with those
  sizes, and the top itself is built with 4 alone.

## Building and testing

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-tests and compares the generated testbench cases (`model/`), the
project check scripts' own tests (`scripts/tests`), the sign-off command's function checks on the
top (`lock`, `design`, `bench`, `mutants`, `coverage`), synthesis, floorplan and placement of
`fdeq_part` with the flow's checks, the floorplan targets, and `signoff run --early` on both
levels, and the bench of partition 0 built with `UPDATE_FRAMES` of 2 and 8
(`scripts/sizes_bench.py`). It took 23 minutes for 935dd7a in a fresh clone with an empty HOME.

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
| `tb/` | self-checking testbench of the top, and the bench of partition 0 with `UPDATE_FRAMES` of 2 and 8 |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-level stage scripts, the views |
| `scripts/` | project checks that the sign-off command does not make, and the kit-update builder |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |

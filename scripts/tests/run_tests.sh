#!/usr/bin/env bash
# Runs the check scripts on small databases built from the kit, clean and with planted faults.
set -u
cd "$(dirname "$0")/../.."
scripts=scripts
work=build/checks/tests
mkdir -p "$work"
passed=0
failed=0

odb_python="openroad -python -exit -no_splash"
# expect STATUS TEXT COMMAND...: the exit status (0 or 1) and a line that the output must hold
expect() {
  local status=$1 text=$2
  shift 2
  local output rc
  output=$("$@" 2>&1)
  rc=$?
  if [ "$rc" -eq "$status" ] && grep -qF -- "$text" <<<"$output"; then
    passed=$((passed + 1))
    echo "ok      $*"
  else
    failed=$((failed + 1))
    echo "FAILED  $* (exit $rc, wanted $status and '$text')"
    sed 's/^/        /' <<<"$output" | tail -20
  fi
}

# clean databases
for level in fdeq_part fdeq; do
  if [ "$level" = fdeq_part ]; then flops=8800; else flops=40; fi
  python3 $scripts/tests/test_design.py $level $work/$level.v --flops $flops || exit 1
  TEST_LEVEL=$level TEST_OUT=$work openroad -exit -no_splash -threads 4 $scripts/tests/build_test_db.tcl \
    >$work/$level.log 2>&1 || { echo "building the $level database failed, see $work/$level.log"; exit 1; }
done
python3 $scripts/tests/test_design.py fdeq_part $work/slvt.v --flops 200 --slvt-share 2.0 || exit 1
cat $work/fdeq_part.v $work/fdeq.v >$work/two_modules.v
: >$work/empty.odb
: >$work/part_syncs.txt
printf 'u_apb_reset.stage_first\nu_apb_reset.stage_last\n' >$work/top_syncs.txt
printf 'u_apb_reset.stage_first\nu_spine.chain17_reg_7\n' >$work/top_bad_syncs.txt
printf 'set top_routing_layer M6\n' >$work/part_setup.tcl
printf 'set top_routing_layer M5\n' >$work/part_bad_setup.tcl
printf 'set top_routing_layer M7\n' >$work/top_setup.tcl
for fault in pin_west macro_r0 halo chain_clock chain_sync chain_stage chain_break unstitched utilization layer slvt banned \
  moved resized; do
  $odb_python $scripts/tests/damage.py $work/fdeq_part.odb $work/part_$fault.odb $fault >/dev/null || exit 1
done
for fault in notch channel rotated order pin_apb chain_mix; do
  $odb_python $scripts/tests/damage.py $work/fdeq.odb $work/top_$fault.odb $fault >/dev/null || exit 1
done

# floorplan of the partition
floorplan="$odb_python $scripts/check_floorplan.py"
part="--halo 2 --flow-setup $work/part_setup.tcl --sync-list $work/part_syncs.txt"
top="--halo 1 --flow-setup $work/top_setup.tcl --sync-list $work/top_syncs.txt"
expect 0 "PASS check_floorplan fdeq_part" $floorplan $part fdeq_part $work/fdeq_part.odb
expect 1 "is missing or empty" $floorplan $part fdeq_part $work/absent.odb
expect 1 "is missing or empty" $floorplan $part fdeq_part $work/empty.odb
expect 1 "holds fdeq, not fdeq_part" $floorplan $part fdeq_part $work/fdeq.odb
expect 1 "FAIL signal pins on the south edge: 218 of 219" $floorplan $part fdeq_part $work/part_pin_west.odb
expect 1 "FAIL u_bank.u_tap_0 in the west column: R0, pins west" $floorplan $part fdeq_part $work/part_macro_r0.odb
expect 1 "FAIL least clearance between a macro and a row or cell: 1.000 um" $floorplan $part fdeq_part $work/part_halo.odb
expect 0 "PASS least clearance between a macro and a row or cell: 1.000 um" $floorplan fdeq_part $work/part_halo.odb --no-chains --flow-setup $work/part_setup.tcl --sync-list $work/part_syncs.txt
expect 1 "clocks clk tap_valid" $floorplan $part fdeq_part $work/part_chain_clock.odb
expect 1 "synchronizer stages 1" $floorplan $part fdeq_part $work/part_chain_sync.odb
expect 0 "PASS check_floorplan fdeq_part" $floorplan $part fdeq_part $work/part_chain_stage.odb
expect 1 "ends before scan_out" $floorplan $part fdeq_part $work/part_chain_break.odb
expect 1 "FAIL chain 1: not stitched" $floorplan $part fdeq_part $work/part_unstitched.odb
expect 0 "PASS chain 1: not stitched (limit stitched, waived at this stage)" $floorplan $part fdeq_part $work/part_unstitched.odb --no-chains
expect 1 "FAIL utilization" $floorplan $part fdeq_part $work/part_utilization.odb
expect 0 "PASS check_floorplan fdeq_part: 0 failed, 1 listed miss" $floorplan $part fdeq_part $work/part_utilization.odb --no-chains --listed-miss utilization
expect 1 "listed as a miss but met, so take it off the list" $floorplan $part fdeq_part $work/fdeq_part.odb --listed-miss utilization
expect 1 "FAIL listed miss 'layers' is not an item of fdeq_part" $floorplan $part fdeq_part $work/fdeq_part.odb --listed-miss layers
expect 1 "FAIL top signal routing layer (database): M7" $floorplan $part fdeq_part $work/part_layer.odb
expect 1 "FAIL top signal routing layer (build/checks/tests/part_bad_setup.tcl): M5" $floorplan fdeq_part $work/fdeq_part.odb --flow-setup $work/part_bad_setup.tcl --sync-list $work/part_syncs.txt
expect 1 "FAIL synchronizer list: build/checks/tests/absent.txt missing" $floorplan fdeq_part $work/fdeq_part.odb --flow-setup $work/part_setup.tcl --sync-list $work/absent.txt
expect 1 "FAIL synchronizer registers listed in build/checks/tests/part_syncs.txt: 0" $floorplan fdeq $work/fdeq.odb --flow-setup $work/top_setup.tcl --sync-list $work/part_syncs.txt

# floorplan of the top
expect 0 "PASS check_floorplan fdeq" $floorplan $top fdeq $work/fdeq.odb
expect 1 "FAIL instances, pins and rows in the notch" $floorplan $top fdeq $work/top_notch.odb
expect 1 "FAIL channel u_part_3 to u_part_4: 15.98 um" $floorplan $top fdeq $work/top_channel.odb
expect 1 "FAIL u_part_6 at" $floorplan $top fdeq $work/top_rotated.odb
expect 1 "FAIL lower row west to east: u_part_0 u_part_2 u_part_1" $floorplan $top fdeq $work/top_order.odb
expect 1 "FAIL APB pins on the north edge: 82 of 83" $floorplan $top fdeq $work/top_pin_apb.odb
expect 1 "clocks clk pclk" $floorplan $top fdeq $work/top_chain_mix.odb
expect 1 "synchronizer stages 1" $floorplan fdeq $work/fdeq.odb --flow-setup $work/top_setup.tcl --sync-list $work/top_bad_syncs.txt

# cells
report="$odb_python $scripts/cell_report.py"
expect 0 "PASS SLVT share: 9.0%" $report $work/fdeq_part.odb
expect 0 "PASS SLVT share: 9.0%" python3 $scripts/cell_report.py $work/fdeq_part.v
expect 1 "FAIL SLVT share" python3 $scripts/cell_report.py $work/slvt.v
expect 1 "FAIL SLVT share" $report $work/part_slvt.odb
expect 0 "PASS SLVT flip-flops: 1" $report $work/part_banned.odb
expect 1 "FAIL banned cells: 2" $report --eco $work/part_banned.odb
expect 0 "PASS banned cells: 0" $report --eco $work/fdeq_part.odb
expect 1 "only a flat netlist is read" python3 $scripts/cell_report.py $work/two_modules.v
expect 1 "is missing or empty" $report $work/empty.odb
expect 1 "PDK_ROOT is not set" env -u PDK_ROOT python3 $scripts/cell_report.py $work/fdeq_part.v

# cell kinds
kinds="$odb_python $scripts/cell_kinds.py"
for variant in grown unknown refunctioned clock_hold; do
  $odb_python $scripts/tests/grow_cells.py $work/fdeq_part.odb $work/part_$variant.odb $variant >/dev/null || exit 1
done
synth="--synth $work/fdeq_part.v"
expect 0 "PASS cells of exactly one kind: 9,760 of 9,760" $kinds $work/fdeq_part.odb $synth
expect 0 "hold buffers                      0          2         +2" $kinds $work/part_grown.odb $synth
expect 0 "clock tree                        1          5         +4" $kinds $work/part_grown.odb $synth
expect 0 "slew and timing repair            1          4         +3" $kinds $work/part_grown.odb $synth
expect 0 "removed                           1          0         -1" $kinds $work/part_grown.odb $synth
expect 1 "FAIL cells of exactly one kind: 9,760 of 9,761, not mystery_0 (BUFx2_ASAP7_75t_R)" $kinds $work/part_unknown.odb $synth
expect 1 "not u_core.out_0 (INVx2_ASAP7_75t_R)" $kinds $work/part_refunctioned.odb $synth
expect 1 "FAIL clock network cells outside the clock tree: hold8 (hold buffers)" $kinds $work/part_clock_hold.odb $synth
expect 1 "build/checks/tests/1_synth.v is missing or empty" $kinds $work/fdeq_part.odb
expect 1 "holds fdeq_part, build/checks/tests/fdeq.v holds fdeq" $kinds $work/fdeq_part.odb --synth $work/fdeq.v

# instance changes
changes="$odb_python $scripts/eco_changes.py"
expect 0 "PASS instances changed: 0.00%" $changes $work/fdeq_part.odb $work/fdeq_part.odb
expect 0 "PASS instances changed: 0.02%" $changes $work/fdeq_part.odb $work/part_banned.odb
expect 1 "FAIL instances changed: 5.22%" $changes $work/fdeq_part.odb $work/part_moved.odb
expect 1 "FAIL instances changed: 5.22%" $changes $work/fdeq_part.odb $work/part_resized.odb
expect 1 "holds fdeq_part and" $changes $work/fdeq_part.odb $work/fdeq.odb
expect 1 "not one of each" $changes $work/fdeq_part.odb $work/fdeq_part.v

# updated kit
platform=$FLOW_HOME/platforms/asap7
expect 0 "M4           1.89434E-01 -> 2.04589E-01  +8.0%" python3 $scripts/eco_kit.py --output $work/kit_eco
sed '80s/.*/0.018 9.49676e-05 oops 0.0156435/' $platform/rcx_patterns.rules >$work/bad.rules
expect 1 "bad.rules:80: table row not understood" python3 $scripts/eco_kit.py --output $work/kit_bad --rules $work/bad.rules
grep -v 'layer M5' $platform/setRC.tcl >$work/bad_setRC.tcl
expect 1 "no set_layer_rc for M5" python3 $scripts/eco_kit.py --output $work/kit_bad --set-rc $work/bad_setRC.tcl

# scan shift on small netlists
scan=$work/scan
mkdir -p $scan
python3 $scripts/tests/test_design.py fdeq_part $scan/part.v --flops 40 || exit 1
python3 $scripts/tests/test_design.py fdeq $scan/top.v --flops 11 || exit 1
for fault in cut off_chain outputs_swapped falling_edge enable_low unknown_pin; do
  python3 $scripts/tests/damage_netlist.py $scan/part.v $scan/part_$fault.v $fault || exit 1
done
python3 $scripts/tests/damage_netlist.py $scan/top.v $scan/top_cut.v top_cut || exit 1
bare_python=$(python3 -c 'import sys; print(sys.executable)')
shift_sim="python3 $scripts/scan_shift.py"
icarus="--simulator icarus"
expect 0 "PASS chain 1: pattern out after 20 cycles, not inverted" $shift_sim fdeq_part $scan/part.v --work $scan/run
expect 0 "PASS chain 1: pattern out after 20 cycles, not inverted" $shift_sim fdeq_part $scan/part.v --work $scan/run $icarus
expect 0 "PASS chain 18: pattern out after 11 cycles, inverted" $shift_sim fdeq $scan/top.v --partition $scan/part.v --work $scan/run
expect 0 "PASS chain 18: pattern out after 11 cycles, inverted" $shift_sim fdeq $scan/top.v --partition $scan/part.v --work $scan/run $icarus
expect 1 "FAIL chain 1 after 7 stages at net u_core_chain1_reg_q_6: reaches no scan flip-flop" $shift_sim fdeq_part $scan/part_cut.v --work $scan/run
expect 1 "FAIL fdeq_part scan flip-flops on a chain: 39 of 40" $shift_sim fdeq_part $scan/part_off_chain.v --work $scan/run $icarus
expect 1 "FAIL chain 0 after 20 stages at net u_core_chain0_reg_q_19: ends at scan_out[1]" $shift_sim fdeq_part $scan/part_outputs_swapped.v --work $scan/run
expect 1 "FAIL chain 0: pattern out after 19 cycles, not inverted (limit 20 cycles" $shift_sim fdeq_part $scan/part_falling_edge.v --work $scan/run
expect 1 "FAIL chain 0: pattern out after 19 cycles, not inverted (limit 20 cycles" $shift_sim fdeq_part $scan/part_falling_edge.v --work $scan/run $icarus
expect 1 "FAIL chain 1: pattern never seen at scan_out[1]" $shift_sim fdeq_part $scan/part_enable_low.v --work $scan/run
expect 1 "FAIL chain 1: pattern never seen at scan_out[1]" $shift_sim fdeq_part $scan/part_enable_low.v --work $scan/run $icarus
expect 1 "Pin not found: 'Z'" $shift_sim fdeq_part $scan/part_unknown_pin.v --work $scan/run
expect 1 "is not a port of u_core.chain0_reg_so" $shift_sim fdeq_part $scan/part_unknown_pin.v --work $scan/run $icarus
expect 1 "FAIL chain 17 after 3 stages" $shift_sim fdeq $scan/top_cut.v --partition $scan/part.v --work $scan/run
expect 1 "the top needs --partition" $shift_sim fdeq $scan/top.v --work $scan/run
expect 1 "holds fdeq, not fdeq_part" $shift_sim fdeq_part $scan/top.v --work $scan/run
expect 1 "is missing or empty" $shift_sim fdeq_part $scan/absent.v --work $scan/run
expect 1 "verilator is not on PATH" env PATH=/nonexistent $bare_python $scripts/scan_shift.py fdeq_part $scan/part.v --work $scan/run
expect 1 "iverilog or vvp is not on PATH" env PATH=/nonexistent $bare_python $scripts/scan_shift.py fdeq_part $scan/part.v --work $scan/run $icarus
expect 1 "timed out" $shift_sim fdeq $scan/top.v --partition $scan/part.v --work $scan/run --timeout 2

# reset simulation of the RTL, clean and with one reset removed in a copy
reset_sim="python3 $scripts/reset_sim.py"
copies=$work/reset
rm -rf $copies
for copy in part top_apb top_core missing; do
  mkdir -p $copies/$copy && cp -r rtl $copies/$copy/
done
sed -i '/tap_done     <= 1.b0;/d' $copies/part/rtl/part/fdeq_tap_access.sv
sed -i '0,/pready <= 1.b0;/{//d}' $copies/top_apb/rtl/top/fdeq_apb_bridge.sv
sed -i '0,/out_valid <= 1.b0;/{//d}' $copies/top_core/rtl/top/fdeq_out_delay.sv
rm $copies/missing/rtl/part/fdeq_filter.sv
expect 0 "PASS reset_sim fdeq_part: 0 failed" $reset_sim fdeq_part --work $copies/run
expect 0 "PASS reset_sim fdeq: 0 failed" $reset_sim fdeq --work $copies/run
expect 1 "FAIL tap_done: unknown in 64 of" $reset_sim fdeq_part --root $copies/part --work $copies/run
expect 1 "FAIL pready: unknown in" $reset_sim fdeq --root $copies/top_apb --work $copies/run
expect 1 "FAIL out_valid: unknown in" $reset_sim fdeq --root $copies/top_core --work $copies/run
expect 1 "missing RTL: build/checks/tests/reset/missing/rtl/part/fdeq_filter.sv" $reset_sim fdeq_part --root $copies/missing --work $copies/run
expect 1 "yosys is not on PATH" env PATH=/nonexistent $bare_python $scripts/reset_sim.py fdeq_part --work $copies/run

# bench of partition 0 with UPDATE_FRAMES = 2 and 8: clean, with damaged size files of the case
# late, and with the RTL of a fault in the single-multiplier tap update (old_word[14:0] for
# old_word[15:0] at line 601 of the gradient unit), which only UPDATE_FRAMES = 8 builds
sizes_bench="python3 $scripts/sizes_bench.py --threads 4"
sizes=$work/sizes
rm -rf $sizes
for copy in taps expect short missing; do
  mkdir -p $sizes/$copy/tests/cases && cp -r tests/cases/late $sizes/$copy/tests/cases/
done
flip_low_bit() {  # FILE LINE: inverts bit 0 of the hex word on line LINE (from 1)
  python3 -c 'import sys; p, n = sys.argv[1], int(sys.argv[2]); w = open(p).read().split("\n"); \
w[n - 1] = format(int(w[n - 1], 16) ^ 1, "0%dx" % len(w[n - 1])); open(p, "w").write("\n".join(w))' "$1" "$2"
}
flip_low_bit $sizes/taps/tests/cases/late/taps_u8.hex 41
flip_low_bit $sizes/expect/tests/cases/late/expect_u2.hex 1000
sed -i '1890,$d' $sizes/short/tests/cases/late/expect_u8.hex
rm $sizes/missing/tests/cases/late/taps_u2.hex
mkdir -p $sizes/fault && cp -r rtl design.json $sizes/fault/
sed -i '601s/add_saturate(old_word\[15:0\], delta_real_hold)/add_saturate(old_word[14:0], delta_real_hold)/' \
  $sizes/fault/rtl/part/fdeq_gradient.sv
expect 0 "PASS sizes_bench: 1 of 1 cases passed" $sizes_bench --cases late --work $sizes/run
expect 1 "SIZE 8 FAIL tap 40 (term 0, slot 10, side 0, output 0) at the end: expected ffff3fff actual ffff3ffe" $sizes_bench --cases late \
  --cases-root $sizes/taps --work $sizes/run
expect 1 "SIZE 2 FAIL line 999: lane 0 expected f1c32f4bc2 actual f1c32f4bc3" $sizes_bench --cases late --cases-root $sizes/expect --work $sizes/run
expect 1 "SIZE 8 FAIL expect_u8.hex line 1889 is missing or malformed" $sizes_bench --cases late \
  --cases-root $sizes/short --work $sizes/run
expect 1 "SIZE 2 FAIL case 'late' has no tests/cases/late/expect_u2.hex or tests/cases/late/taps_u2.hex" $sizes_bench \
  --cases late --cases-root $sizes/missing --work $sizes/run
expect 1 "BENCH FAIL unknown test 'nosuchcase'" $sizes_bench --cases nosuchcase --work $sizes/run
expect 1 "SIZE 8 FAIL line 350: lane 0 expected f33d0fe005 actual f33d01204e" $sizes_bench --cases workload --rtl-root $sizes/fault --work $sizes/fault_run
expect 1 "verilator is not on PATH" env PATH=/nonexistent $bare_python $scripts/sizes_bench.py --work $sizes/run

# flat timing of a small top with two instances of a small partition
flat=$work/flat
rm -rf $flat
python3 $scripts/tests/flat_design.py $flat || exit 1
python3 $scripts/tests/flat_design.py $flat/long --chain 40 || exit 1

# faults in copies
mkdir -p $flat/faults
cp $flat/tiny_part/6_final_slow.spef $flat/faults/part_6_final_slow.spef
awk '$1 == "*D_NET" && $2 == "stage_2_y" { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  $flat/tiny_part/6_final_slow.spef >$flat/faults/part_cut_6_final_slow.spef
awk '$1 == "*D_NET" && $2 == "link_1" { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  $flat/tiny/6_final_slow.spef >$flat/faults/top_cut_6_final_slow.spef
{ cat $flat/func.sdc; echo 'puts "flat_timing setup unknown"'; } >$flat/faults/stray.sdc
{ cat $flat/func.sdc; echo 'set_clock_latency'; } >$flat/faults/broken.sdc
echo 'set_load 5 [all_outputs]' >$flat/faults/unclocked.sdc

flat_timing="python3 $scripts/flat_timing.py $flat --top tiny --block tiny_part --output $flat/run"
func="--sdc func=$flat/func.sdc"
expect 0 "PASS flat_timing tiny: 0 of 12 items failed" $flat_timing $func --sdc shift=$flat/shift.sdc
expect 1 "FAIL tight slow setup: worst slack -214.3 ps" $flat_timing --sdc tight=$flat/tight.sdc --corners slow
expect 1 "FAIL early fast hold: worst slack -106.7 ps" $flat_timing --sdc early=$flat/early.sdc --corners fast
expect 1 "FAIL func slow setup: worst slack -" $flat_timing $func --corners slow --top-netlist $flat/long/tiny/6_final.v \
  --block-netlist $flat/long/tiny_part/6_final.v --block-spef "$flat/long/tiny_part/6_final_{corner}.spef"
expect 1 "FAIL $flat/faults/part_6_final_fast.spef is missing or empty" $flat_timing $func \
  --block-spef "$flat/faults/part_6_final_{corner}.spef"
expect 1 "FAIL func slow parasitics: 2 loaded nets unannotated, 0 partially annotated (u_part_0/stage_2/Y, u_part_1/stage_2/Y)" \
  $flat_timing $func --corners slow --block-spef "$flat/faults/part_cut_6_final_{corner}.spef"
expect 1 "FAIL func slow parasitics: 0 loaded nets unannotated, 1 partially annotated (middle_inverter/Y)" \
  $flat_timing $func --corners slow --top-spef "$flat/faults/top_cut_6_final_{corner}.spef"
expect 1 "no instance of tiny_part in tiny_part" $flat_timing $func --corners slow --top tiny_part \
  --top-netlist $flat/tiny_part/6_final.v
expect 1 "FAIL unclocked slow setup: no path timed" $flat_timing --sdc unclocked=$flat/faults/unclocked.sdc --corners slow
expect 1 "line not understood: flat_timing setup unknown" $flat_timing --sdc func=$flat/faults/stray.sdc --corners slow
expect 1 "FAIL func slow: sta exited with 1" $flat_timing --sdc func=$flat/faults/broken.sdc --corners slow
expect 1 "FAIL func slow: timed out (limit 1 s" $flat_timing $func --corners slow --timeout 1
expect 1 "sta is not on PATH" env PATH=/nonexistent $bare_python $scripts/flat_timing.py $flat --top tiny --block tiny_part $func

# make signoff's schedule, with stand-ins for make and the sign-off command
schedule="bash $scripts/tests/signoff_schedule.sh"
expect 0 "schedule in order" $schedule pass $work/schedule_pass
expect 1 "a flow stage failed, see $work/schedule_flow_fails/build/signoff/top-final.log" \
  $schedule flow_fails $work/schedule_flow_fails
expect 1 "sign-fdeq_part_eco: status 1, SIGNOFF FAIL" $schedule signoff_fails $work/schedule_signoff_fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

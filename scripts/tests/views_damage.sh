#!/usr/bin/env bash
# Reads a built set of views back after damaging one view at a time. It needs a set made by
# `make views` (the databases behind it are not read), so it is not part of run_tests.sh.
# usage: scripts/tests/views_damage.sh [SET] (default build/views/final)
set -u
cd "$(dirname "$0")/../.."
set_folder=${1:-build/views/final}
work=build/exp/views_damage
passed=0
failed=0
[ -s "$set_folder/MANIFEST.tsv" ] || { echo "no set of views in $set_folder; run make views first"; exit 1; }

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
    grep -F -- "$text" <<<"$output" | head -1 | sed 's/^/        /'
  else
    failed=$((failed + 1))
    echo "FAILED  $* (exit $rc, wanted $status and '$text')"
    sed 's/^/        /' <<<"$output" | tail -20
  fi
}

# a copy of the set with links to every file but the damaged one
copy() {
  local name=$1 damaged=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  for file in "$set_folder"/*; do
    [ "$(basename "$file")" = "$damaged" ] || ln -s "$(realpath "$file")" "$work/$name/"
  done
  [ -z "$damaged" ] || cp "$set_folder/$damaged" "$work/$name/"
  echo "$work/$name"
}

check="python3 scripts/views_check.py"

# a pin taken out of the LEF
lef=$(copy lef_pin fdeq.lef)
python3 - "$lef/fdeq.lef" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"  PIN in_data\[5\]\n.*?  END in_data\[5\]\n", "", text, flags=re.S)
assert count == 1
open(path, "w").write(text)
EOF
expect 1 "FAIL LEF signal pins: 974 for 975 ports, 1 missing" $check "$lef" --work "$work/lef_pin_check" --corners slow

# a cell taken out of the netlist
netlist=$(copy netlist_cell fdeq.v)
python3 - "$netlist/fdeq.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^ BUFx2_ASAP7_75t_R hold\w+ \(.*?\);\n", "", text, count=1, flags=re.S | re.M)
assert count == 1
open(path, "w").write(text)
EOF
expect 1 "FAIL read-back func slow:" $check "$netlist" --work "$work/netlist_cell_check" --corners slow

# the worst input's setup constraints 10 ps too large in the SS Liberty
liberty=$(copy liberty_setup fdeq_slow.lib)
python3 - "$liberty/fdeq_slow.lib" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("err_data[127]")')
end = text.index("pin(", start + 1)
pattern = r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")(-?[0-9.]+)'
block = re.sub(pattern, lambda found: found.group(1) + f"{float(found.group(2)) + 10:.5f}" + found.group(3)
               + f"{float(found.group(4)) + 10:.5f}", text[start:end])
assert block != text[start:end]
open(path, "w").write(text[:start] + block + text[end:])
EOF
expect 1 "FAIL worst input port setup at slow" $check "$liberty" --work "$work/liberty_setup_check" --corners slow

# the sign-off command's SDC procedures sourced again
sdc=$(copy sdc_source fdeq_func.sdc)
echo "source /opt/signoff/sdc.tcl" >>"$sdc/fdeq_func.sdc"
expect 1 "holds a source line or a reference pin" $check "$sdc" --work "$work/sdc_source_check" --corners slow

# a view missing, and the tools missing
missing=$(copy missing_view fdeq_shift.sdc)
rm "$missing/fdeq_shift.sdc"
expect 1 "fdeq_shift.sdc is missing or empty" $check "$missing" --work "$work/missing_view_check" --corners slow
bare_python=$(python3 -c 'import sys; print(sys.executable)')
expect 1 "openroad is not on PATH" env PATH=/nonexistent $bare_python scripts/views_check.py "$set_folder"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# flow/signoff.sh with stand-ins for make and the sign-off command, which
# log their start and end; CASE names the run: pass, flow_fails, signoff_fails
set -u
case_name=$1
work=$2
rm -rf "$work"
mkdir -p "$work/bin" "$work/build"
log=$work/events.txt

cat >"$work/bin/make" <<'STUB'
#!/usr/bin/env bash
target=$2
echo "start $target $*" >>"$EVENTS"
[ "$target" = fdeq_part-eco ] && sleep 2
sleep 1
echo "end $target" >>"$EVENTS"
[ "$target" = "${FAIL_TARGET:-none}" ] && exit 2
exit 0
STUB
cat >"$work/bin/signoff" <<'STUB'
#!/usr/bin/env bash
name=$(basename "$2" .toml)
kind=record
[ "$3" = --release ] && kind=release
echo "start $kind $name" >>"$EVENTS"
sleep 1
echo "end $kind $name" >>"$EVENTS"
if [ "$name" = "${FAIL_SIGNOFF:-none}" ]; then echo "SIGNOFF FAIL $name"; exit 1; fi
echo "SIGNOFF PASS $name"
STUB
chmod +x "$work/bin/make" "$work/bin/signoff"

case $case_name in
  pass) ;;
  flow_fails) export FAIL_TARGET=fdeq-final ;;
  signoff_fails) export FAIL_SIGNOFF=fdeq_part_eco ;;
  *) echo "unknown case $case_name"; exit 2 ;;
esac
export EVENTS=$log
PATH=$work/bin:$PATH BUILD=$work/build THREADS=12 MAKE=$work/bin/make bash flow/signoff.sh >"$work/out.txt" 2>&1
status=$?
cat "$work/out.txt"

# line of the first event that starts with $1
at() { grep -n -m1 "^$1" "$log" | cut -d: -f1; }
before() {
  local first second
  first=$(at "$1")
  second=$(at "$2")
  if [ -z "$first" ] || [ -z "$second" ] || [ "$first" -ge "$second" ]; then
    echo "ORDER '$1' does not come before '$2'"
    return 1
  fi
}

if [ "$case_name" = pass ]; then
  order=0
  before "end fdeq_part-final" "start fdeq-route" || order=1
  before "end fdeq-route" "start fdeq_part-eco" || order=1
  before "end fdeq_part-eco" "start fdeq-eco" || order=1
  before "end fdeq-final" "start fdeq-eco" || order=1
  before "end record fdeq_part_eco" "start release fdeq_part_eco" || order=1
  before "end fdeq-eco" "start record fdeq_eco" || order=1
  before "end fdeq-eco" "start signoff-checks" || order=1
  before "end fdeq-final" "start views-final" || order=1
  before "end fdeq-eco" "start views-eco" || order=1
  grep -q "^start fdeq_part-eco .*-o $work/build/fdeq_part/6_final.odb" "$log" \
    || { echo "ORDER the partition's ECO is made without -o on its final database"; order=1; }
  [ "$(grep -c '^start record' "$log")" = 4 ] && [ "$(grep -c '^start release' "$log")" = 4 ] \
    || { echo "ORDER not four recorded and four release runs"; order=1; }
  [ $order = 0 ] && echo "schedule in order"
  [ $order = 0 ] || status=1
fi
echo "signoff.sh exited with $status"
exit $status

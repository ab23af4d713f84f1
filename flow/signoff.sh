#!/usr/bin/env bash
# make signoff: both levels from the sources to GDS, both ECOs, the
# sign-off command on fdeq_part, fdeq, fdeq_part_eco and fdeq_eco, first
# recorded in runs/signoff.csv and then with the release bars, which compare
# the figures with that record, the project's own checks and the hand-off
# views of both sets. Every step runs; the script
# fails at the end if any step failed, and stops early only when a flow
# stage fails, since nothing after it can run.
#
# The flow stages run one after another at THREADS threads, so that their
# databases repeat exactly. The steps that need none of the later stages
# run beside them, where memory allows (the top's route stage peaks at
# about 38 GB, its repair and ECO stages at about 23 GB):
#
#   beside the top's floorplan to route   sign-off of fdeq_part
#   beside the top's repair to final      the partition's ECO (about 14 GB),
#                                         then sign-off of fdeq_part_eco
#   beside the top's ECO                  sign-off of fdeq_part_eco until done,
#                                         sign-off of fdeq, views of the final set
#   beside the sign-off of fdeq_eco       the project's checks, views of the ECO set
#
# A side step starts no make that reads the fingerprints of a stage that
# the main line may be deciding at the same time: the partition's ECO is
# made with its final database taken as it stands (-o), and the views and
# the checks have no prerequisites. A recorded run holds a lock while it
# runs, since each renews its row of runs/signoff.csv. Side steps are
# the first that the kernel ends if memory runs out (oom_score_adj 1000).
#
# Environment: BUILD, THREADS, MAKE; SIDE_CORES (default 3) for the side
# sign-off runs.
set -u
: "${BUILD:?}" "${THREADS:?}"
MAKE=${MAKE:-make}
SIDE_CORES=${SIDE_CORES:-3}
OUT=$BUILD/signoff
mkdir -p "$OUT"
rm -f "$OUT"/*.rc "$OUT"/*.log
failed=0

say() { echo "signoff: $(date -u +%H:%M:%S) $*"; }

# step NAME COMMAND...: runs the command with its output in OUT/NAME.log
# and its exit status in OUT/NAME.rc
step() {
  local name=$1; shift
  say "$name started"
  "$@" > "$OUT/$name.log" 2>&1
  local rc=$?
  echo $rc > "$OUT/$name.rc"
  say "$name ended with status $rc"
  return $rc
}

# sign NAME CORES: the recorded run, then the release bars against its record
sign() {
  flock "$OUT/record.lock" signoff run "signoff/$1.toml" --record -j "$2" --out "$OUT/$1" || return 1
  signoff run "signoff/$1.toml" --release -j "$2" --out "$OUT/$1-release"
}

# side COMMAND...: in the background, first to go if memory runs out
side() {
  ( echo 1000 > /proc/self/oom_score_adj 2>/dev/null || true; "$@" ) &
}

# a flow stage of the main line; on failure wait for the side steps and stop
flow() {
  if ! step "$@"; then
    failed=1
    tail -n 40 "$OUT/$1.log"
    wait
    say "a flow stage failed, see $OUT/$1.log; the steps after it did not run"
    exit 1
  fi
  cat "$OUT/$1.log"
}

flow part-flow $MAKE --no-print-directory fdeq_part-final THREADS="$THREADS" BUILD="$BUILD"
side step sign-fdeq_part sign fdeq_part "$SIDE_CORES"

flow top-route $MAKE --no-print-directory fdeq-route THREADS="$THREADS" BUILD="$BUILD"
part_eco() {
  step part-eco $MAKE --no-print-directory fdeq_part-eco -o "$BUILD/fdeq_part/6_final.odb" \
    THREADS="$THREADS" BUILD="$BUILD" || return 1
  step sign-fdeq_part_eco sign fdeq_part_eco "$SIDE_CORES"
}
side part_eco
part_eco_pid=$!

flow top-final $MAKE --no-print-directory fdeq-final THREADS="$THREADS" BUILD="$BUILD"

# The top's ECO needs the partition's ECO database, not its sign-off, which
# goes on beside the top's ECO.
say "waiting for the partition's ECO"
while [ ! -f "$OUT/part-eco.rc" ] && kill -0 $part_eco_pid 2>/dev/null; do
  sleep 20
done

side step sign-fdeq sign fdeq 6
side step views-final $MAKE --no-print-directory views-final THREADS="$SIDE_CORES" BUILD="$BUILD"
flow top-eco $MAKE --no-print-directory fdeq-eco THREADS="$THREADS" BUILD="$BUILD"

side step checks $MAKE --no-print-directory signoff-checks THREADS=4 BUILD="$BUILD"
side step views-eco $MAKE --no-print-directory views-eco THREADS="$SIDE_CORES" BUILD="$BUILD"
step sign-fdeq_eco sign fdeq_eco 8
wait

# the logs in the order of the steps, then the verdicts
for name in sign-fdeq_part part-eco sign-fdeq_part_eco sign-fdeq views-final checks views-eco sign-fdeq_eco; do
  echo "===== $name"
  [ -f "$OUT/$name.log" ] && cat "$OUT/$name.log"
done
echo "===== summary"
for name in part-flow sign-fdeq_part top-route part-eco sign-fdeq_part_eco top-final sign-fdeq views-final top-eco \
            checks views-eco sign-fdeq_eco; do
  rc=$(cat "$OUT/$name.rc" 2>/dev/null || echo "did not end")
  verdict=$(grep -h -o "^SIGNOFF [A-Z]*" "$OUT/$name.log" 2>/dev/null | paste -s -d ' ' | sed 's/ SIGNOFF/, then SIGNOFF/')
  echo "$name: status $rc${verdict:+, $verdict}"
  [ "$rc" = 0 ] || failed=1
done
exit $failed

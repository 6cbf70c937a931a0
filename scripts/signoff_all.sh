#!/bin/bash
# Both levels from an empty build folder, their sign-off runs, the own checks,
# and with --release the release runs, the hand-off views and the IR maps.
#
#   scripts/signoff_all.sh             (make signoff)
#   scripts/signoff_all.sh --release   (make release)
#
# The partition's sign-off runs beside the top's build, which needs only the
# partition's views. The sign-off runs record their figures in
# runs/signoff.csv. A --release run of a level starts after that level's
# sign-off run has recorded, and writes to its own folder, so that the own
# checks read the sign-off runs' folders. Every step runs even after one has
# failed, except those that need a database that was not built; the script
# then fails. build/release.txt lists each step with its exit code and time.

set -uo pipefail
cd "$(dirname "$0")/.."

release=0
case "${1:-}" in
  "") ;;
  --release) release=1 ;;
  *) echo "usage: $0 [--release]" >&2; exit 2 ;;
esac

BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
NUM_CORES=${NUM_CORES:-8}
# The partition's runs share the machine with the top's build, and the top's
# --release run with the own checks
SIDE_CORES=${SIDE_CORES:-6}
export BUILD NUM_CORES

# A release compares the locked limits in every run, so it stops here when
# they are not within reach of this checkout
if [ $release = 1 ]; then
  lock=$(signoff lock 2>&1)
  echo "$lock"
  if ! grep -q '^LOCK PASS' <<< "$lock"; then
    echo "signoff_all: the lock check does not pass from this checkout" >&2
    exit 1
  fi
fi

summary=$BUILD/release.txt
logs=$BUILD/release_logs
rm -rf "$BUILD/cgh_partition" "$BUILD/cgh_top" "$BUILD/signoff" "$logs"
mkdir -p "$logs"
started=$(date +%s)
{
  echo "commit $(git rev-parse HEAD 2>/dev/null || echo unknown)"
  echo "started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  echo "mode $([ $release = 1 ] && echo release || echo signoff)"
} > "$summary"

# step NAME COMMAND...: run one step into its log and note its outcome
step() {
  local name=$1; shift
  local begin=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  local rc=$?
  printf '%-28s rc=%d  %4d min  (from %d min)\n' "$name" $rc $(( ($(date +%s) - begin) / 60 )) \
    $(( (begin - started) / 60 )) >> "$summary"
  return $rc
}

status=0

if ! step make-partition $MAKE partition; then
  echo "signoff_all: the partition was not built" | tee -a "$summary"
  exit 1
fi

partition_runs() {
  local rc=0
  step signoff-cgh_partition signoff run signoff/cgh_partition.toml --record -j "$SIDE_CORES" || rc=1
  if [ $release = 1 ]; then
    step release-cgh_partition signoff run signoff/cgh_partition.toml --release -j "$SIDE_CORES" \
      --out "$BUILD/signoff/cgh_partition.release" || rc=1
  fi
  return $rc
}
partition_runs &
partition_pid=$!

top_built=1
step make-top $MAKE top || { top_built=0; status=1; }
wait $partition_pid || status=1

if [ $top_built = 0 ]; then
  echo "signoff_all: the top was not built" | tee -a "$summary"
  exit 1
fi

step signoff-cgh_top signoff run signoff/cgh_top.toml --record -j "$NUM_CORES" || status=1

top_release_pid=
if [ $release = 1 ]; then
  # Should memory run short, the kernel ends this run before the own checks
  ( echo 500 > /proc/self/oom_score_adj
    exec signoff run signoff/cgh_top.toml --release -j "$SIDE_CORES" --out "$BUILD/signoff/cgh_top.release" \
  ) > "$logs/release-cgh_top.log" 2>&1 &
  top_release_pid=$!
  top_release_begin=$(date +%s)
fi

step checks $MAKE -k checks || status=1

if [ -n "$top_release_pid" ]; then
  # The views read the levels' databases and the --record runs' reports, not
  # the --release runs' folders, so they are written beside the top's
  # --release run once the own checks have freed the machine
  step handoff $MAKE handoff || status=1
  wait $top_release_pid; rc=$?
  printf '%-28s rc=%d  %4d min  (from %d min)\n' release-cgh_top $rc $(( ($(date +%s) - top_release_begin) / 60 )) \
    $(( (top_release_begin - started) / 60 )) >> "$summary"
  [ $rc = 0 ] || status=1
  step ir-maps $MAKE ir-maps || status=1
fi

for log in "$logs"/signoff-*.log "$logs"/release-*.log; do
  [ -f "$log" ] && echo "$(basename "$log" .log): $(grep -E '^SIGNOFF ' "$log" | tail -1)" >> "$summary"
done
echo "ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC, $(( ($(date +%s) - started) / 60 )) min, status $status" >> "$summary"
cat "$summary"
[ $status = 0 ] || echo "signoff_all: a sign-off run or an own check failed"
exit $status

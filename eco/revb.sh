#!/bin/bash
# Revision B of one level by ECO rounds: eco/revb.sh LEVEL
#
# Round 1 repairs revision A's routed database with the parasitics and slews that revision A's
# sign-off read. Sign-off's extraction reads some slews a few ps higher than the ECO's own timing
# (runs LB8 to LB10), so each round ends with sign-off's parasitics and electrical checks on its
# layout, and the next round starts from that layout and those reports. The rounds stop when
# the electrical check passes, or after ECO_ROUNDS rounds. The last round's folder becomes the
# level's revision B, and the partitions' views are written from it.
#
# Environment (set by eco/eco.mk): REVA_BUILD, REVA_SIGNOFF, REVB_BUILD, ECO_THREADS, ECO_ROUNDS,
# SIGNOFF_THREADS, PARTITIONS, and ECO_ROUND_OFFSET (below).
set -u -o pipefail
level=$1
reva_build=$(realpath "$REVA_BUILD")
reva_signoff=$(realpath "$REVA_SIGNOFF")
revb_build=$(realpath -m "$REVB_BUILD")
rounds=${ECO_ROUNDS:-6}
# A run that goes on from an earlier run's last round (REVA_BUILD and REVA_SIGNOFF naming that
# round) numbers its rounds after it, so that eco/eco.tcl treats them as later rounds.
offset=${ECO_ROUND_OFFSET:-0}
rounds_dir=$revb_build/rounds/$level

# One openroad session in BUILD (a level's folder) of FLOW (its build folder), starting from
# START (a build folder) and START_SIGNOFF (its sign-off output for the level).
session() {
  local build=$1 flow=$2 start=$3 start_signoff=$4 script=$5 step=$6
  shift 6
  echo "$level revision B: $step, log in $build/logs/eco_$step.log"
  echo "source $script" > "$build/logs/eco_$step.tcl"
  if ! env LEVEL="$level" BUILD_DIR="$build" FLOW_BUILD="$flow" THREADS="$ECO_THREADS" \
      REVA_BUILD="$start" REVA_SIGNOFF="$start_signoff" "$@" \
      openroad -no_init -no_splash -exit "$build/logs/eco_$step.tcl" > "$build/logs/eco_$step.log" 2>&1; then
    tail -n 20 "$build/logs/eco_$step.log"
    exit 1
  fi
}

rm -rf "$rounds_dir" "$revb_build/$level"
start=$reva_build
start_signoff=$reva_signoff/$level
for round in $(seq 1 "$rounds"); do
  flow=$rounds_dir/$round
  build=$flow/$level
  mkdir -p "$build/logs" "$build/reports"
  # The top's round reads the partitions' revision B views.
  for partition in $PARTITIONS; do
    if [ "$partition" != "$level" ] && [ -e "$revb_build/$partition" ]; then
      ln -sfn "$revb_build/$partition" "$flow/$partition"
    fi
  done
  echo "$level revision B: round $round of at most $rounds, from $start"
  session "$build" "$flow" "$start" "$start_signoff" eco/eco.tcl repair ECO_ROUND=$((round + offset))
  session "$build" "$flow" "$start" "$start_signoff" eco/route_all.tcl route
  session "$build" "$flow" "$start" "$start_signoff" flow/lib/finish.tcl finish
  if [ "$round" -eq "$rounds" ]; then
    break
  fi

  # Sign-off's extraction and electrical check on the round's layout.
  out=$flow/signoff/$level
  mkdir -p "$flow/signoff"
  signoff run "signoff/$level.revb.toml" --only parasitics,electrical -j "$SIGNOFF_THREADS" \
    -D reva="$reva_build" -D revb="$flow" --out "$out" > "$flow/signoff/$level.log" 2>&1
  # The check passes when every item but the pending list's own passes: a pending row under
  # which nothing fails any more fails the check by itself, and is removed once the level
  # passes its whole sign-off.
  status=$(python3 -c "
import json, sys
check = json.load(open(sys.argv[1]))['checks']['electrical']
failed = [item['name'] for item in check['items'] if item['status'] not in ('pass', 'n/a')]
print('pass' if check['status'] == 'pass' or (failed and all(name.startswith('pending/') for name in failed)) else check['status'])
" "$out/report.json" 2>/dev/null)
  if [ -z "$status" ] || [ ! -f "$out/parasitics/SS.spef" ]; then
    echo "$level revision B: round $round's electrical check did not run, see $flow/signoff/$level.log"
    tail -n 20 "$flow/signoff/$level.log"
    exit 1
  fi
  echo "$level revision B: round $round's electrical check: $status"
  if [ "$status" = pass ]; then
    break
  fi
  start=$flow
  start_signoff=$out
done

# The last round is revision B.
mv "$rounds_dir/$round/$level" "$revb_build/$level"
build=$revb_build/$level
for partition in $PARTITIONS; do
  if [ "$partition" = "$level" ]; then
    for corner in SS TT FF; do
      session "$build" "$revb_build" "$start" "$start_signoff" flow/lib/abstract.tcl "abstract_$corner" \
        ABSTRACT_STAGE=finish VIEW_CORNER=$corner
    done
  fi
done
echo "$level revision B: $round rounds, $build/final.gds"

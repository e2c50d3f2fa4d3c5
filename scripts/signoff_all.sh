#!/usr/bin/env bash
# Whole flow and sign-off

set -uo pipefail

# Settings from make signoff
# A sign-off run takes the cores that the checks leave.
logs=${SIGNOFF_LOGS:-build/signoff-logs}
flags=${SIGNOFF_FLAGS:-}
record=${SIGNOFF_RECORD:-}
total_cores=${SIGNOFF_TOTAL_CORES:-$(nproc)}
check_cores=${SIGNOFF_CHECK_CORES:-1}
make_cmd=${MAKE:-make}
resume=${SIGNOFF_RESUME:-0}
signoff_cores=$((total_cores - check_cores))
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)

# Builds, configurations and checks, in the order that the verdicts are printed
# Each slice's run follows its partition's, whose verdict its levels check
# reads.
builds_850=(build-partition build-slice revb-tree synth-partition-revb revb-layout)
builds_1ghz=(build-partition-1ghz build-slice-1ghz revb-tree-1ghz synth-partition-revb-1ghz revb-layout-1ghz)
builds_lanes4=(build-partition-lanes4 build-slice-lanes4)
# The derivative runs first, then the 850 MHz revisions and the grade's.
configs=(partition_lanes4 slice_lanes4 partition slice partition_revb slice_revb partition_1ghz slice_1ghz
  partition_revb_1ghz slice_revb_1ghz)
checks=(checks-lanes4 checks checks-revb base-layers-speed checks-1ghz checks-revb-1ghz base-layers-speed-1ghz
  check-release-defs)

# A whole run takes longer than the machine is ever held at once, so a run
# may go on in parts: with SIGNOFF_RESUME=1 the logs of the earlier part are
# kept, and a step that passed in it at the same commit, with no file of the
# checkout changed, is not run again. Anything else runs afresh. The runs'
# own record of figures (runs/signoff.csv, which --record writes) does not
# count as a change.
if [ "$resume" = 1 ] && [ -n "$(git status --porcelain -- . ':!runs/signoff.csv' 2>/dev/null)" ]; then
  echo "signoff: the checkout has changes, so nothing of an earlier part is kept"
  resume=0
fi
if [ "$resume" != 1 ]; then
  rm -rf "$logs"
fi
mkdir -p "$logs"
rm -f "$logs/stop"
timeline=$logs/timeline.txt
start=$SECONDS
part="started"
[ "$resume" = 1 ] && [ -s "$timeline" ] && part="resumed"
echo "signoff: $part $(date -u '+%F %T') UTC, commit $commit," \
  "$total_cores cores: sign-off runs on $signoff_cores, checks on $check_cores" | tee -a "$timeline"

# Sample the memory in use every 10 s, for the record
( while true; do echo "$((SECONDS - start)) $(free -m | awk '/^Mem:/ {print $3}')"; sleep 10; done ) \
  >> "$logs/memory.txt" 2>/dev/null &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# Run a make target into its own log and write its status
# Every step runs even after an earlier one failed.
# Tell whether a step passed in an earlier part of this run at this commit
passed_before() {
  [ "$resume" = 1 ] && [ "$(cat "$logs/$1.status" 2>/dev/null)" = PASS ] \
    && [ "$(cat "$logs/$1.commit" 2>/dev/null)" = "$commit" ]
}

# Tell whether this part is to start no more steps
# A file named stop in the logs' folder ends the part at the next step; the
# steps left then have no verdict and run in the next part.
stopping() {
  if [ -e "$logs/stop" ]; then
    echo "== signoff: $1 left for a later part"
    return 0
  fi
  return 1
}

make_step() {
  local target=$1; shift
  local began=$SECONDS status
  if passed_before "$target"; then
    echo "== signoff: $target passed in an earlier part at $commit"
    return
  fi
  stopping "$target" && return
  echo "== signoff: $target (started at $((began - start)) s)"
  "$make_cmd" --no-print-directory "$target" "$@" > "$logs/$target.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then echo PASS > "$logs/$target.status"; else echo FAIL > "$logs/$target.status"; fi
  echo "$commit" > "$logs/$target.commit"
  echo "$((began - start)) $((SECONDS - start)) $((SECONDS - began)) $target $(cat "$logs/$target.status")" >> "$timeline"
}

# Run one configuration's whole sign-off
# It passes only with SIGNOFF PASS as its last line.
signoff_step() {
  local config=$1
  local began=$SECONDS
  if passed_before "$config"; then
    echo "== signoff: signoff/$config.toml passed in an earlier part at $commit"
    return
  fi
  stopping "signoff/$config" && return
  echo "== signoff: signoff/$config.toml on $signoff_cores threads (started at $((began - start)) s)"
  # shellcheck disable=SC2086
  signoff run -j "$signoff_cores" "signoff/$config.toml" $record $flags > "$logs/$config.log" 2>&1
  if tail -1 "$logs/$config.log" | grep -q "^SIGNOFF PASS"; then echo PASS > "$logs/$config.status"; \
  else echo FAIL > "$logs/$config.status"; fi
  echo "$commit" > "$logs/$config.commit"
  tail -1 "$logs/$config.log"
  echo "$((began - start)) $((SECONDS - start)) $((SECONDS - began)) signoff/$config $(cat "$logs/$config.status")" >> "$timeline"
}

# Stop a release run at once if the lock check has nothing to compare
# A release run judges the lock in every configuration, and would fail only
# after hours of runs.
if [[ " $flags " == *" --release "* ]]; then
  signoff run -j 1 signoff/partition.toml --only lock --out build/signoff/lock-release > "$logs/lock.log" 2>&1
  if ! grep -q "^PASS  lock" "$logs/lock.log"; then
    grep "lock" "$logs/lock.log"
    echo "signoff: the release run needs the lock check to pass in every configuration; it did not here, so nothing was run"
    echo "== signoff: $((SECONDS - start)) s, failed: lock"
    exit 1
  fi
  echo "signoff: lock check passed before the release run"
fi

# Build both speeds and the derivative side by side
# Each build keeps its pinned thread counts (layout 4, synthesis 4), so that
# its DEF files come out the same every time.
( for target in "${builds_850[@]}"; do make_step "$target"; done ) &
lane_850=$!
( for target in "${builds_1ghz[@]}"; do make_step "$target"; done ) &
lane_1ghz=$!
( for target in "${builds_lanes4[@]}"; do make_step "$target"; done ) &
lane_lanes4=$!
wait $lane_850 $lane_1ghz $lane_lanes4

# Run the project's checks beside the sign-off runs
( for target in "${checks[@]}"; do make_step "$target" CHECKS_THREADS="$check_cores"; done ) &
lane_checks=$!

# Run the configurations one at a time

for config in "${configs[@]}"; do
  signoff_step "$config"
done
wait $lane_checks

# Print the verdicts in a fixed order
# The script fails if any step failed.
failed=""
left=""
echo "== signoff: verdicts"
for step in "${builds_850[@]}" "${builds_1ghz[@]}" "${builds_lanes4[@]}" "${configs[@]}" "${checks[@]}"; do
  status=$(cat "$logs/$step.status" 2>/dev/null || echo "NOT RUN")
  seconds=$(awk -v name="$step" '$4 == name || $4 == "signoff/" name {s = $3} END {print s}' "$timeline")
  if [ -f "signoff/$step.toml" ]; then
    line=$(tail -1 "$logs/$step.log" 2>/dev/null)
    printf '%-28s %-7s %6s s  %s\n' "signoff/$step" "$status" "${seconds:-?}" "$line"
  else
    printf '%-28s %-7s %6s s\n' "$step" "$status" "${seconds:-?}"
  fi
  case $status in
    PASS) ;;
    "NOT RUN") left="$left $step" ;;
    *) failed="$failed $step" ;;
  esac
done
peak=$(sort -n -k2 "$logs/memory.txt" | tail -1 | awk '{print $2}')
echo "signoff: peak memory in use ${peak:-?} MB" | tee -a "$timeline"
if [ -n "$left" ]; then
  echo "== signoff: $((SECONDS - start)) s in this part, failed:${failed:- none}; left for a later part:$left" \
    | tee -a "$timeline"
  exit 1
fi
echo "== signoff: $((SECONDS - start)) s, failed:${failed:- none}" | tee -a "$timeline"
[ -z "$failed" ]

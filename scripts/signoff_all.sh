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
signoff_cores=$((total_cores - check_cores))

# Builds, configurations and checks, in the order that the verdicts are printed
# Each slice's run follows its partition's, whose verdict its levels check
# reads.
builds_850=(build-partition build-slice revb-tree synth-partition-revb revb-layout)
builds_1ghz=(build-partition-1ghz build-slice-1ghz revb-tree-1ghz synth-partition-revb-1ghz revb-layout-1ghz)
builds_lanes4=(build-partition-lanes4 build-slice-lanes4)
configs=(partition slice partition_revb slice_revb partition_1ghz slice_1ghz partition_revb_1ghz slice_revb_1ghz
  partition_lanes4 slice_lanes4)
checks=(checks checks-revb base-layers-speed checks-1ghz checks-revb-1ghz base-layers-speed-1ghz checks-lanes4
  check-release-defs)

rm -rf "$logs"
mkdir -p "$logs"
timeline=$logs/timeline.txt
start=$SECONDS
echo "signoff: $(date -u '+%F %T') UTC, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)," \
  "$total_cores cores: sign-off runs on $signoff_cores, checks on $check_cores" | tee "$timeline"

# Sample the memory in use every 10 s, for the record
( while true; do echo "$((SECONDS - start)) $(free -m | awk '/^Mem:/ {print $3}')"; sleep 10; done ) \
  > "$logs/memory.txt" 2>/dev/null &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# Run a make target into its own log and write its status
# Every step runs even after an earlier one failed.
make_step() {
  local target=$1; shift
  local began=$SECONDS status
  echo "== signoff: $target (started at $((began - start)) s)"
  "$make_cmd" --no-print-directory "$target" "$@" > "$logs/$target.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then echo PASS > "$logs/$target.status"; else echo FAIL > "$logs/$target.status"; fi
  echo "$((began - start)) $((SECONDS - start)) $((SECONDS - began)) $target $(cat "$logs/$target.status")" >> "$timeline"
}

# Run one configuration's whole sign-off
# It passes only with SIGNOFF PASS as its last line.
signoff_step() {
  local config=$1
  local began=$SECONDS
  echo "== signoff: signoff/$config.toml on $signoff_cores threads (started at $((began - start)) s)"
  # shellcheck disable=SC2086
  signoff run -j "$signoff_cores" "signoff/$config.toml" $record $flags > "$logs/$config.log" 2>&1
  if tail -1 "$logs/$config.log" | grep -q "^SIGNOFF PASS"; then echo PASS > "$logs/$config.status"; \
  else echo FAIL > "$logs/$config.status"; fi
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
echo "== signoff: verdicts"
for step in "${builds_850[@]}" "${builds_1ghz[@]}" "${builds_lanes4[@]}" "${configs[@]}" "${checks[@]}"; do
  status=$(cat "$logs/$step.status" 2>/dev/null || echo FAIL)
  seconds=$(awk -v name="$step" '$4 == name || $4 == "signoff/" name {print $3}' "$timeline")
  if [ -f "signoff/$step.toml" ]; then
    line=$(tail -1 "$logs/$step.log" 2>/dev/null)
    printf '%-28s %-4s %6s s  %s\n' "signoff/$step" "$status" "${seconds:-?}" "$line"
  else
    printf '%-28s %-4s %6s s\n' "$step" "$status" "${seconds:-?}"
  fi
  [ "$status" = PASS ] || failed="$failed $step"
done
peak=$(sort -n -k2 "$logs/memory.txt" | tail -1 | awk '{print $2}')
echo "signoff: peak memory in use ${peak:-?} MB" | tee -a "$timeline"
echo "== signoff: $((SECONDS - start)) s, failed:${failed:- none}" | tee -a "$timeline"
[ -z "$failed" ]

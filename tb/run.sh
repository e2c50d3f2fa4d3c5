#!/usr/bin/env bash
# Slice testbench runner

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-1.176}
all_runs=(
  "workload"
  "numerics"
  "state"
  "records"
  "backpressure"
  "ring"
  "core_reset"
  "ring_reset"
  "collector_unloads"
  "ring_reset_status"
  "crossing"
  "resets_random +seed=1"
  "resets_random +seed=2"
)

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
fi

# Build once from the file list
mkdir -p "$build"
mapfile -t sources < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "${BENCH_FILES:-tb/files.f}")
echo "bench: building ${#sources[@]} design files and the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -j 3 --top-module dre_slice_tb \
    -Mdir "$build/obj" "${sources[@]}" tb/dre_slice_tb.sv > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each one from the project root, as sign-off does
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r test extra <<< "$run"
  log="$build/${run//[ +=]/_}.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$build/obj/Vdre_slice_tb" "+test=$test" $extra "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'bench: %-24s pass  %6.2f s\n' "$run" "$seconds"
    grep '^FIGURE' "$log" || true
  else
    failed=$((failed + 1))
    printf 'bench: %-24s FAIL  %6.2f s  (%s)\n' "$run" "$seconds" "$log"
    grep -m 5 'ERROR' "$log" || tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

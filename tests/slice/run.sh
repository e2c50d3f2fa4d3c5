#!/usr/bin/env bash
# Runner of the slice's reset-in-record bench

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}/reset
period_ns=${PERIOD_NS:-1.176}
cases=${CASES:-tests/cases/}

# Build once in Verilator from the slice bench's file list
mkdir -p "$build"
mapfile -t sources < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "${BENCH_FILES:-tb/files.f}")
echo "bench: building ${#sources[@]} design files and the reset bench in $build"
if ! verilator --binary --timing -Wno-fatal -j 3 --top-module dre_slice_reset_tb \
    -Mdir "$build/obj" "${sources[@]}" tests/slice/dre_slice_reset_tb.sv > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log="$build/reset_in_record.log"
start=$(date +%s.%N)
status=0
"$build/obj/Vdre_slice_reset_tb" +test=reset_in_record "+cases=$cases" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
last=$(grep -v '^- ' "$log" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  printf 'bench: %-24s pass  %6.2f s\n' reset_in_record "$seconds"
  echo "1 passed, 0 failed"
else
  printf 'bench: %-24s FAIL  %6.2f s  (%s)\n' reset_in_record "$seconds" "$log"
  grep -m 5 'ERROR' "$log" || tail -n 5 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi

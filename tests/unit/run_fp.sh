#!/bin/sh
# Check the arithmetic units against the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rtl-partition/unit
count=${COUNT:-50000}
mkdir -p "$work"

echo "Building the arithmetic harness"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fp_unit_tb \
  --Mdir "$work/obj_fp" -o fp_unit_tb \
  "$root/rtl/dre_pkg.sv" "$root/rtl/dre_fp32_add.sv" "$root/rtl/dre_fp32_mul.sv" \
  "$root/rtl/dre_bf16_mul.sv" "$root/tests/unit/fp_unit_tb.sv" > "$work/build_fp.log"

status=0
for op in add mul bf16mul; do
  echo "Checking $op with $count vectors"
  python3 "$root/model/fp.py" vectors "$op" "$count" 7 > "$work/$op.txt"
  if ! "$work/obj_fp/fp_unit_tb" +op=$op +vectors="$work/$op.txt" | tee "$work/$op.log" | grep -q "^PASS"; then
    grep -E "MISMATCH|FAIL|Error" "$work/$op.log" | head -12
    status=1
  fi
  grep -E "^PASS" "$work/$op.log" || true
done
exit $status

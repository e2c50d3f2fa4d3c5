#!/bin/sh
# Check the partition against the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rtl-partition/unit
mkdir -p "$work"

echo "Building the partition harness"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module partition_unit_tb \
  --Mdir "$work/obj_partition" -o partition_unit_tb \
  "$root/rtl/dre_pkg.sv" "$root"/rtl/dre_fp32_*.sv "$root"/rtl/dre_bf16_*.sv \
  "$root/rtl/dre_update_lane.sv" "$root/rtl/dre_reduction.sv" "$root/rtl/dre_error_scale.sv" \
  "$root/rtl/dre_bank_ctrl.sv" "$root/rtl/dre_token_ctrl.sv" "$root/rtl/dre_part_output.sv" \
  "$root/rtl/dre_state_bank.sv" "$root/rtl/dre_token_ram.sv" "$root/rtl/dre_clock_gate.sv" \
  "$root/rtl/dre_tie_low.sv" "$root/rtl/dre_partition.sv" "$root"/sim/*.v \
  "$root/tests/unit/partition_unit_tb.sv" > "$work/build_partition.log"

status=0
for part in ${PARTS:-0 1 6}; do
  echo "Generating the case for partition $part"
  python3 "$root/tests/unit/partition_case.py" --part "$part" --seed "$part" --out "$work/case$part"
  echo "Running partition $part"
  "$work/obj_partition/partition_unit_tb" +case="$work/case$part" +part="$part" > "$work/partition$part.log" 2>&1 || true
  grep -E "record starts|MISMATCH|Error|PASS" "$work/partition$part.log" | head -40
  grep -q "^PASS" "$work/partition$part.log" || status=1
done
exit $status

#!/bin/sh
# Check the partition against the reference model
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rtl-partition/unit
mkdir -p "$work"

# Build with the package's LANES, or with a copy set to LANES
package=$root/rtl/dre_pkg.sv
if [ -n "$LANES" ]; then
  package=$work/lanes$LANES/dre_pkg.sv
  mkdir -p "$work/lanes$LANES"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $LANES;/" "$root/rtl/dre_pkg.sv" > "$package"
fi

echo "Building the partition harness${LANES:+ with LANES = $LANES}"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module partition_unit_tb \
  --Mdir "$work/obj_partition${LANES}" -o partition_unit_tb \
  "$package" "$root"/rtl/dre_fp32_*.sv "$root"/rtl/dre_bf16_*.sv \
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
  "$work/obj_partition${LANES}/partition_unit_tb" +case="$work/case$part" +part="$part" $PLUSARGS > "$work/partition$part.log" 2>&1 || true
  grep -E "record starts|reset|MISMATCH|Error|PASS" "$work/partition$part.log" | head -40
  grep -q "^PASS" "$work/partition$part.log" || status=1
done
exit $status

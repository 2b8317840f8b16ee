#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# build with the kit's SRAM and cell models
echo "xcheck: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s im2c_xcheck_tb \
  tests/xcheck/im2c_xcheck_tb.sv $files \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

# run clean, then with an unknown input to see the check fail
echo "xcheck: run after reset"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "XCHECK PASS" "$out/xcheck.log"
if grep -q "more than one unit word selected" "$out/xcheck.log"; then
  echo "xcheck: the one-hot assertion of the unit words fired on the clean run"
  exit 1
fi
echo "xcheck: run with an unknown rxin0_valid, expected to fail"
vvp -n "$out/xcheck.vvp" +unknown_input | tee "$out/xcheck_bad.log"
grep -q "XCHECK FAIL" "$out/xcheck_bad.log"
echo "xcheck: passed, and failed as expected on the unknown input"
echo "xcheck: run with two unit words selected for a read, expected to fail the one-hot assertion"
vvp -n "$out/xcheck.vvp" +two_selects | tee "$out/xcheck_onehot.log"
grep -q "more than one unit word selected" "$out/xcheck_onehot.log"
echo "xcheck: the one-hot assertion failed as expected"

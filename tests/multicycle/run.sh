#!/bin/bash
# Read-select multicycle check in Icarus: a clean run must pass, and a run that moves the
# select in the middle of a read must fail
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/multicycle
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "multicycle: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/read_select.vvp" -s read_select_tb \
  tests/multicycle/read_select_tb.sv $files \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

echo "multicycle: reads through the port"
vvp -n "$out/read_select.vvp" | tee "$out/read_select.log"
grep -q "READ SELECT PASS" "$out/read_select.log"
echo "multicycle: the select moved in the middle of a read, expected to fail"
vvp -n "$out/read_select.vvp" +bad_select | tee "$out/read_select_bad.log"
grep -q "READ SELECT FAIL" "$out/read_select_bad.log"
echo "multicycle: passed, and failed as expected on the moved select"

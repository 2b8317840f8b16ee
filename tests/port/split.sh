#!/usr/bin/env bash
# Register port with rst_n falling at each reg_clk edge of a transfer
#
# Usage: tests/port/split.sh [--port FILE]
# With --port, FILE stands in for rtl/reg_port.sv.

set -u
cd "$(dirname "$0")/../.."

build=build/port/split
port=rtl/reg_port.sv
defines=()
groups="none b port_state req_level reg_ack reg_rdata hold ready_stage1 ack_stage1 alive_stage1"
if [ "${1:-}" = "--port" ]; then
  [ -f "${2:-}" ] || { echo "no port file ${2:-}"; exit 1; }
  port=$2
  build=$build/$(basename "$2" .sv)
fi
if ! grep -q "u_alive_sync" "$port"; then
  defines=(-DNO_ALIVE_SYNC)
  groups=${groups% alive_stage1}
fi
mkdir -p $build
rm -f $build/failures.txt

# Build the bench
echo "building split_tb from $port"
rtl="rtl/reset_sync.sv rtl/reset_stage.sv rtl/sync_2ff.sv $port rtl/reg_bank.sv"
verilator --binary --timing -j 4 -Wno-fatal "${defines[@]}" --top-module split_tb --Mdir $build/obj -o split_tb \
  $rtl tests/port/split_tb.sv > $build/build.log 2>&1 || { tail -5 $build/build.log; echo "build failed"; exit 1; }

# Sweep the edge, the pulse width, the transfer, the clk phase and the registers that miss the edge
passed=0
failed=0
for kind in write read; do
  for width in 50 3; do
    kind_failed=0
    for split in $(seq 1 10); do
      for phase in 0 2.4 4.8; do
        for group in $groups; do
          case="$kind, $width ns, edge $split, phase $phase ns, $group"
          lines=$($build/obj/split_tb +edge=$split +width=$width +kind=$kind +phase=$phase +group=$group | grep '^SPLIT')
          line=$(echo "$lines" | head -n 1)
          if [ "$lines" = "SPLIT PASS" ]; then
            passed=$((passed + 1))
          else
            failed=$((failed + 1))
            kind_failed=$((kind_failed + 1))
            echo "$lines" | sed "s/^/$case: /" >> $build/failures.txt
            [ $kind_failed -le 3 ] && echo "$case: ${line:-no result}"
          fi
        done
      done
    done
    echo "$kind with a $width ns core reset: $kind_failed failed"
  done
done
echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  echo "failures by kind, all in $build/failures.txt:"
  sed -E 's/^[^:]*: //; s/[0-9a-f]{8}/WORD/g; s/[0-9]+/N/g' $build/failures.txt | sort | uniq -c | sort -rn | head -12
fi
[ $failed -eq 0 ] && [ $passed -gt 0 ]

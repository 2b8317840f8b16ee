#!/usr/bin/env bash
# Static IR drop at a scaled power-virus power
#
# Usage: tests/ir/run.sh [--record | --record-as NAME] [--settings FILE] [DATABASE]
#        (tests/ir/limits.settings and the latest flow database when none is named)
#
# The netlist is the 1_synth.v beside the database, and a routed database is
# timed with the SPEF of the same name when there is one.

set -u
cd "$(dirname "$0")/../.."

settings=tests/ir/limits.settings
record=
db=
while [ $# -gt 0 ]; do
  case "$1" in
    --record) record=ir_map ;;
    --record-as) record=${2:-}; shift ;;
    --settings) settings=${2:-}; shift ;;
    -*) echo "unknown option $1"; echo "0 passed, 2 failed"; exit 1 ;;
    *) db=$1 ;;
  esac
  shift
done
out=build/ir
power=build/power
sim=$power/sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}
start=$(date +%s)
mkdir -p $out

# Stop with both rails failed when a step cannot run
abort() {
  echo "ir: $1"
  echo "0 passed, 2 failed"
  exit 1
}

# Read the limits
[ -f "$settings" ] || abort "no settings file $settings"
setting() {
  awk -v key="$1" '$1 == key {print $2}' "$settings"
}
scale=$(setting SCALE)
limit=$(setting LIMIT_PCT)
nominal=$(setting NOMINAL_V)
taps=$(setting TAPS)
[ -n "$scale" ] && [ -n "$limit" ] && [ -n "$nominal" ] && [ -n "$taps" ] ||
  abort "$settings must set SCALE, LIMIT_PCT, NOMINAL_V and TAPS"
echo "ir: $scale times the power-virus power, at most $limit% of $nominal V a rail, $taps taps a rail ($settings)"

# Take the latest stage of the flow when no database is named
if [ -z "$db" ]; then
  for stage in 6_final 5_2_route 5_1_grt 4_cts 3_5_place_dp; do
    if [ -f build/im2c/$stage.odb ]; then
      db=build/im2c/$stage.odb
      break
    fi
  done
fi
[ -n "$db" ] && [ -f "$db" ] || abort "no database ${db:-in build/im2c}"
db_sum=$(md5sum < "$db" | cut -c1-12)
echo "ir: database $db, $(date -r "$db" '+%Y-%m-%d %H:%M'), $db_sum"

# Take the extracted parasitics of the database when the flow wrote them
# IR_SPEF names another SPEF, or none to estimate the wires from the placement.
spef=${IR_SPEF:-${db%.odb}.spef}
if [ "$spef" != none ] && [ -f "$spef" ]; then
  spef_sum=$(md5sum < "$spef" | cut -c1-12)
  echo "ir: parasitics from $spef, $spef_sum"
else
  [ -z "${IR_SPEF:-}" ] || [ "$IR_SPEF" = none ] || abort "no SPEF at $IR_SPEF"
  spef=
  spef_sum=placement
  echo "ir: no SPEF taken, wires estimated from the placement"
fi

# Build the netlist simulator of the power comparison when it is missing or old
netlist=${IR_NETLIST:-$(dirname "$db")/1_synth.v}
[ -f "$netlist" ] || abort "no netlist $netlist for the simulator"

# Dump the power-virus window with the power comparison's netlist simulator
# The window is the virus row of the comparison's settings. The dump is kept
# and taken again only when the simulator or the window changes.
read -r role label run cases first count rest < <(awk '$1 == "virus"' tests/power/windows.settings)
[ "${role:-}" = virus ] || abort "no virus row in tests/power/windows.settings"
vcd=${IR_VCD:-$out/$label.vcd}
if [ -z "${IR_VCD:-}" ]; then
  tests/power/build_sim.sh "$netlist" $sim | sed 's/^simulator:/ir: simulator:/'
  [ "${PIPESTATUS[0]}" = 0 ] || abort "no netlist simulator in $sim, see $sim/build.log"
  stamp="$(cat $sim/stamp) $run $first $count $(sha256sum < tests/power/vcd_codes.py | cut -c1-12)"
  if [ ! -f "$vcd" ] || [ "$(cat $out/$label.stamp 2>/dev/null)" != "$stamp" ]; then
    echo "ir: dumping $run from edge $first for $count edges"
    rm -f "$vcd" $out/$label.stamp
    $sim/obj/im2c_activity +test=$run +cases=$cases +window_first=$first +window_cycles=$count \
      +vcd="$vcd" > $out/$label.sim.log 2>&1
    window=$(grep '^ACTIVITY WINDOW' $out/$label.sim.log)
    if [ -z "$window" ] || [ "${window##* }" != 0 ] || grep -q -E '%(Error|Fatal)' $out/$label.sim.log; then
      rm -f "$vcd"
      abort "the simulation did not reach the window cleanly, see $out/$label.sim.log"
    fi

    # Give the codes that read_vcd misreads a safe form (tests/power/vcd_codes.py)
    python3 tests/power/vcd_codes.py "$vcd" "$vcd" > $out/$label.codes.log 2>&1 || {
      rm -f "$vcd"
      abort "the VCD codes were not renamed: $(tail -1 $out/$label.codes.log)"
    }
    echo "$stamp" > $out/$label.stamp
  fi
fi
[ -s "$vcd" ] || abort "no VCD at $vcd"
if [ -n "${IR_VCD:-}" ]; then
  python3 tests/power/vcd_codes.py "$vcd" $out/given.vcd > $out/given.codes.log 2>&1 ||
    abort "the VCD codes were not renamed: $(tail -1 $out/given.codes.log)"
  vcd=$out/given.vcd
fi
echo "ir: activity from $vcd"

# Count the SRAM power toggle by toggle, once for each VCD
vcd_key="$(stat -c '%s %Y' "$vcd") $(md5sum < "$netlist" | cut -c1-12)"
if [ "$(cat $out/macro_power.key 2>/dev/null)" != "$vcd_key" ]; then
  rm -f $out/macro_power.key
  python3 tests/power/macro_energy.py --vcd "$vcd" --scope im2c_activity_dump.bench.dut \
    --netlist "$netlist" --liberty "$kit/sg13g2_sram/lib/CELL_typ_1p20V_25C.lib" \
    --label $label > $out/macro_power.log 2>&1
  grep -q '^MACRO ' $out/macro_power.log || abort "no SRAM toggle count, see $out/macro_power.log"
  echo "$vcd_key" > $out/macro_power.key
fi
echo "ir: SRAMs counted at $(awk '/^MACRO /{print $3}' $out/macro_power.log) mW"

# Time the power of every instance, once for each database, parasitics and VCD
if [ "$(cat $out/instance_power.key 2>/dev/null)" != "$db_sum $spef_sum $vcd_key" ]; then
  echo "ir: instance power at the typical corner"
  rm -f $out/instance_power.key
  IR_STEP=power IR_DB=$db IR_SPEF=$spef IR_OUT=$out IR_VCD=$vcd IR_SCOPE=im2c_activity_dump/bench/dut \
    openroad -no_init -no_splash -threads $threads -exit tests/ir/ir_drop.tcl > $out/power.log 2>&1
  grep -q '^POWER ' $out/power.log || abort "no instance power, see $out/power.log"
  echo "$db_sum $spef_sum $vcd_key" > $out/instance_power.key
fi
grep -E '^(WIRES|POWER) ' $out/power.log

# Solve both rails. The solution and its maps go to IR_SOLVE_OUT when given, so that a run at
# other settings (the failing case of make check-ir-bad) leaves the maps of build/ir, which the
# views take, as they were. It overwrote them with its tenfold maps up to run 33.
power_out=$out
out=${IR_SOLVE_OUT:-$out}
mkdir -p $out
echo "ir: solving the grid"
rm -f $out/grid.log $out/sources* $out/voltage_*.csv $out/map.log $out/ir_map*.png
IR_STEP=grid IR_DB=$db IR_OUT=$out IR_POWER_DIR=$power_out IR_SCALE=$scale IR_NOMINAL=$nominal IR_TAPS=$taps \
  IR_MACRO_POWER=$power_out/macro_power.log \
  openroad -no_init -no_splash -threads $threads -exit tests/ir/ir_drop.tcl > $out/grid.log 2>&1
grep -E "^(OPEN|TAPS|PINS|SCALED) " $out/grid.log
grep -q '^SCALED ' $out/grid.log || abort "the power was not set, see $out/grid.log"
scaled=$(awk '/^SCALED /{print $2}' $out/grid.log)
for net in VDD VSS; do
  [ -f $out/voltage_$net.csv ] || abort "no solution for $net, see $out/grid.log"
done

# Draw the maps
die=$(awk '/^DIE /{print $2, $3}' $out/grid.log)
[ -n "$die" ] || abort "no die size in $out/grid.log"
$python tests/ir/ir_map.py --rail VDD $out/voltage_VDD.csv $out/sources_VDD.loc \
  --rail VSS $out/voltage_VSS.csv $out/sources_VSS.loc --nominal $nominal --die $die \
  --scale $scale --limit $limit --out $out > $out/map.log 2>&1 || abort "no map, see $out/map.log"

# Judge each rail on the solver's report
# The solver gives the worst node of the whole grid to three digits, and the
# map the worst instance terminal to the microvolt, so the larger one counts.
# Its total power must match the power set, to catch instances left out.
passed=0
failed=0
for net in VDD VSS; do
  report=$(awk -v net=$net '/^Net / {current = $3} current == net' $out/grid.log)
  grid_drop=$(echo "$report" | awk '/^Worstcase IR drop/ {printf "%.3f", $4 * 1e3}')
  total=$(echo "$report" | awk '/^Total power/ {printf "%.3f", $4 * 1e3}')
  worst=$(awk -v net=$net '$1 == "WORST" && $2 == net' $out/map.log)
  if [ -z "$grid_drop" ] || [ -z "$total" ] || [ -z "$worst" ]; then
    failed=$((failed + 1))
    echo "FAIL  $net: no report of its drop, see $out/grid.log and $out/map.log"
    continue
  fi
  read -r word name node_drop unit node_pct percent at x y micron instance <<< "$worst"
  drop=$(awk -v a=$grid_drop -v b=$node_drop 'BEGIN {printf "%.3f", (a > b) ? a : b}')
  pct=$(awk -v d=$drop -v v=$nominal 'BEGIN {printf "%.3f", d / (10 * v)}')
  verdict=$(awk -v p=$pct -v l=$limit -v t=$total -v s=$scaled \
    'BEGIN {print (p <= l && (t - s) ^ 2 <= (0.01 * s) ^ 2) ? "PASS" : "FAIL"}')
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%s  %s: worst drop %.2f mV, %.3f%% of %s V (at most %s%%), %.2f mW solved of %.2f mW set\n" \
    $verdict $net $drop $pct $nominal $limit $total $scaled
  echo "      worst terminal $instance at ($x, $y) um, $node_drop mV"
done
echo "ir: maps in $out/ir_map.png, $out/ir_map_VDD.png and $out/ir_map_VSS.png"

# Keep the picture for the run record
if [ -n "$record" ]; then
  mkdir -p runs
  cp $out/ir_map.png runs/$record.png
  echo "ir: recorded runs/$record.png"
fi
echo "ir: took $(( $(date +%s) - start )) s, logs in $out"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 2 ]

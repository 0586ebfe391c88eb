#!/bin/bash
# IR drop maps of both levels
set -u

slice_db=$1
top_db=$2
slice_power=$3
top_power=$4
out=$5
pictures=$6
damage=
if [ "$slice_power" = damage ]; then
  damage=1
  slice_power=
  top_power=
  IR_ESTIMATE=1
fi
failures=0

# Analyze one level and draw its maps
run_level() {
  local level=$1 db=$2 power=$3 budget=$4 block_power=$5
  local dir=$out/$level
  mkdir -p "$dir"
  echo "ir_map: analyzing $level in $db"
  DESIGN=$level BUILD_DIR=$(dirname "$db") THREADS=1 VIEW_CORNER=tt CHECK_DB=$db CHECK_OUT=$dir \
    POWER_FILE=$power IR_ESTIMATE=${IR_ESTIMATE:-} IR_DAMAGE=$damage BUDGET_PCT=$budget BLOCK_POWER=$block_power \
    openroad -no_init -threads 1 -exit flow/checks/ir_map.tcl > "$dir/ir.log" 2>&1
  local status=$?
  grep "^ir_map:" "$dir/ir.log"

  # Distrust a grid with open pieces or layers without resistance
  if grep -E "PSM-00(20|38|39|42)" "$dir/ir.log" | head -5 | grep .; then
    echo "ir_map: FAIL $level, the analysis warned of open grid pieces or layers without resistance, so no figure is trusted"
    status=1
  fi
  if ! grep -q "^ir_map: \(pass\|FAIL\) VDD worst drop\|no figure is \(trusted\|reported\)" "$dir/ir.log"; then
    grep -m 5 "ERROR" "$dir/ir.log"
    echo "ir_map: FAIL $level gave no drop figure, see $dir/ir.log"
    return 1
  fi

  # Draw each rail's map, into runs/ only from the workload's power
  local target=$dir
  grep -q "^ir_map: PASS" "$dir/ir.log" && target=$pictures
  for net in VDD VSS; do
    [ -s "$dir/$net.map" ] && python3 flow/checks/ir_picture.py "$dir/$net.map" "$target/${level}_ir_$net.png" "$budget"
  done
  return $status
}

# A damaged run analyzes the slice with an open grid, and the top with one
# slice copy cut from the top's grid, each slice copy at a set 50 mW
if [ -n "$damage" ]; then
  run_level sce_slice "$slice_db" "" 1.0 ""
  mkdir -p "$out"
  echo 0.05 > "$out/slice_estimate.power"
  run_level sce_top "$top_db" "" 2.0 "$out/slice_estimate.power"
  exit 1
fi

run_level sce_slice "$slice_db" "$slice_power" 1.0 "" || failures=$((failures + 1))
run_level sce_top "$top_db" "$top_power" 2.0 "$out/sce_slice/sce_slice.power" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "ir_map: FAIL $failures of 2 levels"
  exit 1
fi
echo "ir_map: PASS both levels within their share of the 3% budget"

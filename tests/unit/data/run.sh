#!/usr/bin/env bash
# Build and run the data side unit tests at both copy widths
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/data/unit"
mkdir -p "$out"

sources=(
  "$root/rtl/common/sce_pkg.sv"
  "$root/rtl/common/sce_clock_gate.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/models/fakeregfile_128x64.sv"
  "$root/rtl/common/sce_sram_2p_128x64.sv"
  "$root/rtl/slice/sce_window_ring.sv"
  "$root/rtl/slice/sce_window.sv"
  "$root/rtl/slice/sce_copy_rotator.sv"
  "$root/rtl/slice/sce_copy_literal_fifo.sv"
  "$root/rtl/slice/sce_copy_output.sv"
  "$root/rtl/slice/sce_copy_swap.sv"
  "$root/rtl/slice/sce_row_scoreboard.sv"
  "$root/rtl/slice/sce_match_copier.sv"
  "$root/tests/unit/data/tb_data_side.sv"
)

widths=${WIDTHS:-"32 16"}
tests=${TESTS:-"random offsets rate swap commands blocks drop"}
seeds=${SEEDS:-"1 2"}
failed=0

for width in $widths; do
  echo "building COPY_BYTES=$width"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_data_side -GCOPY_BYTES="$width" \
      --Mdir "$out/obj_$width" -o tb_data_side "${sources[@]}" > "$out/build_$width.log" 2>&1; then
    echo "FAIL: build at COPY_BYTES=$width, see $out/build_$width.log"
    failed=1
    continue
  fi
  for test in $tests; do
    for seed in $seeds; do
      log="$out/${test}_${width}_${seed}.log"
      echo "running $test at COPY_BYTES=$width, seed $seed"
      timeout 600 "$out/obj_$width/tb_data_side" +test="$test" +seed="$seed" > "$log" 2>&1
      grep -E "copy rate|window full|blocks, |swap hazards|commands:|ring:" "$log" | sed 's/^/  /'
      if grep -q "^PASS$" "$log" && ! grep -q -E "^(ERROR|FAIL)|%Error" "$log"; then
        echo "  pass"
      else
        echo "  fail, see $log"
        grep -m 5 -E "ERROR|Assertion|%Error" "$log" | sed 's/^/  /'
        failed=1
      fi
    done
  done
done

if [ "$failed" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi

#!/usr/bin/env bash
# Build and run the decode-side unit benches and the slice harness
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/slice"
out="$root/build/slice_decode/unit"
mkdir -p "$out"
cd "$root"

common=(
  "$root/rtl/common/sce_pkg.sv"
  "$root/rtl/slice/sce_slice_pkg.sv"
  "$root/rtl/common/sce_clock_gate.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/models/fakeram_256x128.sv"
  "$root/rtl/models/fakeram_256x64.sv"
  "$root/rtl/models/fakeram7_256x32.sv"
  "$root/rtl/common/sce_sram_1p_256x128.sv"
  "$root/rtl/common/sce_sram_1p_256x64.sv"
  "$root/rtl/common/sce_sram_1p_256x32.sv"
  "$root/rtl/slice/sce_bit_reader.sv"
  "$root/rtl/slice/sce_table_rebuild_counts.sv"
  "$root/rtl/slice/sce_table_rebuild_fse.sv"
  "$root/rtl/slice/sce_table_rebuild_huffman.sv"
  "$root/rtl/slice/sce_table_rebuild.sv"
  "$root/rtl/slice/sce_huffman_decoder.sv"
)
data=(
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
  "$root/rtl/slice/sce_sequence_decoder.sv"
  "$root/rtl/slice/sce_slice_ctrl.sv"
  "$root/rtl/slice/sce_slice.sv"
)

failed=0
passed=0

build() {
  local top=$1
  shift
  echo "building $top"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "FAIL: build of $top, see $out/$top.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

check() {
  local name=$1
  local log=$2
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    failed=$((failed + 1))
  fi
}

# Unit benches with vectors from the reference model
echo "generating vectors"
python3 "$here/gen_fse.py" "$out/fse_vectors.hex" 7
python3 "$here/gen_huffman.py" "$out/huffman_vectors.hex" 11

if build bit_reader_tb "$root/rtl/slice/sce_bit_reader.sv" "$here/bit_reader_tb.sv"; then
  "$out/bit_reader_tb/bit_reader_tb" > "$out/bit_reader.log" 2>&1
  grep "bit checks" "$out/bit_reader.log"
  check bit_reader "$out/bit_reader.log"
fi

if build fse_tb "${common[@]}" "$here/fse_tb.sv"; then
  (cd "$out" && "$out/fse_tb/fse_tb" > "$out/fse.log" 2>&1)
  grep "tables" "$out/fse.log"
  check fse "$out/fse.log"
fi

if build huffman_tb "${common[@]}" "$here/huffman_tb.sv"; then
  (cd "$out" && "$out/huffman_tb/huffman_tb" > "$out/huffman.log" 2>&1)
  grep "sections" "$out/huffman.log"
  check huffman "$out/huffman.log"
fi

# The whole slice on the engine's test cases, from CASES_DIR when it is set
cases_dir=${CASES_DIR:-$root/tests/cases}
cases=${CASES:-$(ls "$cases_dir"/*.meta.hex 2>/dev/null | xargs -n1 basename | sed 's/\.meta\.hex$//')}
if build slice_tb "${common[@]}" "${data[@]}" "$here/slice_tb.sv"; then
  for name in $cases; do
    meta="$cases_dir/$name.meta.hex"
    words=($(grep -v '^//' "$meta"))
    in_beats=$((16#${words[0]}))
    out_beats=$((16#${words[1]}))
    streams=$((16#${words[5]}))

    # Run eight streams at a time, one per slot
    for ((group = 0; group * 8 < streams; group++)); do
      log="$out/slice_${name}_$group.log"
      timeout 600 "$out/slice_tb/slice_tb" +dir="$cases_dir" +case="$name" +group="$group" \
        +in_beats="$in_beats" +out_beats="$out_beats" > "$log" 2>&1
      grep -E "units,|ring loans" "$log"
      check "slice $name group $group" "$log"
    done
  done

  # Swaps between two streams that use the largest tables
  echo "generating swap_worst"
  python3 "$here/gen_swap_case.py" "$out/cases"
  words=($(cat "$out/cases/swap_worst.meta.hex"))
  log="$out/slice_swap_worst.log"
  timeout 600 "$out/slice_tb/slice_tb" +dir="$out/cases" +case=swap_worst +group=0 \
    +in_beats="$((16#${words[0]}))" +out_beats="$((16#${words[1]}))" > "$log" 2>&1
  grep -E "units,|ring loans" "$log"
  check "slice swap_worst" "$log"
fi

echo "decode side: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

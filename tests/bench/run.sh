#!/bin/bash
# Engine testbench runs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/tb
period=${PERIOD_NS:-1.176}
runs=(
  "+test=zstd_traffic"
  "+test=lz4_traffic"
  "+test=literals"
  "+test=sequences"
  "+test=swap2"
  "+test=swap8"
  "+test=offsets"
  "+test=frame_boundary"
  "+test=backpressure"
  "+test=errors"
  "+test=config_reset"
  "+test=workload"
)

# Arguments replace the twelve runs, one run's plusargs each
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Collect the sources, packages first
rtl=(rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/*.sv)
packages=()
others=()
for file in "${rtl[@]}"; do
  [ -e "$file" ] || continue
  case "$file" in
    *_pkg.sv) packages+=("$file") ;;
    *) others+=("$file") ;;
  esac
done
bench=(tb/sce_tb_pkg.sv tb/sce_tb_input.sv tb/sce_tb_output.sv tb/sce_tb_host.sv tb/sce_tb.sv)

# Build once
mkdir -p "$build"
echo "building the bench in $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j 3 \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    -Irtl/common -Irtl/slice -Irtl/top -I. \
    --top-module sce_tb --Mdir "$build/obj" -o bench \
    "${packages[@]}" "${others[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 2
fi

echo "built in $(( $(date +%s) - start )) s"

# Run each entry from the project's root
failures=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 $entry +period_ns=$period > "$log" 2>&1
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  total=$(awk -v total="$total" -v seconds="$seconds" 'BEGIN { printf "%.2f", total + seconds }')
  last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -1)
  printf '%-22s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE ' "$log" | grep -v ' cycles ' | sed 's/^/                                 /'
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    failures=$((failures + 1))
  fi
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]

#!/bin/bash
# Four-state reset simulation of the RTL
set -u

out=$1
shift
mkdir -p "$out"

# Icarus cannot parse the RTL's constant arrays and per-element drivers in
# generate blocks, so it simulates the RTL as Yosys elaborates it, with
# processes turned into multiplexers and registers and nothing optimized
echo "xsim: elaborating sce_top with its slices (Yosys, processes only)"
python3 -c 'import json; print("\n".join(json.load(open("designs/sce_top.json"))["files"]))' > "$out/files.f"
if ! BUILD_DIR=build/sce_top FILE_LIST=$out/files.f CHECK_OUT=$out yosys -q -c flow/checks/xsim_elaborate.tcl > "$out/elaborate.log" 2>&1; then
  tail -20 "$out/elaborate.log"
  echo "xsim: FAIL elaboration, see $out/elaborate.log"
  exit 1
fi

echo "xsim: compiling with Icarus $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4)"
if ! iverilog -g2012 -o "$out/xsim.vvp" -s xsim_tb rtl/models/*.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
    "$out/sce_top_rtl.v" "$(yosys-config --datdir)/simlib.v" flow/checks/xsim_tb.sv > "$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  echo "xsim: FAIL compilation, see $out/compile.log"
  exit 1
fi

echo "xsim: running"
vvp -n "$out/xsim.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
grep "^xsim:" "$out/sim.log" | grep -v "^xsim: cycle [0-9]*, output beat"
if [ $status -ne 0 ] || ! grep -q "^xsim: PASS" "$out/sim.log"; then
  grep -q "^xsim: FAIL" "$out/sim.log" || echo "xsim: FAIL the simulation ended without a verdict, see $out/sim.log"
  exit 1
fi

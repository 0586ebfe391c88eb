#!/usr/bin/env bash
# Synthesize sce_top with the slice as a black box and count cells by unit
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/top/synth"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p "$out/lib"

echo "preparing run-time copies of the ASAP7 LVT typical libraries in $out/lib"
for group in AO OA SIMPLE INVBUF; do
  zcat "$lib"/asap7sc7p5t_${group}_LVT_TT_nldm_2*.lib.gz > "$out/lib/$group.lib"
done
cp "$lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" "$out/lib/SEQ.lib"

# Port-only stand-in for the slice
sed -e 's/^module sce_slice/(* blackbox *)\nmodule sce_slice/' -e '/^  import/d' \
  "$root/tests/unit/top/sce_slice.sv" | awk '/\(\* blackbox/,/^\);/' > "$out/sce_slice_blackbox.sv"
echo "endmodule" >> "$out/sce_slice_blackbox.sv"

files=$(echo "$root"/rtl/common/sce_pkg.sv "$root"/rtl/top/sce_top_pkg.sv "$root"/rtl/common/sce_clock_gate.sv \
  "$root"/rtl/common/sce_sync_reset.sv $(ls "$root"/rtl/top/sce_*.sv | grep -v sce_top_pkg))

cat > "$out/count.ys" <<YS
read_liberty -lib $out/lib/SEQ.lib $out/lib/AO.lib $out/lib/OA.lib $out/lib/SIMPLE.lib $out/lib/INVBUF.lib
read_slang --ignore-assertions --keep-hierarchy $files $out/sce_slice_blackbox.sv --top sce_top
hierarchy -top sce_top
synth -top sce_top
dfflibmap -liberty $out/lib/SEQ.lib -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*
abc -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/SIMPLE.lib -liberty $out/lib/INVBUF.lib -dont_use *x1p* -dont_use *xp*
opt_clean
tee -o $out/cells.txt stat
YS

echo "running yosys, log in $out/count.log"
TMPDIR=/tmp yosys -q -l "$out/count.log" "$out/count.ys" > /dev/null
awk '/=== design hierarchy ===/{show=1} show' "$out/cells.txt" | grep -v "u_gate$" | sed -n '1,80p'

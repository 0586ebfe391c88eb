# Cuyo-SCE top level
include = "signoff/sce_top.limits.toml"
design = "designs/sce_top.json"
patience = 3

[files]
synth = "build/sce_top/synth.v"
odb = "build/sce_top/final.odb"
gds = "build/sce_top/final.gds"

# The hardened slice, from its own run
[[macro]]
name = "sce_slice"
lef = "build/sce_slice/sce_slice.lef"
gds = "build/sce_slice/final.gds"
lib = { slow = "build/sce_slice/views/sce_slice_ss.lib", typical = "build/sce_slice/views/sce_slice_tt.lib", fast = "build/sce_slice/views/sce_slice_ff.lib" }

# The slice's SRAMs, as at the slice level
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/sce_slice/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/sce_slice/views/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/sce_slice/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/sce_slice/views/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/sce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sce_top.shift.sdc"]

# Port budgets beside the specification's stream, output, spill and fill
# budgets. Test ports get a fifth of the period, because the slices keep
# half of it. rst_n has no budget of its own (its input delay is zero and a
# maximum delay bounds it). In scan shift every port has half the period.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2352]
output_ns = [0.0, 0.2352]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift holds test_mode high, which keeps the internal reset released,
# so the reset crossing is judged in function mode only
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizer's clear released during scan shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer in sce_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become SDFH scan flops at the floorplan and are stitched into four chains after placement; the top's own scan_out bits are tied low in the RTL"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"


# Feed points of the bump checkerboard: three points on each bump's M9
# strap under its 16 um pad, as the top's grid stage lists the bumps in
# build/sce_top/bumps.txt. Renew them when the die changes.
sources.VDD = [
    ["M9", 14.170, 31.010], ["M9", 14.170, 35.010], ["M9", 14.170, 39.010],
    ["M9", 14.170, 131.010], ["M9", 14.170, 135.010], ["M9", 14.170, 139.010],
    ["M9", 14.170, 231.010], ["M9", 14.170, 235.010], ["M9", 14.170, 239.010],
    ["M9", 14.170, 331.010], ["M9", 14.170, 335.010], ["M9", 14.170, 339.010],
    ["M9", 14.170, 431.010], ["M9", 14.170, 435.010], ["M9", 14.170, 439.010],
    ["M9", 64.170, 81.010], ["M9", 64.170, 85.010], ["M9", 64.170, 89.010],
    ["M9", 64.170, 181.010], ["M9", 64.170, 185.010], ["M9", 64.170, 189.010],
    ["M9", 64.170, 281.010], ["M9", 64.170, 285.010], ["M9", 64.170, 289.010],
    ["M9", 64.170, 381.010], ["M9", 64.170, 385.010], ["M9", 64.170, 389.010],
    ["M9", 64.170, 481.010], ["M9", 64.170, 485.010], ["M9", 64.170, 489.010],
    ["M9", 114.170, 31.010], ["M9", 114.170, 35.010], ["M9", 114.170, 39.010],
    ["M9", 114.170, 131.010], ["M9", 114.170, 135.010], ["M9", 114.170, 139.010],
    ["M9", 114.170, 231.010], ["M9", 114.170, 235.010], ["M9", 114.170, 239.010],
    ["M9", 114.170, 331.010], ["M9", 114.170, 335.010], ["M9", 114.170, 339.010],
    ["M9", 114.170, 431.010], ["M9", 114.170, 435.010], ["M9", 114.170, 439.010],
    ["M9", 164.170, 81.010], ["M9", 164.170, 85.010], ["M9", 164.170, 89.010],
    ["M9", 164.170, 181.010], ["M9", 164.170, 185.010], ["M9", 164.170, 189.010],
    ["M9", 164.170, 281.010], ["M9", 164.170, 285.010], ["M9", 164.170, 289.010],
    ["M9", 164.170, 381.010], ["M9", 164.170, 385.010], ["M9", 164.170, 389.010],
    ["M9", 164.170, 481.010], ["M9", 164.170, 485.010], ["M9", 164.170, 489.010],
    ["M9", 214.170, 31.010], ["M9", 214.170, 35.010], ["M9", 214.170, 39.010],
    ["M9", 214.170, 131.010], ["M9", 214.170, 135.010], ["M9", 214.170, 139.010],
    ["M9", 214.170, 231.010], ["M9", 214.170, 235.010], ["M9", 214.170, 239.010],
    ["M9", 214.170, 331.010], ["M9", 214.170, 335.010], ["M9", 214.170, 339.010],
    ["M9", 214.170, 431.010], ["M9", 214.170, 435.010], ["M9", 214.170, 439.010],
    ["M9", 264.170, 81.010], ["M9", 264.170, 85.010], ["M9", 264.170, 89.010],
    ["M9", 264.170, 181.010], ["M9", 264.170, 185.010], ["M9", 264.170, 189.010],
    ["M9", 264.170, 281.010], ["M9", 264.170, 285.010], ["M9", 264.170, 289.010],
    ["M9", 264.170, 381.010], ["M9", 264.170, 385.010], ["M9", 264.170, 389.010],
    ["M9", 264.170, 481.010], ["M9", 264.170, 485.010], ["M9", 264.170, 489.010],
    ["M9", 314.170, 31.010], ["M9", 314.170, 35.010], ["M9", 314.170, 39.010],
    ["M9", 314.170, 131.010], ["M9", 314.170, 135.010], ["M9", 314.170, 139.010],
    ["M9", 314.170, 231.010], ["M9", 314.170, 235.010], ["M9", 314.170, 239.010],
    ["M9", 314.170, 331.010], ["M9", 314.170, 335.010], ["M9", 314.170, 339.010],
    ["M9", 314.170, 431.010], ["M9", 314.170, 435.010], ["M9", 314.170, 439.010],
    ["M9", 364.170, 81.010], ["M9", 364.170, 85.010], ["M9", 364.170, 89.010],
    ["M9", 364.170, 181.010], ["M9", 364.170, 185.010], ["M9", 364.170, 189.010],
    ["M9", 364.170, 281.010], ["M9", 364.170, 285.010], ["M9", 364.170, 289.010],
    ["M9", 364.170, 381.010], ["M9", 364.170, 385.010], ["M9", 364.170, 389.010],
    ["M9", 364.170, 481.010], ["M9", 364.170, 485.010], ["M9", 364.170, 489.010],
    ["M9", 414.170, 31.010], ["M9", 414.170, 35.010], ["M9", 414.170, 39.010],
    ["M9", 414.170, 131.010], ["M9", 414.170, 135.010], ["M9", 414.170, 139.010],
    ["M9", 414.170, 231.010], ["M9", 414.170, 235.010], ["M9", 414.170, 239.010],
    ["M9", 414.170, 331.010], ["M9", 414.170, 335.010], ["M9", 414.170, 339.010],
    ["M9", 414.170, 431.010], ["M9", 414.170, 435.010], ["M9", 414.170, 439.010],
    ["M9", 464.170, 81.010], ["M9", 464.170, 85.010], ["M9", 464.170, 89.010],
    ["M9", 464.170, 181.010], ["M9", 464.170, 185.010], ["M9", 464.170, 189.010],
    ["M9", 464.170, 281.010], ["M9", 464.170, 285.010], ["M9", 464.170, 289.010],
    ["M9", 464.170, 381.010], ["M9", 464.170, 385.010], ["M9", 464.170, 389.010],
    ["M9", 464.170, 481.010], ["M9", 464.170, 485.010], ["M9", 464.170, 489.010],
    ["M9", 514.170, 31.010], ["M9", 514.170, 35.010], ["M9", 514.170, 39.010],
    ["M9", 514.170, 131.010], ["M9", 514.170, 135.010], ["M9", 514.170, 139.010],
    ["M9", 514.170, 231.010], ["M9", 514.170, 235.010], ["M9", 514.170, 239.010],
    ["M9", 514.170, 331.010], ["M9", 514.170, 335.010], ["M9", 514.170, 339.010],
    ["M9", 514.170, 431.010], ["M9", 514.170, 435.010], ["M9", 514.170, 439.010],
    ["M9", 564.170, 81.010], ["M9", 564.170, 85.010], ["M9", 564.170, 89.010],
    ["M9", 564.170, 181.010], ["M9", 564.170, 185.010], ["M9", 564.170, 189.010],
    ["M9", 564.170, 281.010], ["M9", 564.170, 285.010], ["M9", 564.170, 289.010],
    ["M9", 564.170, 381.010], ["M9", 564.170, 385.010], ["M9", 564.170, 389.010],
    ["M9", 564.170, 481.010], ["M9", 564.170, 485.010], ["M9", 564.170, 489.010],
    ["M9", 614.170, 31.010], ["M9", 614.170, 35.010], ["M9", 614.170, 39.010],
    ["M9", 614.170, 131.010], ["M9", 614.170, 135.010], ["M9", 614.170, 139.010],
    ["M9", 614.170, 231.010], ["M9", 614.170, 235.010], ["M9", 614.170, 239.010],
    ["M9", 614.170, 331.010], ["M9", 614.170, 335.010], ["M9", 614.170, 339.010],
    ["M9", 614.170, 431.010], ["M9", 614.170, 435.010], ["M9", 614.170, 439.010],
    ["M9", 664.170, 81.010], ["M9", 664.170, 85.010], ["M9", 664.170, 89.010],
    ["M9", 664.170, 181.010], ["M9", 664.170, 185.010], ["M9", 664.170, 189.010],
    ["M9", 664.170, 281.010], ["M9", 664.170, 285.010], ["M9", 664.170, 289.010],
    ["M9", 664.170, 381.010], ["M9", 664.170, 385.010], ["M9", 664.170, 389.010],
    ["M9", 664.170, 481.010], ["M9", 664.170, 485.010], ["M9", 664.170, 489.010],
]
sources.VSS = [
    ["M9", 22.170, 81.010], ["M9", 22.170, 85.010], ["M9", 22.170, 89.010],
    ["M9", 22.170, 181.010], ["M9", 22.170, 185.010], ["M9", 22.170, 189.010],
    ["M9", 22.170, 281.010], ["M9", 22.170, 285.010], ["M9", 22.170, 289.010],
    ["M9", 22.170, 381.010], ["M9", 22.170, 385.010], ["M9", 22.170, 389.010],
    ["M9", 22.170, 481.010], ["M9", 22.170, 485.010], ["M9", 22.170, 489.010],
    ["M9", 72.170, 31.010], ["M9", 72.170, 35.010], ["M9", 72.170, 39.010],
    ["M9", 72.170, 131.010], ["M9", 72.170, 135.010], ["M9", 72.170, 139.010],
    ["M9", 72.170, 231.010], ["M9", 72.170, 235.010], ["M9", 72.170, 239.010],
    ["M9", 72.170, 331.010], ["M9", 72.170, 335.010], ["M9", 72.170, 339.010],
    ["M9", 72.170, 431.010], ["M9", 72.170, 435.010], ["M9", 72.170, 439.010],
    ["M9", 122.170, 81.010], ["M9", 122.170, 85.010], ["M9", 122.170, 89.010],
    ["M9", 122.170, 181.010], ["M9", 122.170, 185.010], ["M9", 122.170, 189.010],
    ["M9", 122.170, 281.010], ["M9", 122.170, 285.010], ["M9", 122.170, 289.010],
    ["M9", 122.170, 381.010], ["M9", 122.170, 385.010], ["M9", 122.170, 389.010],
    ["M9", 122.170, 481.010], ["M9", 122.170, 485.010], ["M9", 122.170, 489.010],
    ["M9", 172.170, 31.010], ["M9", 172.170, 35.010], ["M9", 172.170, 39.010],
    ["M9", 172.170, 131.010], ["M9", 172.170, 135.010], ["M9", 172.170, 139.010],
    ["M9", 172.170, 231.010], ["M9", 172.170, 235.010], ["M9", 172.170, 239.010],
    ["M9", 172.170, 331.010], ["M9", 172.170, 335.010], ["M9", 172.170, 339.010],
    ["M9", 172.170, 431.010], ["M9", 172.170, 435.010], ["M9", 172.170, 439.010],
    ["M9", 222.170, 81.010], ["M9", 222.170, 85.010], ["M9", 222.170, 89.010],
    ["M9", 222.170, 181.010], ["M9", 222.170, 185.010], ["M9", 222.170, 189.010],
    ["M9", 222.170, 281.010], ["M9", 222.170, 285.010], ["M9", 222.170, 289.010],
    ["M9", 222.170, 381.010], ["M9", 222.170, 385.010], ["M9", 222.170, 389.010],
    ["M9", 222.170, 481.010], ["M9", 222.170, 485.010], ["M9", 222.170, 489.010],
    ["M9", 272.170, 31.010], ["M9", 272.170, 35.010], ["M9", 272.170, 39.010],
    ["M9", 272.170, 131.010], ["M9", 272.170, 135.010], ["M9", 272.170, 139.010],
    ["M9", 272.170, 231.010], ["M9", 272.170, 235.010], ["M9", 272.170, 239.010],
    ["M9", 272.170, 331.010], ["M9", 272.170, 335.010], ["M9", 272.170, 339.010],
    ["M9", 272.170, 431.010], ["M9", 272.170, 435.010], ["M9", 272.170, 439.010],
    ["M9", 322.170, 81.010], ["M9", 322.170, 85.010], ["M9", 322.170, 89.010],
    ["M9", 322.170, 181.010], ["M9", 322.170, 185.010], ["M9", 322.170, 189.010],
    ["M9", 322.170, 281.010], ["M9", 322.170, 285.010], ["M9", 322.170, 289.010],
    ["M9", 322.170, 381.010], ["M9", 322.170, 385.010], ["M9", 322.170, 389.010],
    ["M9", 322.170, 481.010], ["M9", 322.170, 485.010], ["M9", 322.170, 489.010],
    ["M9", 372.170, 31.010], ["M9", 372.170, 35.010], ["M9", 372.170, 39.010],
    ["M9", 372.170, 131.010], ["M9", 372.170, 135.010], ["M9", 372.170, 139.010],
    ["M9", 372.170, 231.010], ["M9", 372.170, 235.010], ["M9", 372.170, 239.010],
    ["M9", 372.170, 331.010], ["M9", 372.170, 335.010], ["M9", 372.170, 339.010],
    ["M9", 372.170, 431.010], ["M9", 372.170, 435.010], ["M9", 372.170, 439.010],
    ["M9", 422.170, 81.010], ["M9", 422.170, 85.010], ["M9", 422.170, 89.010],
    ["M9", 422.170, 181.010], ["M9", 422.170, 185.010], ["M9", 422.170, 189.010],
    ["M9", 422.170, 281.010], ["M9", 422.170, 285.010], ["M9", 422.170, 289.010],
    ["M9", 422.170, 381.010], ["M9", 422.170, 385.010], ["M9", 422.170, 389.010],
    ["M9", 422.170, 481.010], ["M9", 422.170, 485.010], ["M9", 422.170, 489.010],
    ["M9", 472.170, 31.010], ["M9", 472.170, 35.010], ["M9", 472.170, 39.010],
    ["M9", 472.170, 131.010], ["M9", 472.170, 135.010], ["M9", 472.170, 139.010],
    ["M9", 472.170, 231.010], ["M9", 472.170, 235.010], ["M9", 472.170, 239.010],
    ["M9", 472.170, 331.010], ["M9", 472.170, 335.010], ["M9", 472.170, 339.010],
    ["M9", 472.170, 431.010], ["M9", 472.170, 435.010], ["M9", 472.170, 439.010],
    ["M9", 522.170, 81.010], ["M9", 522.170, 85.010], ["M9", 522.170, 89.010],
    ["M9", 522.170, 181.010], ["M9", 522.170, 185.010], ["M9", 522.170, 189.010],
    ["M9", 522.170, 281.010], ["M9", 522.170, 285.010], ["M9", 522.170, 289.010],
    ["M9", 522.170, 381.010], ["M9", 522.170, 385.010], ["M9", 522.170, 389.010],
    ["M9", 522.170, 481.010], ["M9", 522.170, 485.010], ["M9", 522.170, 489.010],
    ["M9", 572.170, 31.010], ["M9", 572.170, 35.010], ["M9", 572.170, 39.010],
    ["M9", 572.170, 131.010], ["M9", 572.170, 135.010], ["M9", 572.170, 139.010],
    ["M9", 572.170, 231.010], ["M9", 572.170, 235.010], ["M9", 572.170, 239.010],
    ["M9", 572.170, 331.010], ["M9", 572.170, 335.010], ["M9", 572.170, 339.010],
    ["M9", 572.170, 431.010], ["M9", 572.170, 435.010], ["M9", 572.170, 439.010],
    ["M9", 622.170, 81.010], ["M9", 622.170, 85.010], ["M9", 622.170, 89.010],
    ["M9", 622.170, 181.010], ["M9", 622.170, 185.010], ["M9", 622.170, 189.010],
    ["M9", 622.170, 281.010], ["M9", 622.170, 285.010], ["M9", 622.170, 289.010],
    ["M9", 622.170, 381.010], ["M9", 622.170, 385.010], ["M9", 622.170, 389.010],
    ["M9", 622.170, 481.010], ["M9", 622.170, 485.010], ["M9", 622.170, 489.010],
    ["M9", 672.170, 31.010], ["M9", 672.170, 35.010], ["M9", 672.170, 39.010],
    ["M9", 672.170, 131.010], ["M9", 672.170, 135.010], ["M9", 672.170, 139.010],
    ["M9", 672.170, 231.010], ["M9", 672.170, 235.010], ["M9", 672.170, 239.010],
    ["M9", 672.170, 331.010], ["M9", 672.170, 335.010], ["M9", 672.170, 339.010],
    ["M9", 672.170, 431.010], ["M9", 672.170, 435.010], ["M9", 672.170, 439.010],
]

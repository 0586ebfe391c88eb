# Cuyo-SCE top level
include = "signoff/sce_top.limits.toml"
design = "designs/sce_top.json"
patience = 3

# The routed database by default. The logic checks can also read the
# unplaced netlist database (-D database=synth) before there is a layout.
[vars]
database = "final"

[files]
synth = "build/sce_top/synth.v"
odb = "build/sce_top/$database.odb"
gds = "build/sce_top/final.gds"

# The hardened slice, from its routed database and its own sign-off run
[[macro]]
name = "sce_slice"
lef = "build/sce_slice/sce_slice.lef"
gds = "build/sce_slice/final.gds"
report = "build/so-slice/report.json"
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

# Scan shift holds test_mode high, which holds the reset synchronizer's
# clear released, so rst_n reaches no register in shift mode and has an entry
# in function mode only
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer in sce_reset_sync"

# Address bits below the row and beat size
[[allow]]
what = "constant_output"
names = ["fill_req_addr[0]", "fill_req_addr[1]", "fill_req_addr[2]", "fill_req_addr[3]", "fill_req_addr[4]", "fill_req_addr[5]",
         "spill_addr[0]", "spill_addr[1]", "spill_addr[2]", "spill_addr[3]", "spill_addr[4]"]
reason = "fill requests are 64-byte aligned and spill beats 32-byte aligned (Interface, Ports of sce_top), so these bits are tied low"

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
    ["M9", 22.754, 26.420], ["M9", 22.754, 30.420], ["M9", 22.754, 34.420],
    ["M9", 22.754, 126.420], ["M9", 22.754, 130.420], ["M9", 22.754, 134.420],
    ["M9", 22.754, 226.420], ["M9", 22.754, 230.420], ["M9", 22.754, 234.420],
    ["M9", 22.754, 326.420], ["M9", 22.754, 330.420], ["M9", 22.754, 334.420],
    ["M9", 22.754, 426.420], ["M9", 22.754, 430.420], ["M9", 22.754, 434.420],
    ["M9", 72.754, 76.420], ["M9", 72.754, 80.420], ["M9", 72.754, 84.420],
    ["M9", 72.754, 176.420], ["M9", 72.754, 180.420], ["M9", 72.754, 184.420],
    ["M9", 72.754, 276.420], ["M9", 72.754, 280.420], ["M9", 72.754, 284.420],
    ["M9", 72.754, 376.420], ["M9", 72.754, 380.420], ["M9", 72.754, 384.420],
    ["M9", 72.754, 476.420], ["M9", 72.754, 480.420], ["M9", 72.754, 484.420],
    ["M9", 122.754, 26.420], ["M9", 122.754, 30.420], ["M9", 122.754, 34.420],
    ["M9", 122.754, 126.420], ["M9", 122.754, 130.420], ["M9", 122.754, 134.420],
    ["M9", 122.754, 226.420], ["M9", 122.754, 230.420], ["M9", 122.754, 234.420],
    ["M9", 122.754, 326.420], ["M9", 122.754, 330.420], ["M9", 122.754, 334.420],
    ["M9", 122.754, 426.420], ["M9", 122.754, 430.420], ["M9", 122.754, 434.420],
    ["M9", 172.754, 76.420], ["M9", 172.754, 80.420], ["M9", 172.754, 84.420],
    ["M9", 172.754, 176.420], ["M9", 172.754, 180.420], ["M9", 172.754, 184.420],
    ["M9", 172.754, 276.420], ["M9", 172.754, 280.420], ["M9", 172.754, 284.420],
    ["M9", 172.754, 376.420], ["M9", 172.754, 380.420], ["M9", 172.754, 384.420],
    ["M9", 172.754, 476.420], ["M9", 172.754, 480.420], ["M9", 172.754, 484.420],
    ["M9", 222.754, 26.420], ["M9", 222.754, 30.420], ["M9", 222.754, 34.420],
    ["M9", 222.754, 126.420], ["M9", 222.754, 130.420], ["M9", 222.754, 134.420],
    ["M9", 222.754, 226.420], ["M9", 222.754, 230.420], ["M9", 222.754, 234.420],
    ["M9", 222.754, 326.420], ["M9", 222.754, 330.420], ["M9", 222.754, 334.420],
    ["M9", 222.754, 426.420], ["M9", 222.754, 430.420], ["M9", 222.754, 434.420],
    ["M9", 272.754, 76.420], ["M9", 272.754, 80.420], ["M9", 272.754, 84.420],
    ["M9", 272.754, 176.420], ["M9", 272.754, 180.420], ["M9", 272.754, 184.420],
    ["M9", 272.754, 276.420], ["M9", 272.754, 280.420], ["M9", 272.754, 284.420],
    ["M9", 272.754, 376.420], ["M9", 272.754, 380.420], ["M9", 272.754, 384.420],
    ["M9", 272.754, 476.420], ["M9", 272.754, 480.420], ["M9", 272.754, 484.420],
    ["M9", 322.754, 26.420], ["M9", 322.754, 30.420], ["M9", 322.754, 34.420],
    ["M9", 322.754, 126.420], ["M9", 322.754, 130.420], ["M9", 322.754, 134.420],
    ["M9", 322.754, 226.420], ["M9", 322.754, 230.420], ["M9", 322.754, 234.420],
    ["M9", 322.754, 326.420], ["M9", 322.754, 330.420], ["M9", 322.754, 334.420],
    ["M9", 322.754, 426.420], ["M9", 322.754, 430.420], ["M9", 322.754, 434.420],
    ["M9", 372.754, 76.420], ["M9", 372.754, 80.420], ["M9", 372.754, 84.420],
    ["M9", 372.754, 176.420], ["M9", 372.754, 180.420], ["M9", 372.754, 184.420],
    ["M9", 372.754, 276.420], ["M9", 372.754, 280.420], ["M9", 372.754, 284.420],
    ["M9", 372.754, 376.420], ["M9", 372.754, 380.420], ["M9", 372.754, 384.420],
    ["M9", 372.754, 476.420], ["M9", 372.754, 480.420], ["M9", 372.754, 484.420],
    ["M9", 422.754, 26.420], ["M9", 422.754, 30.420], ["M9", 422.754, 34.420],
    ["M9", 422.754, 126.420], ["M9", 422.754, 130.420], ["M9", 422.754, 134.420],
    ["M9", 422.754, 226.420], ["M9", 422.754, 230.420], ["M9", 422.754, 234.420],
    ["M9", 422.754, 326.420], ["M9", 422.754, 330.420], ["M9", 422.754, 334.420],
    ["M9", 422.754, 426.420], ["M9", 422.754, 430.420], ["M9", 422.754, 434.420],
    ["M9", 472.754, 76.420], ["M9", 472.754, 80.420], ["M9", 472.754, 84.420],
    ["M9", 472.754, 176.420], ["M9", 472.754, 180.420], ["M9", 472.754, 184.420],
    ["M9", 472.754, 276.420], ["M9", 472.754, 280.420], ["M9", 472.754, 284.420],
    ["M9", 472.754, 376.420], ["M9", 472.754, 380.420], ["M9", 472.754, 384.420],
    ["M9", 472.754, 476.420], ["M9", 472.754, 480.420], ["M9", 472.754, 484.420],
    ["M9", 522.754, 26.420], ["M9", 522.754, 30.420], ["M9", 522.754, 34.420],
    ["M9", 522.754, 126.420], ["M9", 522.754, 130.420], ["M9", 522.754, 134.420],
    ["M9", 522.754, 226.420], ["M9", 522.754, 230.420], ["M9", 522.754, 234.420],
    ["M9", 522.754, 326.420], ["M9", 522.754, 330.420], ["M9", 522.754, 334.420],
    ["M9", 522.754, 426.420], ["M9", 522.754, 430.420], ["M9", 522.754, 434.420],
    ["M9", 572.754, 76.420], ["M9", 572.754, 80.420], ["M9", 572.754, 84.420],
    ["M9", 572.754, 176.420], ["M9", 572.754, 180.420], ["M9", 572.754, 184.420],
    ["M9", 572.754, 276.420], ["M9", 572.754, 280.420], ["M9", 572.754, 284.420],
    ["M9", 572.754, 376.420], ["M9", 572.754, 380.420], ["M9", 572.754, 384.420],
    ["M9", 572.754, 476.420], ["M9", 572.754, 480.420], ["M9", 572.754, 484.420],
    ["M9", 622.754, 26.420], ["M9", 622.754, 30.420], ["M9", 622.754, 34.420],
    ["M9", 622.754, 126.420], ["M9", 622.754, 130.420], ["M9", 622.754, 134.420],
    ["M9", 622.754, 226.420], ["M9", 622.754, 230.420], ["M9", 622.754, 234.420],
    ["M9", 622.754, 326.420], ["M9", 622.754, 330.420], ["M9", 622.754, 334.420],
    ["M9", 622.754, 426.420], ["M9", 622.754, 430.420], ["M9", 622.754, 434.420],
]
sources.VSS = [
    ["M9", 30.754, 76.420], ["M9", 30.754, 80.420], ["M9", 30.754, 84.420],
    ["M9", 30.754, 176.420], ["M9", 30.754, 180.420], ["M9", 30.754, 184.420],
    ["M9", 30.754, 276.420], ["M9", 30.754, 280.420], ["M9", 30.754, 284.420],
    ["M9", 30.754, 376.420], ["M9", 30.754, 380.420], ["M9", 30.754, 384.420],
    ["M9", 30.754, 476.420], ["M9", 30.754, 480.420], ["M9", 30.754, 484.420],
    ["M9", 80.754, 26.420], ["M9", 80.754, 30.420], ["M9", 80.754, 34.420],
    ["M9", 80.754, 126.420], ["M9", 80.754, 130.420], ["M9", 80.754, 134.420],
    ["M9", 80.754, 226.420], ["M9", 80.754, 230.420], ["M9", 80.754, 234.420],
    ["M9", 80.754, 326.420], ["M9", 80.754, 330.420], ["M9", 80.754, 334.420],
    ["M9", 80.754, 426.420], ["M9", 80.754, 430.420], ["M9", 80.754, 434.420],
    ["M9", 130.754, 76.420], ["M9", 130.754, 80.420], ["M9", 130.754, 84.420],
    ["M9", 130.754, 176.420], ["M9", 130.754, 180.420], ["M9", 130.754, 184.420],
    ["M9", 130.754, 276.420], ["M9", 130.754, 280.420], ["M9", 130.754, 284.420],
    ["M9", 130.754, 376.420], ["M9", 130.754, 380.420], ["M9", 130.754, 384.420],
    ["M9", 130.754, 476.420], ["M9", 130.754, 480.420], ["M9", 130.754, 484.420],
    ["M9", 180.754, 26.420], ["M9", 180.754, 30.420], ["M9", 180.754, 34.420],
    ["M9", 180.754, 126.420], ["M9", 180.754, 130.420], ["M9", 180.754, 134.420],
    ["M9", 180.754, 226.420], ["M9", 180.754, 230.420], ["M9", 180.754, 234.420],
    ["M9", 180.754, 326.420], ["M9", 180.754, 330.420], ["M9", 180.754, 334.420],
    ["M9", 180.754, 426.420], ["M9", 180.754, 430.420], ["M9", 180.754, 434.420],
    ["M9", 230.754, 76.420], ["M9", 230.754, 80.420], ["M9", 230.754, 84.420],
    ["M9", 230.754, 176.420], ["M9", 230.754, 180.420], ["M9", 230.754, 184.420],
    ["M9", 230.754, 276.420], ["M9", 230.754, 280.420], ["M9", 230.754, 284.420],
    ["M9", 230.754, 376.420], ["M9", 230.754, 380.420], ["M9", 230.754, 384.420],
    ["M9", 230.754, 476.420], ["M9", 230.754, 480.420], ["M9", 230.754, 484.420],
    ["M9", 280.754, 26.420], ["M9", 280.754, 30.420], ["M9", 280.754, 34.420],
    ["M9", 280.754, 126.420], ["M9", 280.754, 130.420], ["M9", 280.754, 134.420],
    ["M9", 280.754, 226.420], ["M9", 280.754, 230.420], ["M9", 280.754, 234.420],
    ["M9", 280.754, 326.420], ["M9", 280.754, 330.420], ["M9", 280.754, 334.420],
    ["M9", 280.754, 426.420], ["M9", 280.754, 430.420], ["M9", 280.754, 434.420],
    ["M9", 330.754, 76.420], ["M9", 330.754, 80.420], ["M9", 330.754, 84.420],
    ["M9", 330.754, 176.420], ["M9", 330.754, 180.420], ["M9", 330.754, 184.420],
    ["M9", 330.754, 276.420], ["M9", 330.754, 280.420], ["M9", 330.754, 284.420],
    ["M9", 330.754, 376.420], ["M9", 330.754, 380.420], ["M9", 330.754, 384.420],
    ["M9", 330.754, 476.420], ["M9", 330.754, 480.420], ["M9", 330.754, 484.420],
    ["M9", 380.754, 26.420], ["M9", 380.754, 30.420], ["M9", 380.754, 34.420],
    ["M9", 380.754, 126.420], ["M9", 380.754, 130.420], ["M9", 380.754, 134.420],
    ["M9", 380.754, 226.420], ["M9", 380.754, 230.420], ["M9", 380.754, 234.420],
    ["M9", 380.754, 326.420], ["M9", 380.754, 330.420], ["M9", 380.754, 334.420],
    ["M9", 380.754, 426.420], ["M9", 380.754, 430.420], ["M9", 380.754, 434.420],
    ["M9", 430.754, 76.420], ["M9", 430.754, 80.420], ["M9", 430.754, 84.420],
    ["M9", 430.754, 176.420], ["M9", 430.754, 180.420], ["M9", 430.754, 184.420],
    ["M9", 430.754, 276.420], ["M9", 430.754, 280.420], ["M9", 430.754, 284.420],
    ["M9", 430.754, 376.420], ["M9", 430.754, 380.420], ["M9", 430.754, 384.420],
    ["M9", 430.754, 476.420], ["M9", 430.754, 480.420], ["M9", 430.754, 484.420],
    ["M9", 480.754, 26.420], ["M9", 480.754, 30.420], ["M9", 480.754, 34.420],
    ["M9", 480.754, 126.420], ["M9", 480.754, 130.420], ["M9", 480.754, 134.420],
    ["M9", 480.754, 226.420], ["M9", 480.754, 230.420], ["M9", 480.754, 234.420],
    ["M9", 480.754, 326.420], ["M9", 480.754, 330.420], ["M9", 480.754, 334.420],
    ["M9", 480.754, 426.420], ["M9", 480.754, 430.420], ["M9", 480.754, 434.420],
    ["M9", 530.754, 76.420], ["M9", 530.754, 80.420], ["M9", 530.754, 84.420],
    ["M9", 530.754, 176.420], ["M9", 530.754, 180.420], ["M9", 530.754, 184.420],
    ["M9", 530.754, 276.420], ["M9", 530.754, 280.420], ["M9", 530.754, 284.420],
    ["M9", 530.754, 376.420], ["M9", 530.754, 380.420], ["M9", 530.754, 384.420],
    ["M9", 530.754, 476.420], ["M9", 530.754, 480.420], ["M9", 530.754, 484.420],
    ["M9", 580.754, 26.420], ["M9", 580.754, 30.420], ["M9", 580.754, 34.420],
    ["M9", 580.754, 126.420], ["M9", 580.754, 130.420], ["M9", 580.754, 134.420],
    ["M9", 580.754, 226.420], ["M9", 580.754, 230.420], ["M9", 580.754, 234.420],
    ["M9", 580.754, 326.420], ["M9", 580.754, 330.420], ["M9", 580.754, 334.420],
    ["M9", 580.754, 426.420], ["M9", 580.754, 430.420], ["M9", 580.754, 434.420],
    ["M9", 630.754, 76.420], ["M9", 630.754, 80.420], ["M9", 630.754, 84.420],
    ["M9", 630.754, 176.420], ["M9", 630.754, 180.420], ["M9", 630.754, 184.420],
    ["M9", 630.754, 276.420], ["M9", 630.754, 280.420], ["M9", 630.754, 284.420],
    ["M9", 630.754, 376.420], ["M9", 630.754, 380.420], ["M9", 630.754, 384.420],
    ["M9", 630.754, 476.420], ["M9", 630.754, 480.420], ["M9", 630.754, 484.420],
]

# Cuyo-SCE slice partition
include = "signoff/sce_slice.limits.toml"
design = "designs/sce_slice.json"

# The routed database by default. The logic checks can also read the
# unplaced netlist database (-D database=synth) before there is a layout.
[vars]
database = "final"

[files]
synth = "build/sce_slice/synth.v"
odb = "build/sce_slice/$database.odb"
gds = "build/sce_slice/final.gds"

# SRAMs: the kit's LEF, run-time Liberty copies without internal power, and
# the project's behavioural models, because the kit's register file model
# has the wrong ports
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
sdc = ["flow/sdc/sce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sce_slice.shift.sdc"]

# Port budgets. Every data port is registered inside the slice and the top
# gets 70% of the period. Test ports go straight through the top from its
# pins, so the slice keeps half the period for them. Data inputs come from
# the top's column stage registers, whose clock-to-output at FF is at least
# 22 ps in the kit, so their minimum delay is 20 ps. The first entry that
# matches a key binds, so the test ports come first.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.8232]
output_ns = [0.0, 0.8232]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# The slice is tested where it stands, so its power comes from the top's
# workload run, over the full-width copy burst that the run prints
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become SDFH scan flops at the floorplan and are stitched into four chains after placement; the RTL declares the scan ports and ties scan_out low"

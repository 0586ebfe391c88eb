# Cuyo-SCE slice partition, limits from the specification
kind = "block"
kit = "asap7"

# About 25,000 cells are planned. This is a ceiling at twice that, because synthesis settings alone move the count by half.
cells = 50000

[limits]
# 3% per rail at 1.25 times the match-copy workload's power, 1.0% of it inside the slice.
# Sign-off measures at the workload's own power, so the bar is 1.0 / 1.25.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM counts at the specification's figure.
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5

# Scan shift comes first, because the first entry that matches binds.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Cuyo-SCE top level, limits from the specification
kind = "block"
kit = "asap7"

# The top's own logic is about 12,000 cells. This is a ceiling at twice that.
cells = 24000

[limits]
# 3% per rail at 1.25 times the match-copy workload's power, 2.0% of it from the bumps to the slice pins.
# Sign-off measures at the workload's own power, so the bar is 2.0 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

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

# Compressed input, both directions of its handshake
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Decompressed output, both directions of its handshake
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Spill and fill channel
[[timing.port]]
name = ["spill_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Throughput from the testbench's FIGURE lines
[[goal]]
figure = "bench_literals_per_cycle"
min = 0.95

[[goal]]
figure = "sequence_rate"
value = "3 * bench_sequences_per_cycle"
min = 0.95

[[goal]]
figure = "copy_rate"
value = "bench_copy_bytes_per_cycle / bench_copy_width"
min = 0.95

[[goal]]
figure = "bench_context_swap_cycles"
max = 300

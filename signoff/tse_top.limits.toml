# Token search engine top level: limits from the specification.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice its estimate of 17,000 cells
cells = 34000

[limits]
# Static drop in the top grid, its share of the 2% for both levels
ir_drop_pct = 1.6

[routing]
# Top signals route up to M7, M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs count 3 mW each inside the partition, whose own run gives each placement's power here

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz: every port gets 3 ns outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Log stream from the abutting decompressor
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Match records to the writer across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Outline about 1.4:1 wide: four partitions with their channels give 574.1 um, so
# 1.4:1 is 235,400 um2 and 240,000 um2 allows 1.37:1 (a strip of about 67 um)
[[goal]]
figure = "die_area_um2"
max = 240000

# Sustained log workload: at least 0.9 beats per cycle
[[goal]]
figure = "bench_workload_beats_per_kcycle"
min = 900

# Lookup latency: at most seven cycles, equal for every bank
[[goal]]
figure = "bench_lookup_latency_max_cycles"
max = 7

[[goal]]
figure = "lookup_latency_spread_cycles"
value = "bench_lookup_latency_max_cycles - bench_lookup_latency_min_cycles"
max = 0

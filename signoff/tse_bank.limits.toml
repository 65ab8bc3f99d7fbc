# Dictionary-bank partition: limits from the specification.
# Port budgets of the partition are derived in the plan and set in its own configuration.
kind = "block"
kit = "asap7"

# Planned size: twice the partition's estimate of 19,000 cells
cells = 38000

[limits]
# Static drop inside the partition, its share of the 2% for both levels
ir_drop_pct = 0.4

[routing]
# Partitions route on M1 to M6, the top routes M7 over them
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each SRAM counts 3 mW
macro_mw.fakeram_256x128 = 3.0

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

# Outline fixed at RTL freeze: 130.032 x 163.620 um, from the synthesized area with taps at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 21280

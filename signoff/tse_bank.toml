# Dictionary-bank partition: implementation side of the sign-off configuration
include = "signoff/tse_bank.limits.toml"
design = "designs/tse_bank.json"

# The ECO stage gives the signed-off database. Its parasitics come from a
# run on the routed database before it: -D bank_stage=8_final
[vars]
bank_build = "build/tse_bank"
bank_stage = "9_eco"

[files]
synth = "$bank_build/1_synth.v"
odb = "$bank_build/$bank_stage.odb"
gds = "$bank_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_bank.shift.sdc"]

# Scan shift at 100 MHz: every port gets 3 ns outside. Requests and reset
# come from top registers and change no earlier than 30 ps after the clock;
# the scan inputs are given 0 ps in the constraints, within this bound.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Partition budgets in func, derived from the top in the specification.
# Every input is registered at the port edge, and the earliest a top
# register can change it is its clock-to-output plus the shortest wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

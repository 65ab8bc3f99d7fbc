# Token search engine top level: implementation side of the sign-off configuration
include = ["signoff/tse_top.limits.toml", "signoff/tse_top.power.toml"]
design = "design.json"
patience = 4

# The slew ECO after the ECO stage gives the signed-off database. The ECO
# stages' parasitics come from runs on the databases before them:
# -D top_stage=8_final and -D top_stage=9_eco
[vars]
top_build = "build/tse_top"
top_stage = "9_eco_slew"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/$top_stage.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "tse_bank"
lef = "build/tse_bank/abstract/tse_bank.lef"
gds = "build/tse_bank/final.gds"
lib = { slow = "build/tse_bank/abstract/tse_bank_ss.lib", typical = "build/tse_bank/abstract/tse_bank_tt.lib", fast = "build/tse_bank/abstract/tse_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The functional SDC makes the setup of the scan ports' paths false, which
# makes them asynchronous inputs here
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_en is low in functional mode, so no scan flop takes its SI input: every path from a scan port ends at a chain's first SI pin, and shift mode times them"

[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every output word is a packet of its own, so tlast is tied high, as the specification's Output words section states"

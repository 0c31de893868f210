# the power feed points are generated from the top grid (make power-sources)
include = ["signoff/pucch_engine.limits.toml", "signoff/pucch_engine_power.toml"]
design = "designs/pucch_engine_eco.json"

# the patched RTL is synthesised afresh for the equivalence check (make
# eco-synth), and the ECO itself is made on the frozen engine's final database
[files]
synth = "build/pucch_engine_eco/synth.v"
odb = "build/pucch_engine/eco.odb"
gds = "build/pucch_engine/eco.gds"

# The change adds the saturation flags and selects between the shifters and
# the drain registers, so the netlist differs in function. Ports, pins,
# outline, the clock tree and every placed cell and macro of the final
# database stay.
[frozen]
start = "build/pucch_engine/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/pucch_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_engine_shift.sdc"]

# engine budgets: half the period on each side, with hold counted from 0,
# and a quarter for scan_en, which fans out to every scan flop
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.2034]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4069]
output_ns = [0.0, 0.4069]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/macros/fakeregfile_128x64.sv"]

# The engine leaves the report's engine field to the top's report stage,
# which writes each engine's number into it, and bits 63:62 are reserved and
# read as 0.
[[allow]]
what = "constant_output"
names = ["rpt_data[16]", "rpt_data[17]", "rpt_data[18]", "rpt_data[62]", "rpt_data[63]"]
reason = "engine field filled in by the top's report stage; bits 63:62 reserved as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"

# the power feed points are generated from the top grid (make power-sources)
include = ["signoff/pucch_top.limits.toml", "signoff/pucch_top_power.toml"]
design = "designs/pucch_top.json"

# the routed database before its repair can be judged with -D stage=routed
[vars]
engine_view = "pucch_engine"
stage = "final"

[files]
synth = "build/pucch_top/synth.v"
odb = "build/pucch_top/$stage.odb"
gds = "build/pucch_top/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_top_shift.sdc"]

# reset and scan, a tenth of the period in func
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.0813]
output_ns = [0.0, 0.0813]

# every port in shift, half the tester's period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The engine's placed views serve the early run of the top's placement; the
# full run takes the routed engine's (-D engine_view=final_views/pucch_engine).
[[macro]]
name = "pucch_engine"
lef = "build/pucch_engine/$engine_view.lef"
gds = "build/pucch_engine/final.gds"
lib = { slow = "build/pucch_engine/${engine_view}_slow.lib", typical = "build/pucch_engine/${engine_view}_typical.lib", fast = "build/pucch_engine/${engine_view}_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"

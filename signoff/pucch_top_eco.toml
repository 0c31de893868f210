# the power feed points are generated from the top grid (make power-sources)
include = ["signoff/pucch_top.limits.toml", "signoff/pucch_top_power.toml"]
design = "designs/pucch_top_eco.json"

# In shift mode both clock pins take the tester's one clock (the shift
# SDC's two 200 MHz clocks at the same phase); in functional mode axi_clk
# is generated from clk.
related_clocks = [["clk", "axi_clk"]]

# the views of the engine's ECO database
[vars]
engine_view = "eco_views/pucch_engine"

# The top's own RTL is unchanged and its synthesis takes the engine as a
# black box, so the frozen synthesis stands. Its ECO database takes the
# engine's new views and GDS and is repaired against them.
[files]
synth = "build/pucch_top/synth.v"
odb = "build/pucch_top/eco.odb"
gds = "build/pucch_top/eco.gds"

# Timing repair may resize and buffer the top's own logic. The clock tree is
# left out, since the engines' clk pins are driven early by their insertion
# delay, which the ECO can change.
[frozen]
start = "build/pucch_top/final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]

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

[[macro]]
name = "pucch_engine"
lef = "build/pucch_engine/$engine_view.lef"
gds = "build/pucch_engine/eco.gds"
lib = { slow = "build/pucch_engine/${engine_view}_slow.lib", typical = "build/pucch_engine/${engine_view}_typical.lib", fast = "build/pucch_engine/${engine_view}_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis"

# Interface, AXI4-Lite registers: both responses are always OKAY, addresses
# are word aligned, and every writable field lies in bits 15:0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "write and read responses are always OKAY (0)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "addresses are word aligned (bits 1:0 ignored) and no writable field lies above bit 15, so the upper data bits and their strobes are not read"

# Bits 63:62 of an engine's report are reserved and tied to 0 inside the
# engine (its listed constant outputs), so its timing view gives them no
# clock and they reach the report stage as if asynchronous.
[[crossing]]
scheme = "static"
from = ["u_engine_*.rpt_data[62]", "u_engine_*.rpt_data[63]"]
reason = "reserved report bits, constant 0 in every engine"

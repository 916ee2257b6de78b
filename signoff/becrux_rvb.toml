include = ["signoff/becrux_rvb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/becrux_rvb.v"
def = "build/flow/final/becrux_rvb.def"
gds = "build/flow/final/becrux_rvb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram7_2048x39.lib", typical = "build/tech/macros/fakeram7_2048x39.lib", fast = "build/tech/macros/fakeram7_2048x39.lib" }
model = ["sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram_256x64.lib", typical = "build/tech/macros/fakeram_256x64.lib", fast = "build/tech/macros/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram_256x128.lib", typical = "build/tech/macros/fakeram_256x128.lib", fast = "build/tech/macros/fakeram_256x128.lib" }
model = ["sim/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sin_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sout_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

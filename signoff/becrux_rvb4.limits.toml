# becrux_rvb4: the four-lane derivative, the specification's targets
kind = "block"
kit = "asap7"
# ceiling for the top level without its lanes: twice its planned 50,000 cells
cells = 100000

# the drops of lane and top add, so each level has half of the 3% per rail
[limits]
ir_drop_pct = 1.5

# corners: setup at SS (0.63 V, 100 C), hold at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# crossings and asynchronous inputs: one core period
max_delay_ns = 0.868

# core clock from the audio PLL, 24,000 x 48 kHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.868
uncertainty_ns = [0.008, 0.026]

# fabric clock of the AXI4 port
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register port clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# sample streams, routing matrix adjacent
[[timing.port]]
name = "sin_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sout_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4 master, NoC router across the die
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM power for the IR-drop analysis
[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

# one slot per lane per cycle: 24,000 in a 48 kHz frame, in the slowest of the four lanes
[[goal]]
figure = "bench_lane_slots_per_frame"
min = 24000

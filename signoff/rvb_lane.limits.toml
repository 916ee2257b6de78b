# rvb_lane: the hardened lane of the four-lane derivative, the specification's targets
kind = "block"
kit = "asap7"
# ceiling: twice the planned 33,300 cells of one lane
cells = 68000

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

# core clock from the audio PLL, 24,000 x 48 kHz, on the lane's clock port
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.868
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM power for the IR-drop analysis
[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 1.5 }

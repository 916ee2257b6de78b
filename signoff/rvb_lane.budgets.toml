# Port budgets of the hardened lane. Every crossing between a lane and the hub runs from a flop
# on one side to a flop on the other, and the two shares add up to at most 842 ps (868 ps less
# 26 ps of setup uncertainty). The delays below are the hub's shares. Each is the hub's own logic
# at that port in the released layout's port timing, plus 205 ps for the planned 330 um of spine,
# plus half of what the lane's need leaves over, rounded down to 10 ps. The lane's need was
# measured on its first routed layout at a hub share of 450 ps (200 ps on the reset and the bus
# inputs). constraints/rvb_lane_func_ports.tcl and constraints/rvb_lane_shift_ports.tcl are
# written from this file by scripts/lane_budgets.py.

# clock from the top's tree
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

# frame counter, registered at the lane's edge (hub 70 to 120 ps and wire, lane 283 ps)
[[timing.port]]
name = "frame_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"

# register bus, registered at the lane's edge (inputs: hub 59 to 99 ps and wire, lane up to
# 375 ps; read data: hub 137 ps and wire, lane 331 ps)
[[timing.port]]
name = "bus_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# input stream, registered at the lane's edge (hub 131 to 174 ps and wire, lane up to 317 ps)
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"

# output stream
# The hub merges the lanes' words behind the port with 359 ps of logic, which with the spine
# leaves the lane 278 ps against the 306 ps that it took. The hub's share is 550 ps, short by 14 ps
# for the hub, and the lane is held to 292 ps.
[[timing.port]]
name = "out_word"
modes = ["func", "shift"]
output_ns = [0.0, 0.55]
load_ff = 10.0

# (hub 26 ps and wire, lane 298 ps)
[[timing.port]]
name = "out_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.38]
load_ff = 10.0

# (hub 117 ps and wire, lane 295 ps)
[[timing.port]]
name = "out_pop"
modes = ["func", "shift"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"

# external reads through the crossbar (read data: hub 125 to 238 ps and wire, lane up to 352 ps,
# so 48 ps to spare in all; requests: hub 58 to 85 ps and wire, lane up to 337 ps)
[[timing.port]]
name = "ext_rd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# external writes into the gather registers (hub 61 to 112 ps and wire, lane up to 343 ps)
[[timing.port]]
name = "ext_wr_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.38]
load_ff = 10.0

# lane status (run_ready: hub 23 ps and wire, lane 293 ps; clear_busy: hub 148 ps and wire,
# lane 268 ps)
[[timing.port]]
name = "run_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.38]
load_ff = 10.0

[[timing.port]]
name = "clear_busy"
modes = ["func", "shift"]
output_ns = [0.0, 0.46]
load_ff = 10.0

# core reset from the hub's synchronizer, a synchronous input
# It reaches all 10,400 flops of the lane, whose tree took 573 ps. That leaves the hub 269 ps for
# a copy of the synchronizer's last stage for each lane at the spine and its wire.
[[timing.port]]
name = "rst"
modes = ["func", "shift"]
input_ns = [0.0, 0.26]
driver = "BUFx2_ASAP7_75t_L"

# scan, timed in shift mode only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

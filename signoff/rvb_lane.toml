include = ["signoff/rvb_lane.limits.toml", "signoff/rvb_lane.budgets.toml", "signoff/rvb_lane.sources.toml"]
design = "designs/rvb_lane.json"

# The hardened lane of release 2.0, on the kit update from synthesis on. The top places it
# four times and times it by its Liberty views.
[files]
synth = "build/rvb_lane/synth/rvb_lane.v"
def = "build/rvb_lane/flow/final/rvb_lane.def"
gds = "build/rvb_lane/flow/final/rvb_lane.gds"

# restricted libraries and raised extraction rules of the kit update
[[corner]]
name = "SS"
lib = ["build/tech/eco/lib/*_SS_*.lib", "build/tech/lib/asap7sc7p5t_INVBUF_*_SS_*.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib"]
rcx = "build/tech/eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/tech/eco/lib/*_TT_*.lib", "build/tech/lib/asap7sc7p5t_INVBUF_*_TT_*.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib"]
rcx = "build/tech/eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/tech/eco/lib/*_FF_*.lib", "build/tech/lib/asap7sc7p5t_INVBUF_*_FF_*.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_*.lib"]
rcx = "build/tech/eco/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/rvb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rvb_lane_shift.sdc"]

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

# The lane has one clock, and its reset comes from the hub's synchronizer as a synchronous
# input with a port budget, so it has no crossing.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

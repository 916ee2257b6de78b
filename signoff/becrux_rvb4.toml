include = ["signoff/becrux_rvb4.limits.toml", "signoff/becrux_rvb4.sources.toml", "signoff/becrux_rvb.shared.toml"]
design = "designs/becrux_rvb4.json"

# The top of release 2.0: the hub, with four copies of the hardened lane, on the kit update
# from synthesis on. The lanes are timed by their Liberty views.
[files]
synth = "build/becrux_rvb4/synth/becrux_rvb.v"
def = "build/becrux_rvb4/flow/final/becrux_rvb.def"
gds = "build/becrux_rvb4/flow/final/becrux_rvb.gds"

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
sdc = ["constraints/becrux_rvb4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/becrux_rvb4_shift.sdc"]

# the hardened lane, in the copy of its hand-off that the top was built with; its memories
# have their entries in the shared configuration
[[macro]]
name = "rvb_lane"
lef = "build/becrux_rvb4/lane/rvb_lane.lef"
gds = "build/becrux_rvb4/lane/rvb_lane.gds"
lib = { slow = "build/becrux_rvb4/lane/rvb_lane_SS.lib", typical = "build/becrux_rvb4/lane/rvb_lane_TT.lib", fast = "build/becrux_rvb4/lane/rvb_lane_FF.lib" }
# the lane's whole sign-off run, which make signoff-2.0 writes before the top's
report = "build/rvb_lane/signoff/rvb_lane/report.json"

# The lanes' chains reach their scan inputs straight from the top's ports. In the functional
# mode the tester holds those pins, and scan_en = 0 deselects every scan data pin in the lanes.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "tester pins into the lanes' scan data pins, which scan_en = 0 deselects in this mode"

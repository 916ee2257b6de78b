include = ["signoff/becrux_rvb_1200.limits.toml", "signoff/power_sources.toml", "signoff/becrux_rvb.shared.toml"]
design = "design_1200.json"

# The 1.2 GHz speed grade: the released RTL implemented anew at 0.833 ns on the kit update,
# inside the released outline and pins.
[files]
synth = "build/grade_1200/synth/becrux_rvb.v"
def = "build/grade_1200/flow/final/becrux_rvb.def"
gds = "build/grade_1200/flow/final/becrux_rvb.gds"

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

# The chip takes either release in the same place, so the grade keeps the frozen block's
# outline, pin shapes, pin order and ports.
[frozen]
start = "build/flow/final/becrux_rvb.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "logic and netlist are left out because synthesis at 0.833 ns on the restricted libraries maps the RTL to other gates (equivalence with the RTL is checked instead), clock_tree and placement because the grade is placed and its trees built anew, and base_layers because it is routed anew"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

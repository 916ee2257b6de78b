include = ["signoff/becrux_rvb.limits.toml", "signoff/power_sources.toml", "signoff/becrux_rvb.shared.toml"]
design = "design.json"

# The kit update's ECO on the frozen final layout. Its function is the frozen RTL's, so
# the synthesized netlist of the freeze stays the reference.
[files]
synth = "build/synth/becrux_rvb.v"
def = "build/flow/eco/becrux_rvb.def"
gds = "build/flow/eco/becrux_rvb.gds"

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

[frozen]
start = "build/flow/final/becrux_rvb.def"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree", "placement"]
reason = "netlist is left out because the ECO adds hold and slew buffers, and base_layers because those buffers take sites that fill held and their nets are routed on the base layers"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2: CTRL.HALT, STATUS.HALTED and the new ID, made in metal on the routed layout of
# release 1.1. The resynthesized RTL of the change is the reference of equiv and rtl.
include = ["signoff/osmanthus_mhp.limits.toml", "signoff/osmanthus_mhp_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/14_metal.def"
gds = "build/eco/osmanthus_mhp.gds"

[frozen]
start = "build/osmanthus_mhp/13_fill.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change: every cell, fill cell, pin and the outline of release 1.1 stay as they are"

# the margins of release 1.0, which the change must keep
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0244

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0061

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0061

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

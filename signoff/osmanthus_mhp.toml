# Release 2.2: release 2.1's layout at the chip's clock, clk_core at 1.188 GHz. It reads the grade's
# build and runs no synthesis or layout stage of its own.
include = ["signoff/osmanthus_mhp.limits.toml", "signoff/osmanthus_mhp_common.toml"]
design = "$description"

# the layout's build folder, and the design description, which scripts/levels.py writes from the
# grade's with clk_core at this level's period
[vars]
layout = "build/osmanthus_mhp"
description = "designs/osmanthus_mhp.json"
core_period_ps = "841.75"

[files]
synth = "$layout/1_synth.v"
def = "$layout/13_fill.def"
gds = "$layout/osmanthus_mhp.gds"

# both modes read the chip's clk_core period, which sets the crossing and reset bounds as well
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD_PS = "$core_period_ps" }

# The limits give the longest period alone, so a configuration that received the grade's 769.23 ps
# would pass them. The goal holds the chip's period from below. A goal can catch no planted fault, so
# its failure on the grade's period and description was shown by a run of its own (run 11).
[[goal]]
figure = "period_clk_core_ns"
min = 0.8415

# release 1.2's margins: hold at FF in both modes, and the macro's share of the static drop
# (Osmanthus-MHP specification, section Power grid)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0061

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0061

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# The faults below are those of checks that depend on the clock. The layout's own checks (scan,
# floorplan, spares, abstract, hand-off LEF and Liberty reading, register file) read no period and
# plant their faults at the grade's level, on the same build.
[[fault]]
patch = "tests/faults/template_latency_long.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bridge_rdata_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/buf_ram_gate_from_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_product_valid_set.patch"
command = "make reset-sim LEVEL=osmanthus_mhp"
says = "enable 1 after the reset with no transfer"

[[fault]]
patch = "tests/faults/blend_read_gate_reset.patch"
command = "make reset-sim LEVEL=osmanthus_mhp"
says = "closed while its domain is in reset"

# the grade's functional constraint view in place of the chip clock's fails the read-back against
# the constraints that sign-off read at this level
[[fault]]
name = "grade_view_at_chip_clock"
build = "cp build/osmanthus_mhp/osmanthus_mhp_1300mhz_func_SS.sdc build/osmanthus_mhp/osmanthus_mhp_1188mhz_func_SS.sdc"
command = "signoff run signoff/osmanthus_mhp.toml -j 4 --only sdc --out build/signoff/views_chip > build/signoff_views_chip.log || true; make views-budgets LEVEL=osmanthus_mhp SIGNOFF_DIR=build/signoff/views_chip"
says = "VIEW FAIL constraints func SS: clk_core has the period 769.23 ps"
needs = ["build/osmanthus_mhp/13_fill.def", "build/osmanthus_mhp/osmanthus_mhp_1300mhz_func_SS.sdc"]

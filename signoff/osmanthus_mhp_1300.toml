# The 1.30 GHz speed grade: release 2.1's layout, with clock gates on the RAM clocks and on rarely
# loaded register banks, laid out as a drop-in for release 2.0 (same function, outline, pins and pin
# order). Release 2.2 signs the same build off at the chip's clock in signoff/osmanthus_mhp.toml.
include = ["signoff/osmanthus_mhp_1300.limits.toml", "signoff/osmanthus_mhp_common.toml"]
design = "$description"

# the layout's build folder, and the design description; trial layouts are timed with -D layout=FOLDER
[vars]
layout = "build/osmanthus_mhp"
description = "design.json"
core_period_ps = "769.23"

[files]
synth = "$layout/1_synth.v"
def = "$layout/13_fill.def"
gds = "$layout/osmanthus_mhp.gds"

# both modes read the grade's clk_core period, which sets the crossing and reset bounds as well
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD_PS = "$core_period_ps" }

# release 1.2's margins that the grade keeps: hold at FF in both modes, and the macro's share of the
# static drop (Osmanthus-MHP specification, section Power grid)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0061

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0061

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# the project's own checks, each shown to fail on a damaged copy
[[fault]]
patch = "tests/faults/template_latency_long.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bridge_rdata_load.patch"
fails = "bench"

# a buffer RAM's clock gate enabled by the request term that loads chip_enable: the gate passes the
# edge before each access and blocks the access itself
[[fault]]
patch = "tests/faults/buf_ram_gate_from_request.patch"
fails = "bench"

# the write sweep's phase taken from a product with $realtime, which the sign-off simulator evaluates
# on whole nanoseconds: the sweep counts the write's data a core cycle late
[[fault]]
patch = "tests/faults/phase_from_time_product.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/lane_product_valid_set.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "enable 1 after the reset with no transfer"

[[fault]]
patch = "tests/faults/lane_sample_valid_reset.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "enable x after the reset with no transfer"

[[fault]]
patch = "tests/faults/lane_sample_gate_open.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "open with nothing to load"

[[fault]]
patch = "tests/faults/blend_read_gate_reset.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "closed while its domain is in reset"

[[fault]]
patch = "tests/faults/blend_read_capture_load.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "enable 1 after the reset with no transfer"

# a gate enable raised a few core cycles after a register read that follows a core reset: the read
# loads no register, so it does not end the quiet run of a gate outside the register file
[[fault]]
patch = "tests/faults/solver_gate_after_read.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "enable 1 after the reset with no transfer"

[[fault]]
patch = "tests/faults/ahb_hreadyout_reset.patch"
command = "make reset-sim LEVEL=osmanthus_mhp_1300"
says = "unknown control output: ahb_hreadyout"

[[fault]]
name = "crossed_scan_input"
build = "sed -i -e '0,/(scan_in\\[5\\])/s//(scan_in[6])/' build/osmanthus_mhp/osmanthus_mhp.v"
command = "make scan-sim"
says = "bits out of order"
needs = ["build/osmanthus_mhp/osmanthus_mhp.v"]

[[fault]]
name = "clocked_spare_flop"
build = "sed -i -e '0,/[.]CLK(spare_c000_lo)/s//.CLK(clk_core)/' build/osmanthus_mhp/osmanthus_mhp.v"
command = "make scan-sim"
says = "no tied spare"
needs = ["build/osmanthus_mhp/osmanthus_mhp.v"]

[[fault]]
name = "moved_slice_register"
build = "python3 tests/faults/move_slice_register.py build/osmanthus_mhp/13_fill.def"
command = "make final-floorplan"
says = "FAIL slice placement"

[[fault]]
name = "strap_past_die"
build = "python3 tests/faults/stretch_strap.py build/osmanthus_mhp/13_fill.def"
command = "make final-floorplan"
says = "FAIL die boundary"

# a damaged hand-off view stops make views at its read-back
[[fault]]
name = "truncated_liberty_view"
build = "make build/osmanthus_mhp/osmanthus_mhp_1300mhz_TT.lib -o build/osmanthus_mhp/13_fill.odb -o build/osmanthus_mhp/13_fill.def && sed -i '2000,$d' build/osmanthus_mhp/osmanthus_mhp_1300mhz_TT.lib"
command = "make build/osmanthus_mhp/views_read/macro_1300mhz -o build/osmanthus_mhp/13_fill.odb -o build/osmanthus_mhp/13_fill.def"
says = "VIEW FAIL read_liberty"
needs = ["build/osmanthus_mhp/13_fill.odb", "build/osmanthus_mhp/13_fill.def"]

# a spare cluster that is missing or has an open input fails the floorplan check
[[fault]]
name = "removed_spare_cluster"
build = "python3 tests/faults/remove_spare_cluster.py build/osmanthus_mhp/13_fill.def"
command = "make final-floorplan"
says = "FAIL spare cells"

[[fault]]
name = "open_spare_input"
build = "python3 tests/faults/open_spare_input.py build/osmanthus_mhp/13_fill.def"
command = "make final-floorplan"
says = "FAIL spare cells"

# A constraint view resolved at another corner fails the budget check against sign-off. The check
# reads a sign-off run's timing reports, which the run in progress keeps out of this copy, so the
# command makes a slack run of its own on the copy first.
[[fault]]
name = "budgets_at_wrong_corner"
build = "cp build/osmanthus_mhp/osmanthus_mhp_1300mhz_func_SS.sdc build/osmanthus_mhp/osmanthus_mhp_1300mhz_func_FF.sdc"
command = "signoff run signoff/osmanthus_mhp_1300.toml -j 4 --only slack --out build/signoff/budgets > build/signoff_budgets.log || true; make views-budgets LEVEL=osmanthus_mhp_1300 SIGNOFF_DIR=build/signoff/budgets"
says = "VIEW FAIL budgets func FF: clk_core counts from"
needs = ["build/osmanthus_mhp/13_fill.def"]

# a spare that the listing drops stops make views at the listing's read-back
[[fault]]
name = "dropped_spare_line"
build = "make build/osmanthus_mhp/osmanthus_mhp.spares -o build/osmanthus_mhp/13_fill.odb -o build/osmanthus_mhp/13_fill.def && sed -i '/ spare_c000_xor0 /d' build/osmanthus_mhp/osmanthus_mhp.spares"
command = "rm -f build/osmanthus_mhp/views_read/spares && make build/osmanthus_mhp/views_read/spares -o build/osmanthus_mhp/13_fill.odb -o build/osmanthus_mhp/13_fill.def"
says = "VIEW FAIL spare listing lacks the netlist's spare spare_c000_xor0"
needs = ["build/osmanthus_mhp/13_fill.odb", "build/osmanthus_mhp/13_fill.def", "build/osmanthus_mhp/osmanthus_mhp.v"]

# a final DEF other than release 2.1's fails the layout check
[[fault]]
name = "changed_final_def"
build = "python3 tests/faults/move_slice_register.py build/osmanthus_mhp/13_fill.def"
command = "make same-layout"
says = "LAYOUT FAIL build/osmanthus_mhp/13_fill.def has the SHA-256"
needs = ["build/osmanthus_mhp/13_fill.def"]

# each level's description is the grade's with its own clk_core period
[[fault]]
name = "drifted_chip_description"
build = "sed -i -e 's/\"seconds\": 40/\"seconds\": 41/' designs/osmanthus_mhp.json"
command = "make level-descriptions"
says = "LEVELS FAIL osmanthus_mhp: designs/osmanthus_mhp.json is not design.json with clk_core at 841.75 ps (differs in bench)"

# a pin moved from where release 2.0 has it fails the abstract check
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/osmanthus_mhp/osmanthus_mhp.lef"
command = "python3 scripts/abstract_pins.py --lef build/osmanthus_mhp/osmanthus_mhp.lef --check pins/release_2_0.abstract"
says = "ABSTRACT FAIL pin desc_ready"
needs = ["build/osmanthus_mhp/osmanthus_mhp.lef"]

# CTRL.CLEAR a core cycle after the edge of its write fails the register file's own bench
[[fault]]
patch = "tests/faults/ctrl_clear_late.patch"
command = "make regs-edge"
says = "REGS FAIL BLOCKS at the edge of a clear, completion at 0"

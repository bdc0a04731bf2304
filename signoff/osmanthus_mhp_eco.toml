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
layers = ["V7", "M8", "V8", "M9"]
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

# A metal-only change moves and resizes no cell. The taken flip-flop takes its register's name, so
# the frozen check's figures count it as one cell removed and one added, in the same place.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change starts only from the final DEF of release 1.1
[[fault]]
name = "changed_base"
build = "echo '# changed' >> build/osmanthus_mhp/13_fill.def"
command = "make base-check"
says = "ECO FAIL build/osmanthus_mhp/13_fill.def differs from the final DEF of release 1.1"
needs = ["build/osmanthus_mhp/13_fill.def"]

# a taken flop that the change record does not list fails the scan shift check
[[fault]]
name = "unlisted_taken_flop"
build = "sed -i -e '/^taken .* DFFHQN/d' -e '/^renamed /d' build/eco/change_record.txt"
command = "make scan-sim BUILD_DIR=build/eco CHECK_NETLIST=build/eco/osmanthus_mhp.v ECO_RECORD=build/eco/change_record.txt"
says = "is a register outside the chains, not a synchronizer stage and no tied spare, nor taken in change_record.txt"
needs = ["build/eco/osmanthus_mhp.v"]

# a taken spare that the record leaves out fails the floorplan check
[[fault]]
name = "unlisted_taken_gate"
build = "sed -i '/^taken .* NAND2x1/{x;/^$/{x;d};x}' build/eco/change_record.txt"
command = "make final-floorplan BUILD_DIR=build/eco FINAL=build/eco/14_metal ECO_RECORD=build/eco/change_record.txt LAYOUT_DIR=build/osmanthus_mhp"
says = "FAIL spare cells"
needs = ["build/eco/14_metal.odb", "build/eco/14_metal.def"]

# a taken spare listed as free stops the spare listing's read-back
[[fault]]
name = "taken_spare_listed_free"
build = "sed -i 's/ used$/ free/' build/eco/osmanthus_mhp.spares"
command = "rm -f build/eco/views_read/spares && make build/eco/views_read/spares BUILD_DIR=build/eco FINAL=build/eco/14_metal ECO_RECORD=build/eco/change_record.txt -o build/eco/14_metal.odb -o build/eco/14_metal.def -o build/eco/osmanthus_mhp.spares -o build/eco/osmanthus_mhp.v"
says = "is listed free, and the netlist has it used"
needs = ["build/eco/14_metal.odb", "build/eco/14_metal.def", "build/eco/osmanthus_mhp.v", "build/eco/osmanthus_mhp.spares"]

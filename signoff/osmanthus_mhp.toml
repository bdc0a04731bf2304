include = "signoff/osmanthus_mhp.limits.toml"
design = "design.json"

[files]
synth = "build/osmanthus_mhp/1_synth.v"
def = "build/osmanthus_mhp/8_dpl.def"

# RAM macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement, so the RTL has only the scan ports, with the outputs driven low"

# resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so in shift the reset pins are timed inputs of their clocks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin passes a two-stage synchronizer of its own clock before it reaches any register"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request*", "u_bridge.core_ack*", "u_bridge.core_up*"]
reason = "four-phase request and acknowledge, and the core's reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*"]
reason = "held words load only while no request is open and are captured only after the request or acknowledge has passed its synchronizer"

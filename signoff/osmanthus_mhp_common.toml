# RAM macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# register port inputs that the slave never reads
[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[6]", "ahb_haddr[7]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
    "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
    "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
    "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]",
]
reason = "Only word transfers are taken and ahb_haddr[5:2] selects the register, so the byte offset and the upper address bits are not decoded. ahb_hburst and ahb_hprot are not used, and ahb_htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE or BUSY (Osmanthus-MHP interface, section Register port)."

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

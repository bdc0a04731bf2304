# metal-only change: the patch logic mapped onto the spare cells' functions by synthesis
ECO_MAP = gatesyn tools/eco_synth.tcl

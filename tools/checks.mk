# the reset rules in traffic: the testbench with the rules bound in, and a random start of the design
SIM_RESET_TRAFFIC = poppy sim --threads $(THREADS) --top osmanthus_mhp_tb
SIM_RANDOM_START = --two-state=random:7 --two-state-module $(DESIGN)
# the register file's own bench on the RTL
SIM_REGS = poppy sim --threads 1 --timescale 1ns/1ps --top regs_edge_tb
# the $$realtime probe: the sign-off simulator as installed, and the project's simulator build
PROBE_SIGNOFF_SIM = verilator --binary --timing -Wno-fatal --top-module realtime_probe
PROBE_SIGNOFF_VERSION = verilator --version
PROBE_OWN_SIM = poppy verilate --binary --timing -Wno-fatal --top-module realtime_probe

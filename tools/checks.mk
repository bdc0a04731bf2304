# the reset rules in traffic: the testbench with the rules bound in, and a random start of the design
SIM_RESET_TRAFFIC = poppy sim --threads $(THREADS) --top osmanthus_mhp_tb
SIM_RANDOM_START = --two-state=random:7 --two-state-module $(DESIGN)
# the testbench on a netlist with the kit's cell models, in the simulator's own build
GATE_BENCH_BUILD = poppy verilate --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP)

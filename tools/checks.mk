# the reset rules in traffic: the testbench with the rules bound in, and a random start of the design
SIM_RESET_TRAFFIC = poppy sim --threads $(THREADS) --top osmanthus_mhp_tb
SIM_RANDOM_START = --two-state=random:7 --two-state-module $(DESIGN)

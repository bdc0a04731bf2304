# synthesis
SYNTH = gatesyn --run-record $(BUILD_DIR)/1_synth.run.json tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# place and route, one session a stage, with the options that only laypnr takes in a hook
PNR_HOOK = tools/pnr_hook.tcl
PNR = PNR_HOOK=$(PNR_HOOK) laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_EXPORT = $(PNR) flow/export_views.tcl
PNR_CHECK = $(PNR) flow/check_layout.tcl
PNR_VERSION = laypnr -version

# simulator
SIM_VERSION = poppy --version

# equivalence: the reference is the RTL as read by synthesis, without the scan outputs
EQ_LIBS = $(sort $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*))) \
          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQ_REMOVED_PORTS = scan_out
EQ_REF = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS))
EQ_NETLIST = python3 scripts/remove_outputs.py $(DESIGN) $(EQ_REMOVED_PORTS)
EQ_JOB = tools/eqcheck_job.yaml
EQ_WALL_S = 3600
EQ = eqcheck
EQ_VERSION = eqcheck --version

# testbench build for development runs, with the options of the open simulator that sign-off uses
BENCH_BUILD = poppy verilate --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps \
    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) -o $(BENCH_TOP)

# simulator runs outside sign-off: scan shift on a netlist with the kit's cell models, and the
# four-state reset run on the RTL
SIM_SCAN = poppy sim -nospecify --threads $(THREADS) --top scan_shift_tb
SIM_RESET = poppy sim --threads $(THREADS) --top reset_x_tb

DESIGN := osmanthus_mhp
BUILD_DIR := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
PLACE_SEED ?= 1
NETLIST := $(BUILD_DIR)/1_synth.v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Sign-off levels on the one build: the chip's clock, and the faster speed grade. Each level's
# configuration gives its constraints clk_core's period, and its views are named by that clock.
LEVELS := $(DESIGN) $(DESIGN)_1300
LEVEL ?= $(DESIGN)
VIEW_CLOCK_$(DESIGN) := 1188mhz
VIEW_CLOCK_$(DESIGN)_1300 := 1300mhz
VIEW_CLOCKS := $(foreach level,$(LEVELS),$(VIEW_CLOCK_$(level)))
level_period = $(shell python3 scripts/levels.py period signoff/$(1).toml)
level_description = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).toml", "rb"))["vars"]["description"])')
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

# Release 2.1's layout was synthesized and laid out with clk_core at the grade's period, and the flow
# keeps that period, so that a clean build makes the same layout for both levels.
CLK_CORE_PERIOD_PS := 769.23
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

include tools/tools.mk
include tools/checks.mk

export DESIGN BUILD_DIR FLOW_HOME PLATFORM_DIR THREADS PLACE_SEED NETLIST SDC_FUNC SDC_SHIFT CLK_CORE_PERIOD_PS

.DELETE_ON_ERROR:
.PHONY: all tool-versions synth floorplan pdn scan slice gpl stitch dpl flow flow-check placed-views \
    cts grt drt eco fill gds views route bench equivalence equivalence-synth early signoff ci clean FORCE

all: flow

# design description
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES := $(call design_list,d["bench"]["files"])
MODEL_FILES := sim/asap7_cells.sv sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
export RTL_FILES

# A stamp holds the hash of a step's inputs and is rewritten only when that hash changes,
# so a step is redone when the content of its inputs changes and not when their dates do.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
@mkdir -p $(LOGS)
@echo "$(2)"
@$(1) > $(CURDIR)/$(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; }
endef

# synthesis
$(STAMPS)/synth.sha256: design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call write_stamp,$(SYNTH) $(PLATFORM_DIR) $(THREADS) period $(CLK_CORE_PERIOD_PS))

$(NETLIST): $(STAMPS)/synth.sha256
	$(call run_logged,$(SYNTH),1_synth)

synth: $(NETLIST)

# layout stages: number, name, script and input
STAGE_SCRIPTS := floorplan pdn scan_swap slice_place global_place scan_stitch detail_place \
    cts global_route detail_route eco fill
VIEW_SCRIPTS := flow/gds.py flow/abstract.tcl flow/timing_views.tcl flow/view_parasitics.tcl flow/sdc_views.tcl \
    flow/spare_listing.tcl flow/read_views.tcl flow/read_gds.py scripts/scan_chains.py
CHECK_SCRIPTS := flow/check_layout.tcl scripts/levels.py scripts/check_floorplan.py scripts/abstract_pins.py scripts/check_targets.py scripts/scan_sim.py scripts/reset_sim.py scripts/remove_outputs.py
REPORT_SCRIPTS := flow/hold_breakdown.tcl flow/path_trace.tcl flow/picture.py flow/census.tcl
FLOW_SHARED = $(filter-out $(STAGE_SCRIPTS:%=flow/%.tcl) $(VIEW_SCRIPTS) $(CHECK_SCRIPTS) $(REPORT_SCRIPTS),$(shell find flow scripts -type f -not -path '*/__pycache__/*' 2>/dev/null))

define layout_stage
$(STAMPS)/$(2).sha256: flow/$(3).tcl $(4) $$(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(PNR_HOOK) FORCE
	$$(call write_stamp,$(PNR) $(PLATFORM_DIR) seed $(PLACE_SEED) period $(CLK_CORE_PERIOD_PS))

$(BUILD_DIR)/$(1)_$(2).odb: $(STAMPS)/$(2).sha256
	$$(call run_logged,IN_DB=$(filter %.odb,$(4)) OUT_DB=$$@ $(PNR) flow/$(3).tcl,$(1)_$(2))

$(2): $(BUILD_DIR)/$(1)_$(2).odb
endef

$(eval $(call layout_stage,2,floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,3,pdn,pdn,$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4,scan,scan_swap,$(BUILD_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5,slice,slice_place,$(BUILD_DIR)/4_scan.odb))
$(eval $(call layout_stage,6,gpl,global_place,$(BUILD_DIR)/5_slice.odb))
$(eval $(call layout_stage,7,stitch,scan_stitch,$(BUILD_DIR)/6_gpl.odb))
$(eval $(call layout_stage,8,dpl,detail_place,$(BUILD_DIR)/7_stitch.odb))
$(eval $(call layout_stage,9,cts,cts,$(BUILD_DIR)/8_dpl.odb))
$(eval $(call layout_stage,10,grt,global_route,$(BUILD_DIR)/9_cts.odb))
$(eval $(call layout_stage,11,drt,detail_route,$(BUILD_DIR)/10_grt.odb))
$(eval $(call layout_stage,12,eco,eco,$(BUILD_DIR)/11_drt.odb))
$(eval $(call layout_stage,13,fill,fill,$(BUILD_DIR)/12_eco.odb))

# the router and the routed repairs take more threads than the other stages
ROUTE_THREADS ?= 8
export ROUTE_THREADS

# views of the placed design for sign-off, equivalence and pictures
PLACED := $(BUILD_DIR)/8_dpl
$(PLACED).def $(PLACED).v &: $(PLACED).odb flow/export_views.tcl
	$(call run_logged,IN_DB=$< OUT_DEF=$(PLACED).def OUT_NETLIST=$(PLACED).v $(PNR_EXPORT),8_dpl_views)

placed-views: $(PLACED).def $(PLACED).v

# The placed design fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
$(PLACED).checked: $(PLACED).odb $(SDC_FUNC) $(SDC_SHIFT) flow/check_layout.tcl
	$(call run_logged,IN_DB=$< SDC=$(SDC_FUNC) $(PNR_CHECK),8_dpl_check_func)
	$(call run_logged,IN_DB=$< SDC=$(SDC_SHIFT) $(PNR_CHECK),8_dpl_check_shift)
	@touch $@

flow-check: $(PLACED).checked

flow: placed-views flow-check

# final layout and hand-off views
FINAL := $(BUILD_DIR)/13_fill
FINAL_DEF := $(FINAL).def
GDS_FILE := $(BUILD_DIR)/$(DESIGN).gds
VIEW_CORNERS := SS TT FF
# the RAM macros have no drawn layout
GDS_ALLOW_EMPTY := fake.*
GDS = klayout -zz -r flow/gds.py
VIEW_SPEFS := $(VIEW_CORNERS:%=$(BUILD_DIR)/$(DESIGN)_%.spef)
TIMING_VIEWS := $(foreach clock,$(VIEW_CLOCKS),$(VIEW_CORNERS:%=$(BUILD_DIR)/$(DESIGN)_$(clock)_%.lib)) $(VIEW_SPEFS)
$(foreach level,$(LEVELS),$(eval PERIOD_$(VIEW_CLOCK_$(level)) := $(call level_period,$(level))))

$(FINAL_DEF): $(FINAL).odb

$(STAMPS)/gds.sha256: $(FINAL_DEF) flow/gds.py FORCE
	$(call write_stamp,$(GDS))

$(GDS_FILE): $(STAMPS)/gds.sha256
	$(call run_logged,IN_DEF=$(FINAL_DEF) OUT_GDS=$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS),14_gds)

$(STAMPS)/abstract.sha256: $(FINAL).odb flow/abstract.tcl $(FLOW_SHARED) tools/tools.mk $(PNR_HOOK) FORCE
	$(call write_stamp,$(PNR))

$(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN).v &: $(STAMPS)/abstract.sha256
	$(call run_logged,IN_DB=$(FINAL).odb $(PNR) flow/abstract.tcl,15_abstract)

# one session for each corner and clock, so that no view takes another corner's delays
define view_parasitics
$(STAMPS)/spef_$(1).sha256: $(FINAL).odb flow/timing_views.tcl $(FLOW_SHARED) tools/tools.mk $(PNR_HOOK) FORCE
	$$(call write_stamp,$(PNR) $(1))

$(BUILD_DIR)/$(DESIGN)_$(1).spef: $(STAMPS)/spef_$(1).sha256
	$$(call run_logged,IN_DB=$(FINAL).odb VIEW_PART=parasitics VIEW_CORNER=$(1) $(PNR) flow/timing_views.tcl,15_spef_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(corner))))

define timing_view
$(STAMPS)/timing_$(1)_$(2).sha256: $(FINAL).odb $(BUILD_DIR)/$(DESIGN)_$(2).spef flow/timing_views.tcl $(FLOW_SHARED) $(SDC_FUNC) tools/tools.mk $(PNR_HOOK) FORCE
	$$(call write_stamp,$(PNR) $(1) $(2) period $(PERIOD_$(1)))

$(BUILD_DIR)/$(DESIGN)_$(1)_$(2).lib: $(STAMPS)/timing_$(1)_$(2).sha256
	$$(call run_logged,IN_DB=$(FINAL).odb VIEW_CLOCK=$(1) CLK_CORE_PERIOD_PS=$(PERIOD_$(1)) VIEW_CORNER=$(2) $(PNR) flow/timing_views.tcl,15_timing_$(1)_$(2))
endef
$(foreach clock,$(VIEW_CLOCKS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(clock),$(corner)))))

# parasitics of the final DEF for the constraint views, from the open extractor that sign-off runs
RCX = openroad -no_init -no_splash -exit -threads $(THREADS)
VIEW_PARASITICS := $(FINAL)_rcx.spef

$(STAMPS)/view_parasitics.sha256: $(FINAL_DEF) flow/view_parasitics.tcl $(FLOW_SHARED) FORCE
	$(call write_stamp,$(RCX))

$(VIEW_PARASITICS): $(STAMPS)/view_parasitics.sha256
	$(call run_logged,IN_DEF=$(FINAL_DEF) OUT_SPEF=$@ $(RCX) flow/view_parasitics.tcl,15_parasitics)

# each mode's constraints with the clock arrivals of the final layout resolved, one session for
# each corner with that corner's libraries alone, as sign-off reads them
VIEW_MODES := func shift
SDC_VIEWS := $(foreach clock,$(VIEW_CLOCKS),$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(BUILD_DIR)/$(DESIGN)_$(clock)_$(mode)_%.sdc)))

define sdc_view
$(STAMPS)/sdc_$(1)_$(2)_$(3).sha256: $(FINAL).odb $(VIEW_PARASITICS) flow/sdc_views.tcl $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(PNR_HOOK) FORCE
	$$(call write_stamp,$(PNR) $(1) $(2) $(3) period $(PERIOD_$(1)))

$(BUILD_DIR)/$(DESIGN)_$(1)_$(2)_$(3).sdc $(BUILD_DIR)/$(DESIGN)_$(1)_$(2)_$(3)_applied.sdc &: $(STAMPS)/sdc_$(1)_$(2)_$(3).sha256
	$$(call run_logged,IN_DB=$(FINAL).odb IN_SPEF=$(VIEW_PARASITICS) VIEW_CLOCK=$(1) CLK_CORE_PERIOD_PS=$(PERIOD_$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(PNR) flow/sdc_views.tcl,15_sdc_$(1)_$(2)_$(3))
endef
$(foreach clock,$(VIEW_CLOCKS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_view,$(clock),$(mode),$(corner))))))

SCAN_LISTING := $(BUILD_DIR)/$(DESIGN).scan
$(SCAN_LISTING): $(BUILD_DIR)/$(DESIGN).v scripts/scan_chains.py scripts/scan_sim.py
	$(call run_logged,python3 scripts/scan_chains.py --netlist $< --out $@ --cells $(PLATFORM_DIR)/verilog/stdcell,15_scan)

# spare cells of the final layout for metal-only changes
SPARE_LISTING := $(BUILD_DIR)/$(DESIGN).spares

$(STAMPS)/spares.sha256: $(FINAL).odb flow/spare_listing.tcl $(FLOW_SHARED) tools/tools.mk $(PNR_HOOK) FORCE
	$(call write_stamp,$(PNR))

$(SPARE_LISTING): $(STAMPS)/spares.sha256
	$(call run_logged,IN_DB=$(FINAL).odb OUT_LISTING=$@ ECO_RECORD=$(ECO_RECORD) $(PNR) flow/spare_listing.tcl,15_spares)

# every view read back as it will be read at integration
HANDOFF_VIEWS := $(GDS_FILE) $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN).v $(TIMING_VIEWS) $(SDC_VIEWS) $(SCAN_LISTING) \
    $(SPARE_LISTING)
VIEWS_READ := $(BUILD_DIR)/views_read
READ_GDS = klayout -zz -r flow/read_gds.py

$(VIEWS_READ)/macro_%: $(BUILD_DIR)/$(DESIGN).lef $(TIMING_VIEWS) $(FINAL_DEF) flow/read_views.tcl
	$(call run_logged,VIEW_PART=macro VIEW_CLOCKS=$* IN_DEF=$(FINAL_DEF) $(PNR) flow/read_views.tcl,16_read_macro_$*)
	@mkdir -p $(@D) && touch $@

$(VIEWS_READ)/netlist: $(BUILD_DIR)/$(DESIGN).v $(SDC_VIEWS) $(SCAN_LISTING) flow/read_views.tcl
	$(call run_logged,VIEW_PART=netlist VIEW_CLOCKS='$(VIEW_CLOCKS)' IN_DEF=$(FINAL_DEF) $(PNR) flow/read_views.tcl,16_read_netlist)
	@mkdir -p $(@D) && touch $@

$(VIEWS_READ)/spares: $(SPARE_LISTING) $(BUILD_DIR)/$(DESIGN).v $(FINAL_DEF) flow/read_views.tcl
	$(call run_logged,VIEW_PART=spares IN_DEF=$(FINAL_DEF) ECO_RECORD=$(ECO_RECORD) $(PNR) flow/read_views.tcl,16_read_spares)
	@mkdir -p $(@D) && touch $@

$(VIEWS_READ)/gds: $(GDS_FILE) $(FINAL_DEF) flow/read_gds.py
	$(call run_logged,IN_GDS=$(GDS_FILE) IN_DEF=$(FINAL_DEF) GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(READ_GDS),16_read_gds)
	@mkdir -p $(@D) && touch $@

route: $(FINAL_DEF)
gds: $(GDS_FILE)
views: $(HANDOFF_VIEWS) $(VIEW_CLOCKS:%=$(VIEWS_READ)/macro_%) $(VIEWS_READ)/netlist $(VIEWS_READ)/spares $(VIEWS_READ)/gds

# The port budgets, clock periods and delay bounds of each constraint view of a level's clock
# against that level's sign-off run at the same corner. It reads the sign-off folder, so it runs
# after the sign-off command, among the own checks.
SIGNOFF_DIR ?= build/signoff/$(LEVEL)

views-budgets:
	VIEW_PART=budgets VIEW_CLOCK=$(VIEW_CLOCK_$(LEVEL)) SIGNOFF_DIR=$(SIGNOFF_DIR) $(PNR) flow/read_views.tcl

.PHONY: views-budgets

# testbench in the simulator, outside sign-off
BENCH_DIR := $(BUILD_DIR)/bench
$(BENCH_DIR)/$(BENCH_TOP): design.json $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	@mkdir -p $(BENCH_DIR) $(LOGS)
	@echo bench_build
	@$(BENCH_BUILD) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(LOGS)/bench_build.log 2>&1 \
	    || { tail -n 30 $(LOGS)/bench_build.log; exit 1; }

# the bench at the level's clock
DESIGN_JSON ?= $(call level_description,$(LEVEL))
BENCH_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk_core"][0])')

bench: $(BENCH_DIR)/$(BENCH_TOP)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r words; do \
	    log=$(BENCH_DIR)/$$(echo "$$words" | sed -e 's/^+//' -e 's/[^A-Za-z0-9=]\{1,\}/_/g').log; \
	    $(BENCH_DIR)/$(BENCH_TOP) $$words +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$words"; else echo "FAIL $$words ($$log)"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# The register file alone against the interface description's edge of a register write: every field
# of the write takes effect at the edge at which the core receives it, against completions, latency
# reports and malformed descriptors one cycle before, in and one cycle after the write's cycle.
REGS_EDGE_DIR = $(BUILD_DIR)/regs_edge

REGS_EDGE_FILES := sim/asap7_cells.sv rtl/mhp_clock_gate.sv rtl/mhp_regs.sv tb/regs_edge_tb.sv

regs-edge: $(REGS_EDGE_FILES)
	@rm -rf $(REGS_EDGE_DIR) && mkdir -p $(REGS_EDGE_DIR)
	@printf '%s\n' $(REGS_EDGE_FILES) > $(REGS_EDGE_DIR)/files.f
	@$(SIM_REGS) -f $(REGS_EDGE_DIR)/files.f > $(REGS_EDGE_DIR)/regs_edge.log 2>&1; status=$$?; \
	grep -E '^REGS |^regs edge' $(REGS_EDGE_DIR)/regs_edge.log; \
	[ $$status = 0 ] && grep -qx 'REGS PASS' $(REGS_EDGE_DIR)/regs_edge.log && ! grep -q 'REGS FAIL' $(REGS_EDGE_DIR)/regs_edge.log \
	    || { echo "REGS FAIL (simulator status $$status, $(REGS_EDGE_DIR)/regs_edge.log)"; exit 1; }

# The small module of the verification plan's section on the sign-off simulator, in that simulator
# and in the project's simulator build: each line gives an expression with $$realtime at 2777.87 ns.
PROBE_DIR = $(BUILD_DIR)/realtime_probe

realtime-probe: tests/probes/realtime_probe.sv
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@$(PROBE_SIGNOFF_SIM) -Mdir $(PROBE_DIR)/signoff tests/probes/realtime_probe.sv > $(PROBE_DIR)/signoff_build.log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/signoff_build.log; exit 1; }
	@$(PROBE_OWN_SIM) -Mdir $(PROBE_DIR)/own tests/probes/realtime_probe.sv > $(PROBE_DIR)/own_build.log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/own_build.log; exit 1; }
	@echo "sign-off simulator ($$($(PROBE_SIGNOFF_VERSION)))"; $(PROBE_DIR)/signoff/Vrealtime_probe | grep -v '^- '
	@echo "project's simulator build ($$($(SIM_VERSION)))"; $(PROBE_DIR)/own/Vrealtime_probe | grep -v '^- '

.PHONY: regs-edge realtime-probe

# equivalence with the RTL, scan held in functional mode: the placed netlist, and the synthesized one
define equivalence
$(1)/passed: $(2) $(NETLIST) $(RTL_FILES) $(EQ_JOB) scripts/remove_outputs.py
	@rm -rf $(1) && mkdir -p $(1)/in
	$$(call run_logged,$(EQ_REF) -o $(1)/in/reference.v $(RTL_FILES),$(3)_reference)
	@$(EQ_NETLIST) < $(2) > $(1)/in/netlist.v
	@cp -r $(BUILD_DIR)/1_synth_stages $(1)/in/stages
	@sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|" -e 's|,\]|]|' $(EQ_JOB) > $(1)/job.yaml
	$$(call run_logged,cd $$$$(realpath $(1)) && $(EQ) --config job.yaml,$(3))
	@touch $$@

$(3): $(1)/passed
endef

$(eval $(call equivalence,$(BUILD_DIR)/equivalence,$(PLACED).v,equivalence))
$(eval $(call equivalence,$(BUILD_DIR)/equivalence_synth,$(NETLIST),equivalence-synth))

# sign-off
early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

# The sign-off command at each level, side by side on half the cores each, then the project's own
# checks, each run whatever the others gave. The checks of the layout run once, and those that read
# a clock at each level.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 7
OWN_CHECKS := level-descriptions same-layout scan-sim final-floorplan same-abstract regs-edge
LEVEL_CHECKS := reset-sim targets views-budgets

final-floorplan:
	IN_DB=$(FINAL).odb IN_DEF=$(FINAL_DEF) ECO_RECORD=$(ECO_RECORD) python3 scripts/check_floorplan.py \
	    --geometry $(LAYOUT_DIR)/floorplan_geometry.txt --clusters $(LAYOUT_DIR)/spare_clusters.txt \
	    --sites $(LAYOUT_DIR)/slice_sites.txt

signoff: $(FINAL_DEF) $(GDS_FILE) views
	@$(MAKE) --no-print-directory signoff-run

# The sign-off command runs without the calling make's variables, which the make calls of its faults
# would otherwise inherit.
signoff-run:
	@failed=0; runs=""; \
	for level in $(LEVELS); do \
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	        > build/signoff_$$level.log 2>&1 & runs="$$runs $$!"; \
	done; \
	for run in $$runs; do wait $$run || failed=1; done; \
	for level in $(LEVELS); do cat build/signoff_$$level.log; done; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(BUILD_DIR)/$(DESIGN).v; then \
	        echo "PASS $$check"; else echo "FAIL $$check"; failed=1; fi; \
	done; \
	for level in $(LEVELS); do \
	    for check in $(LEVEL_CHECKS); do \
	        if $(MAKE) --no-print-directory $$check LEVEL=$$level CHECK_NETLIST=$(BUILD_DIR)/$(DESIGN).v; then \
	            echo "PASS $$check ($$level)"; else echo "FAIL $$check ($$level)"; failed=1; fi; \
	    done; \
	done; \
	exit $$failed

# Release 2.2 signs off release 2.1's layout unchanged, so the final DEF must be run 10's.
RELEASE_LAYOUT_SHA256 := a9fb7d4e7e8ed3604fa19f438c3ddb3871185b518093cd472474007195a940ac

same-layout:
	@[ -f $(FINAL_DEF) ] || { echo "LAYOUT FAIL no final DEF $(FINAL_DEF)"; exit 1; }
	@sum=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ "$$sum" = $(RELEASE_LAYOUT_SHA256) ]; then \
	    echo "LAYOUT PASS $(FINAL_DEF) is release 2.1's, SHA-256 $$sum"; \
	else \
	    echo "LAYOUT FAIL $(FINAL_DEF) has the SHA-256 $$sum, release 2.1's $(RELEASE_LAYOUT_SHA256)"; exit 1; \
	fi

# each level's modes give one clk_core period, and its description is the grade's with that period
level-descriptions:
	python3 scripts/levels.py check $(LEVELS:%=signoff/%.toml)

descriptions:
	python3 scripts/levels.py describe --limits signoff/$(DESIGN).limits.toml --out designs/$(DESIGN).json

# picture of the floorplan for the README: lane cells by colour, control cells grey, RAMs dark,
# pin fields black on the north and west edges
picture: $(FINAL_DEF)
	IN_DEF=$(FINAL_DEF) GEOMETRY=$(LAYOUT_DIR)/floorplan_geometry.txt IMAGE=doc/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    klayout -zz -r flow/picture.py

# hold buffers by endpoint class and the placed cells by origin, on the routed design
hold-breakdown: $(BUILD_DIR)/12_eco.odb
	$(call run_logged,$(PNR) flow/hold_breakdown.tcl,hold_breakdown)
	@cat $(BUILD_DIR)/hold_breakdown.txt

# power of a sign-off run by class, unit and clock gate, from its power table and activity
LIMITS ?= signoff/$(LEVEL).limits.toml
power-breakdown:
	@mkdir -p $(BUILD_DIR)
	python3 scripts/power_breakdown.py --run $(SIGNOFF_DIR) --limits $(LIMITS) --output $(BUILD_DIR)/power_breakdown_$(LEVEL).txt

# register banks that can take a clock gate on their load condition, from the synthesized netlist and
# a sign-off run's activity, power at TT and setup slack at SS. The netlist is no prerequisite, so
# that the listing never starts a synthesis of newer RTL against the sign-off run's data.
BANK_LIBS = $(filter-out %_FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LS]*VT_TT_nldm_*.lib*)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

bank-selection:
	python3 scripts/select_banks.py --netlist $(NETLIST) --signoff $(SIGNOFF_DIR) \
	    --out $(BUILD_DIR)/bank_selection.txt $(BANK_LIBS)

# worst setup paths on the routed design with their clocks, stages, added buffers and placement
# Sign-off's slacks need sign-off's parasitics of the corner in IN_SPEF. TRACE_ENDPOINTS lists
# further endpoints to trace and is best given in the environment, because register pin names
# hold a dollar sign.
TRACE_CORNER ?= SS
TRACE_PATHS ?= 3
path-trace: $(BUILD_DIR)/12_eco.odb
	$(call run_logged,TRACE_CORNER=$(TRACE_CORNER) TRACE_PATHS=$(TRACE_PATHS) $(PNR) flow/path_trace.tcl,path_trace)
	@cat $(BUILD_DIR)/path_trace.txt

# setup endpoints at SS by class of logic, on a stage's database; sign-off's parasitics of a routed
# one go in IN_SPEF
CENSUS_DB ?= $(PLACED).odb
CENSUS_LIMIT ?= 0
IN_SPEF ?=
census:
	$(call run_logged,IN_DB=$(CENSUS_DB) IN_SPEF=$(IN_SPEF) CENSUS_LIMIT=$(CENSUS_LIMIT) \
	    OUT_REPORT=$(BUILD_DIR)/census_$(notdir $(basename $(CENSUS_DB))).txt $(PNR) flow/census.tcl,census)
	@cat $(BUILD_DIR)/census_$(notdir $(basename $(CENSUS_DB))).txt

# release 2.1 keeps the outline, pins and pin layers of release 2.0, which kept those of release 1.2
ABSTRACT_REFERENCE := pins/release_2_0.abstract
same-abstract: $(BUILD_DIR)/$(DESIGN).lef
	python3 scripts/abstract_pins.py --lef $< --check $(ABSTRACT_REFERENCE)

.PHONY: final-floorplan picture hold-breakdown path-trace census same-abstract power-breakdown bank-selection \
    same-layout level-descriptions descriptions

# continuous integration
CI_STEPS := level-descriptions signoff-function pytest regs-edge flow equivalence early floorplan scan-sim reset-sim targets
CI_AFTER_FLOW := equivalence early floorplan scan-sim targets

ci-level-descriptions: level-descriptions

ci-signoff-function:
	@failed=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants || failed=1; \
	done; \
	exit $$failed

ci-pytest:
	python3 -m pytest -q -p no:cacheprovider tests

ci-flow: flow

ci-equivalence: equivalence

ci-early:
	@failed=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory early LEVEL=$$level || failed=1; \
	done; \
	exit $$failed

ci-scan-sim: $(PLACED).v
	$(MAKE) --no-print-directory scan-sim CHECK_NETLIST=$(PLACED).v

ci-reset-sim:
	@failed=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory reset-sim LEVEL=$$level || failed=1; \
	done; \
	exit $$failed

ci-regs-edge: regs-edge

ci-targets: $(PLACED).v
	@failed=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory targets LEVEL=$$level CHECK_NETLIST=$(PLACED).v || failed=1; \
	done; \
	exit $$failed

# own checks: scan shift through the chains of a netlist, four-state reset of the RTL, targets
CHECK_NETLIST ?= $(BUILD_DIR)/$(DESIGN).v
SIGNOFF_BENCH_LOGS ?= build/signoff/$(LEVEL)/bench
LAYOUT_DIR ?= $(BUILD_DIR)
TB_DIR ?= tb
ECO_RECORD ?=

scan-sim:
	ECO_RECORD=$(ECO_RECORD) python3 scripts/scan_sim.py --netlist $(CHECK_NETLIST) --out $(BUILD_DIR)/scan_sim \
	    --cells $(PLATFORM_DIR)/verilog/stdcell --simulator "$(SIM_SCAN)"

reset-sim:
	python3 scripts/reset_sim.py --out $(BUILD_DIR)/reset_sim_$(LEVEL) --simulator "$(SIM_RESET)" \
	    --design $(DESIGN_JSON) --tb-dir $(TB_DIR)
	python3 scripts/reset_sim.py --traffic --out $(BUILD_DIR)/reset_traffic_$(LEVEL) --simulator "$(SIM_RESET_TRAFFIC)" \
	    --random-start "$(SIM_RANDOM_START)" --design $(DESIGN_JSON) --tb-dir $(TB_DIR)

targets:
	python3 scripts/check_targets.py --netlist $(CHECK_NETLIST) --synth $(NETLIST) \
	    --floorplan $(LAYOUT_DIR)/2_floorplan.def --bench $(SIGNOFF_BENCH_LOGS)

.PHONY: scan-sim reset-sim targets

ci-floorplan: $(PLACED).def
	IN_DB=$(PLACED).odb IN_DEF=$(PLACED).def python3 scripts/check_floorplan.py

ci:
	@passed=0; failed=0; flow_failed=0; \
	for step in $(CI_STEPS); do \
	    if [ $$flow_failed = 1 ] && echo " $(CI_AFTER_FLOW) " | grep -q " $$step "; then \
	        echo "FAIL $$step (not run: the flow failed)"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	        [ $$step = flow ] && flow_failed=1; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

.PHONY: $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf $(BUILD_DIR)

FORCE:

tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(EQ_VERSION)
	@$(SIM_VERSION)

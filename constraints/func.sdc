# functional mode, times in ps and loads in fF

# clocks
# The level that the constraints are read for gives clk_core's period. The crossing and reset
# bounds below are one period of it.
set core_period $::env(CLK_CORE_PERIOD_PS)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# test controls
# scan shift and the test bypasses are off in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the RAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# streams from the neighbor
set stream_inputs [get_ports {hyp_valid hyp_data* reftpl_valid reftpl_data* desc_valid desc_data* pred_ready}]
set_input_delay {*}$core -max 340 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

set rectpl_inputs [get_ports {rectpl_valid rectpl_data*}]
set_input_delay {*}$core -max 420 $rectpl_inputs
set_input_delay {*}$core -min 0 $rectpl_inputs

set stream_outputs [get_ports {hyp_ready reftpl_ready rectpl_ready desc_ready pred_valid pred_data*}]
set_output_delay {*}$core -max 340 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan and test ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 340 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 340 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$fabric -max 340 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 340 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# resets
set_input_delay {*}$core -max 340 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fabric -max 340 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0 [get_ports rst_fabric_n]
# the reset pins are asynchronous and reach only the first stages of their synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# a synchronizer input has no hold relation to its clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# register bridge
# fabric to core: the request synchronizer and the held address and write data, which are stable while the core captures them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the two clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# core to fabric: the acknowledge and reset-state synchronizers and the held read data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the two clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

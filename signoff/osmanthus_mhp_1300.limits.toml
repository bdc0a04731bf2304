# The faster speed grade: clk_core at 1.30 GHz, every other bar of the requirements unchanged.
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of about 49,000 placed cells
cells = 98000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# RAM power for the IR-drop analysis: the requirements' figures at 1.188 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 3.83
macro_mw.fakeregfile_128x64 = 1.65

# functional mode: 1.30 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.76923
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["rectpl_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: samples a cycle over all passes, eight lanes
[[goal]]
figure = "bench_samples_per_cycle"
min = 7.76

# outline at the RTL freeze: 54% starting utilization, about 2:1 with the long edge north
[[goal]]
figure = "die_area_um2"
max = 22536

# release 2.1: workload power at TT, with the setup margin at SS kept while power is cut
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

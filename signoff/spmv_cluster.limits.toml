kind = "block"
kit = "asap7"

# planned size, twice the estimate of 13,000 cells
cells = 26000

[timing]
# crossings between core_clk and fabric_clk, and the asynchronous resets
max_delay_ns = 1.25

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

# generated and virtual clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# nonzero stream and x load, far from the memory fabric
[[timing.port]]
name = ["nz_*", "x_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# row sums
[[timing.port]]
name = "rs_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, against fabric_clk
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test, clock and reset ports
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# top share of the drop, 2.0% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

# macro power for the drop analysis, at least the specification's figure at 800 MHz: the check
# adds macro_mw to the power that a macro's Liberty view gives at the workload's activity.
# A fakeregfile_128x64 draws 4.4 mW there, four times its 1.1 mW, so it gets nothing more; a
# fakeram_256x64 draws about 2.3 mW against its 1.8 mW, and less when its bank is idle, so it
# gets the whole figure. The lanes count with their own runs' power.
[power]
macro_mw = { fakeram_256x64 = 1.8 }

# outline at RTL freeze: four lanes, columns and north band on the 50 um bump grid (200 by 400 um)
[[goal]]
figure = "die_area_um2"
min = 79900
max = 80100

# four nonzeros per cycle, sustained dense-band run
[[goal]]
figure = "bench_nonzeros_per_cycle"
min = 4.0

# row latency without backpressure
[[goal]]
figure = "bench_max_row_latency_cycles"
max = 56

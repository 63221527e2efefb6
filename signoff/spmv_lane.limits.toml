kind = "block"
kit = "asap7"

# planned size, twice the estimate of 25,000 cells
cells = 50000

# scan shift, 100 MHz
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

# generated and virtual clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.040]

# lane share of the drop, 1.0% at 1.25 times the workload's power
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

# macro power for the drop analysis, at least the specification's figure at 800 MHz: the check
# adds macro_mw to the power that a macro's Liberty view gives at the workload's activity.
# A fakeregfile_128x64 draws 4.4 mW there, four times its 1.1 mW, so it gets nothing more; a
# fakeram7_64x256 draws about 2.3 mW against its 2.6 mW, so it gets the whole figure.
[power]
macro_mw = { fakeram7_64x256 = 2.6 }

# outline at RTL freeze: 52% starting utilization, 1.6 times as wide as tall (141.696 by 88.560 um)
[[goal]]
figure = "die_area_um2"
min = 12500
max = 12600

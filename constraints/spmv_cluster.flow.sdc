# times in ps, capacitance in fF

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

# fabric clock, asynchronous to core_clk
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock-path slew, 60 ps at typical scaled to the slow corner
set_max_transition -clock_path 90 [all_clocks]

# the flow sets clock_tree_built once the tree exists, and sign-off reads this file with it set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the layout reads this file: no port is held by case analysis, so that placement, the tree and
# repair also time the shift and memory test paths, which the modes' own files hold apart

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have a single typical view, so their own delays get 10%
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# the register that stands for the mean arrival is picked over both corners here and at each corner
# alone at sign-off, where at FF it stood 19 ps earlier against the core inputs' capture registers
# (runs/27_clock_depth.rst), so the layout repairs their hold against inputs 25 ps early
set core_input_early -25
# and at SS it stood up to 24 ps later against the stream inputs' capture registers, so the layout
# repairs their setup against inputs 25 ps late (runs/29_latency_mend.rst)
set core_input_late 25

# nonzero stream and x load, west edge
set stream_inputs [get_ports {nz_data* nz_kind* nz_keep* nz_valid x_data* x_valid}]
set stream_outputs [get_ports {nz_ready x_ready}]
set_input_delay {*}$core_arrival -max [expr {560 + $core_input_late}] $stream_inputs
set_input_delay {*}$core_arrival -min $core_input_early $stream_inputs
set_output_delay {*}$core_arrival -max 560 $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# row sums, east edge
set sum_inputs [get_ports rs_ready]
set sum_outputs [get_ports {rs_data* rs_valid}]
set_input_delay {*}$core_arrival -max 500 $sum_inputs
set_input_delay {*}$core_arrival -min $core_input_early $sum_inputs
set_output_delay {*}$core_arrival -max 500 $sum_outputs
set_output_delay {*}$core_arrival -min 0 $sum_outputs

# ahb-lite register port, north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# test ports, north edge, 30% of the period of their clock
# the lanes' chains and the cluster's first three hold core_clk registers, its last one fabric_clk registers
set test_inputs [get_ports {scan_en scan_mode mbist_en}]
set test_outputs [get_ports {mbist_done mbist_fail}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 375 $test_inputs
set_input_delay {*}$core_arrival -min $core_input_early $test_inputs
set_output_delay {*}$core_arrival -max 375 $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs
set_input_delay {*}$fabric_arrival -max 600 [get_ports "scan_in\[19\]"]
set_input_delay {*}$fabric_arrival -min 0 [get_ports "scan_in\[19\]"]
set_output_delay {*}$fabric_arrival -max 600 [get_ports "scan_out\[19\]"]
set_output_delay {*}$fabric_arrival -min 0 [get_ports "scan_out\[19\]"]

# scan enable
# the tester changes scan_en only while the clocks run at the 10 ns shift period, where the shift
# mode's constraints leave it 7 ns after its 30% outside, and the other modes hold it at 0; the
# layout has only the functional clock, so it times scan_en over five core periods, within those 7 ns
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
# the hold check stays at the launch edge
set_multicycle_path 4 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
# the shift mode also checks scan_en's hold against fabric_clk at the fabric registers, where the
# layout's core-clock budget sees only a crossing, so the layout repairs that hold too
set_input_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_en]

# clock domain crossings
# every path between the domains ends in a two-flop synchronizer or in data held stable by the
# request and acknowledge handshake, so it is bounded to one core period instead of timed
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same reason, fabric to core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the crossing flops sample asynchronously, so hold between the domains has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same reason, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# asynchronous resets
# the resets assert asynchronously into their reset synchronizers and release through two flops,
# so the path is bounded to one core period instead of timed against a clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# removal is not checked on an asynchronous input, whose release is synchronized
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# times in ps, capacitance in fF

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock-path slew, 60 ps at typical scaled to the slow corner
set_max_transition -clock_path 90 [all_clocks]

# the flow sets clock_tree_built once the tree exists, and sign-off reads this file with it set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# memory test mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# memory test mode: scan capture off
set_case_analysis 0 [get_ports scan_mode]
# memory test mode: the controller owns all five macros
set_case_analysis 1 [get_ports bist_active]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have a single typical view, so their own delays get 10%
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port budgets count from the mean clock arrival at the registers
# the cluster registers both ends of every lane port, so each side takes 40% of the period
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# nonzero records from the distributor, west edge
set record_inputs [get_ports -filter "direction == input" nz_*]
set record_outputs [get_ports -filter "direction == output" nz_*]
set_input_delay {*}$core_arrival -max 500 $record_inputs
set_input_delay {*}$core_arrival -min 0 $record_inputs
set_output_delay {*}$core_arrival -max 500 $record_outputs
set_output_delay {*}$core_arrival -min 0 $record_outputs

# x buffer writes and gather releases, west edge
set x_inputs [get_ports -filter "direction == input" x_*]
set x_outputs [get_ports -filter "direction == output" x_*]
set_input_delay {*}$core_arrival -max 500 $x_inputs
set_input_delay {*}$core_arrival -min 0 $x_inputs
set_output_delay {*}$core_arrival -max 500 $x_outputs
set_output_delay {*}$core_arrival -min 0 $x_outputs

# row sums to the collector, east edge
set sum_inputs [get_ports -filter "direction == input" sum_*]
set sum_outputs [get_ports -filter "direction == output" sum_*]
set_input_delay {*}$core_arrival -max 500 $sum_inputs
set_input_delay {*}$core_arrival -min 0 $sum_inputs
set_output_delay {*}$core_arrival -max 500 $sum_outputs
set_output_delay {*}$core_arrival -min 0 $sum_outputs

# memory test bus from the controller
set bist_inputs [get_ports -filter "direction == input" bist_*]
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_input_delay {*}$core_arrival -max 500 $bist_inputs
set_input_delay {*}$core_arrival -min 0 $bist_inputs
set_output_delay {*}$core_arrival -max 500 $bist_outputs
set_output_delay {*}$core_arrival -min 0 $bist_outputs

# synchronous reset from the cluster's reset pipeline
set_input_delay {*}$core_arrival -max 500 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]

# test ports, 30% of the period
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max 375 $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs
set_output_delay {*}$core_arrival -max 375 $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs

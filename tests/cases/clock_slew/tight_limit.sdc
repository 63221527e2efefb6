# the lane's functional constraints with a clock-path slew limit below what its tree reaches
source constraints/spmv_lane.func.sdc
set_max_transition -clock_path 30 [all_clocks]

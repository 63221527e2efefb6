CLUSTER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(CLUSTER_FLOW_DIR)/../common)

export DESIGN_NAME = spmv_cluster
export DESIGN_NICKNAME = spmv_cluster
export PLATFORM = asap7

# netlist and constraints from synthesis, the lanes left as blocks
export SYNTH_NETLIST_FILES = $(CLUSTER_NETLIST)
export SDC_FILE = $(CLUSTER_SDC)
export FLOW_SDC_FILE = $(CLUSTER_SDC)

# threshold flavours of the synthesized netlist
export ASAP7_USE_VT = LVT RVT SLVT

# slow and fast corners: memories, and the lane's views of each corner
MACROS = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_VIEWS)/spmv_lane.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/spmv_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/spmv_lane_fast.lib
export CORNER = WC
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(LANE_GDS)

# floorplan: the die follows from the lane's size in floorplan.tcl
export DIE_AREA = 0 0 200 400
export CORE_AREA = 0 0 200 400
export FOOTPRINT_TCL = $(CLUSTER_FLOW_DIR)/floorplan.tcl
export CLUSTER_WEST_SHARE = 0.7
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan.tcl
export TAPCELL_TCL = $(COMMON_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(CLUSTER_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW_DIR)/grid_check.tcl
export SUPPLY_PIN_LAYER = M9

# placement: at 0.55 the global router found the west channel beside lane 1 short of tracks in two
# netlists of the latency mend (2,269 nets across an edge of 2,292 tracks), and at 0.52 the routed
# layout missed setup by 160 ps that the ECO could not repair (runs/29_latency_mend.rst)
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/placed.tcl

# scan: the lanes' chains pass through; the cluster's own are scan_in[18:16] on core_clk, scan_in[19] on fabric_clk
export SCAN_CHAINS = core_clk 3 fabric_clk 1
export SCAN_FIRST_PORT = 16
export SCAN_SYNC_FIRST_STAGE = *sync*meta*
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree: the port budgets follow the tree, so timing is repaired after the SDC is read again
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/cts.tcl
# clock tree cells
export CLOCK_BUFFERS = $(foreach size,4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_R)
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)}
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# the distributor's and collector's words spread along the west and east columns, where one gate's
# branch left leaves at 119 ps, so a gate is copied for each group of at most 48 of its registers
# within 60 um of half-perimeter (runs/27_clock_depth.rst)
export CLOCK_GATE_SINKS = 48
export CLOCK_GATE_SPAN = 60
# the lanes' clock pins on a spine of BUFx16f drivers and BUFx12f taps, each tap 1 um above its lane
export CLOCK_SPINE_BLOCK = spmv_lane
export CLOCK_SPINE_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_SPINE_OFFSET = 1.0
# hold: each repair brings paths to zero slack and pads none beyond, and the ECO on the routed
# database brings every path under the target up to it by adding the target to the constraints'
# hold uncertainty of 10 ps
export HOLD_SLACK_MARGIN = -0.01
export HOLD_UNCERTAINTY = 10
export ECO_HOLD_TARGET = 12
# the ECO repairs setup on the routed parasitics where a path is under 45 ps: the flow's repair aims
# at 20 ps before routing, and the routed layouts of the latency mend came out between +0.7 and
# -15.3 ps in the flow's own timing, the worst a long wire to a test port (runs/29_latency_mend.rst)
export ECO_SETUP_TARGET = 45
# the ECO gives a clock net a second driver where a sink's transition at SS on the routed parasitics
# passes 80 ps, 10 ps under the constraints' clock-path limit: sign-off's extraction read clock pins
# up to 8.2 ps slower than the flow's (runs/26_clock_slew.rst)
export CLOCK_SLEW_AIM = 80
# setup repair aims 20 ps above zero, and hold repair may not take a path below that: without it hold
# buffers at shared endpoints left the worst path at -2.3 ps in the flow (runs/20_cluster_setup_margin.rst);
# an aim of 50 ps left a chain of slew buffers on a long net at -132 ps (runs/25_clock_structure.rst)
export SETUP_SLACK_MARGIN = 20

# routing: signals on M2 to M7, M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report: M8 and M9 straps need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_report.tcl

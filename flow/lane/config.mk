LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(LANE_FLOW_DIR)/../common)

export DESIGN_NAME = spmv_lane
export DESIGN_NICKNAME = spmv_lane
export PLATFORM = asap7

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(LANE_SDC)
export FLOW_SDC_FILE = $(LANE_SDC)

# threshold flavours of the synthesized netlist
export ASAP7_USE_VT = LVT RVT SLVT

# slow and fast corners, macros in both
MACROS = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# typical corner, for the lane's timing views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNER = WC
export GDS_ALLOW_EMPTY = fake.*

# floorplan: floorplan.tcl derives the size from the netlist and sets it again; these are its
# figures for the netlist of the first placement
export DIE_AREA = 0 0 141.696 88.56
export CORE_AREA = 0 0 141.696 88.56
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export LANE_UTILIZATION = 0.52
export LANE_ASPECT = 1.6
# outline frozen at the RTL freeze, the size derived from that netlist
export LANE_OUTLINE = 141.696 88.56
export LANE_MULTIPLIER_DENSITY = 0.45
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan.tcl
export TAPCELL_TCL = $(COMMON_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW_DIR)/supply_pins.tcl
export SUPPLY_PIN_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/placed.tcl

# scan: four chains on scan_in[3:0] and scan_out[3:0]
export SCAN_CHAINS = core_clk 4
export SCAN_FIRST_PORT = 0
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
# hold: each repair brings paths to zero slack and pads none beyond, and the ECO on the routed
# database brings every path under the target up to it by adding the target to the constraints'
# hold uncertainty of 10 ps
export HOLD_SLACK_MARGIN = -0.01
export HOLD_UNCERTAINTY = 10
# the lane's ECO aims at 18 ps: its input registers now take the clock at the tree's mean, and at FF
# sign-off read their port paths 6.5 ps under the flow, whose register for the mean arrival differs
export ECO_HOLD_TARGET = 18
# the ECO repairs setup on the routed parasitics where a path is under the setup aim
export ECO_SETUP_TARGET = 100
# the ECO gives a clock net a second driver where a sink's transition at SS on the routed parasitics
# passes 80 ps, 10 ps under the constraints' clock-path limit: sign-off's extraction read clock pins
# up to 8.2 ps slower than the flow's (runs/26_clock_slew.rst)
export CLOCK_SLEW_AIM = 80
# setup repair aims at the lane's margin of 100 ps: without an aim the repair after global routing
# left the worst path at 68 ps in the flow (runs/27_clock_depth.rst)
export SETUP_SLACK_MARGIN = 100

# routing: signals on M2 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export DESIGN_NAME = lubeck_ibc
export DESIGN_NICKNAME = lubeck_ibc
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW_BANK = RM_IHPSG13_2P_512x32_c2_bm_bist
FAR_BANK = RM_IHPSG13_1P_256x48_c2_bm_bist

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(FLOW_DIR)/lubeck_ibc_flow.sdc
export LUBECK_SDC = $(SDC_FILE)

# macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WINDOW_BANK).lef $(SRAM_DIR)/lef/$(FAR_BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW_BANK).gds $(SRAM_DIR)/gds/$(FAR_BANK).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(WINDOW_BANK)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(FAR_BANK)_slow_1p08V_125C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_BANK)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(FAR_BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(WINDOW_BANK)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(FAR_BANK)_typ_1p20V_25C.lib
# Synthesis maps against the slow corner, which is the one that binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export RES_FIFO_DEPTH ?= 8
export VERILOG_TOP_PARAMS = RES_FIFO_DEPTH $(RES_FIFO_DEPTH)
export SYNTH_HIERARCHICAL = 0
# The area script of this ORFS maps for delay, and on this kit it gives the
# faster netlist of the two. Its buffers are stripped again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export FLOORPLAN_UTILIZATION = 0.47
# The outline fixed at the RTL freeze: 6,408 sites by 581 rows, a core of
# 3,075.84 by 2,196.18 um and a base die of 3,091.20 by 2,211.30 um
# (specification, Core size). The floorplan check holds the utilization
# that results within one point of the figure above.
export FLOORPLAN_CORE_SIZE = 6408 581
export FLOORPLAN_ASPECT = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# The command unit packed at 0.60 above the left column crowded the mouths of
# the upper Cb channel in global routing (runs/route_channels.rst).
export PLACE_DENSITY = 0.50
# Timing-driven global placement pulls the far buffer, alignment and output
# paths together across the macro field (runs/timing_driven_placement.rst).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
# The clock crosses a 3.1 mm core. Repeaters every 100 um put about 25
# buffers between the port and the far corners, and 300 um of wire is still a
# small load for the tree's buffer (run cts-300, 1 ns less insertion delay).
export CTS_BUF_DISTANCE = 300
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Timing was repaired after the tree. A repair at global route is slow at this
# size, and its placer runs with the default search, which the crowded channel
# strips defeat. What is left is mended by the ECO step on the routed design.
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

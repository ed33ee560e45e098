include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The in-loop filter takes the north 12% of the base core. The core is sized
# as the base's, and the strip is cut off once the base's pins are placed.
export OUTLINE_NORTH_CUT = 0.12
export FOOTPRINT_TCL = $(FLOW_DIR)/reduced_outline.tcl
# placement
# The scan chains are stitched in the base's order, which the Makefile's
# scan-order step reads from the base's placement, so that both outlines
# have one netlist (the sign-off's frozen logic).
export SCAN_ORDER_FILE = $(RESULTS_DIR)/base_scan_order.txt
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/reduced_scan_stitch.tcl
# clock tree
# The command unit's clock gates and tree buffers are kept out of the bank
# columns, and the tie cells beside the macro pins stay where the placer put
# them (runs/reduced_route.rst).
export PRE_CTS_TCL = $(FLOW_DIR)/reduced_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/reduced_post_cts.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The in-loop filter takes the north 12% of the base core. The core is sized
# as the base's, and the strip is cut off once the base's pins are placed.
export OUTLINE_NORTH_CUT = 0.12
export FOOTPRINT_TCL = $(FLOW_DIR)/reduced_outline.tcl
# placement
# The scan chains are stitched in the base's order (SCAN_ORDER_FILE), which the
# Makefile's scan-order step reads from the base's placement, so that both
# outlines have one netlist (the sign-off's frozen logic). The order needs no
# placement, so the chains are stitched before global placement, and the one
# timing-driven placement places them with every other net. Stitched after
# it, they cost 1.0 m of half-perimeter wire; a second, routability-driven
# placement with the chains in won that back, but its setup slack fell to
# -0.767 ns with ideal clocks and, after the clock tree, global routing ended
# with 22 overflowing GCells at the mouth of the lower far-buffer channel
# (runs/scan_order.rst).
export SCAN_ORDER_FILE = $(RESULTS_DIR)/base_scan_order.txt
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL =
# clock tree
# The command unit's clock gates and tree buffers are kept out of the bank
# columns, and the tie cells beside the macro pins stay where the placer put
# them (runs/reduced_route.rst).
export PRE_CTS_TCL = $(FLOW_DIR)/reduced_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/reduced_post_cts.tcl
# routing
# Lighter global-route layer adjustments than the base's, since the base's
# sent far-buffer nets round the far stack (runs/far_queue_place.rst).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/reduced_global_route.tcl

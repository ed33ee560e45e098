# scan chains of the reduced outline
# The chains are stitched in the base's order (SCAN_ORDER_FILE), which runs
# them between the places that the base's placement gave the flops. Stitched
# after the first global placement, they cost the reduced placement 1.0 m of
# half-perimeter wire, and the route probe of that placement ended with 18
# overflow after 30 iterations against none after 6 (runs/scan_order.rst).
# Global placement therefore runs again from the placed positions, with the
# chains in the netlist, so that the placer shortens them along with every
# other net.
source [file dirname [info script]]/scan_stitch.tcl
log_cmd global_placement -skip_initial_place -routability_driven \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

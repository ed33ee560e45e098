# global routing of the reduced outline
# The base's layer adjustments (flow/global_route.tcl) left the reduced
# outline's global route, after the clock tree, 26 extra iterations to lose
# its overflow, which it did by sending nets of the far buffer round the far
# stack and as far as the window columns: the routed layout of make-signoff-6
# read -8.7 ns of setup, with 1.0 pF on a far queue data net. The same
# placement, globally routed in a probe with lighter adjustments on Metal2 to
# Metal5, converged and estimated -0.003 ns with ideal clocks, against
# -4.404 ns with the base's (runs/far_queue_place.rst, probes
# probe-route-adj-1 and -2). The reduced outline routes with those.
source [file dirname [info script]]/global_route.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
puts "reduced global route: layer adjustments 0.45, 0.40, 0.10 and 0.10 on Metal2 to Metal5"

# antenna diodes at the SRAM macros (flow/macro_diodes.tcl)
source [file dirname [info script]]/macro_diodes.tcl
place_macro_diodes "global route"

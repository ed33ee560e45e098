# global routing of the base outline
# At the outline fixed at the freeze, the base's global route after the clock
# tree with the adjustments of flow/global_route.tcl (0.65, 0.50, 0.15 and
# 0.15 on Metal2 to Metal5) used all 30 extra iterations and stopped with 11
# GCells one track over, on Metal5 and Metal3 at the west edge of the far
# macros (run make-signoff-8). The same database, globally routed in a probe
# with the reduced outline's lighter adjustments, converged after 7 extra
# iterations with 7.98 m of wire against 8.19 m (probe-route-base-adj-a); with
# Metal3 and Metal5 alone lightened to 0.45 and 0.10 it took 14 and 8.09 m
# (probe-route-base-adj-b). The base routes with the reduced outline's
# adjustments. The ECO stages keep those of flow/global_route.tcl for their
# incremental routes, on both outlines.
source [file dirname [info script]]/global_route.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
puts "base global route: layer adjustments 0.45, 0.40, 0.10 and 0.10 on Metal2 to Metal5"

# antenna diodes at the SRAM macros (flow/macro_diodes.tcl)
source [file dirname [info script]]/macro_diodes.tcl
place_macro_diodes "global route"

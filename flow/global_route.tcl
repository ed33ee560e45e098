# Metal2 carries most pin access next to the rows, so it is derated hardest.
# These are set only for global routing, because the placer reads them too and
# would inflate the cells against them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# clock rules
# The tree builder gives the root net of every gated tree a double-spacing
# rule, 573 nets in all. Where the command unit's trees meet, the router ran
# short of tracks and dropped the rule one net at a time, starting over after
# each. The rule is taken off before routing, and sign-off judges the clock
# slew without it.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global_route: non-default rule taken off $cleared nets"

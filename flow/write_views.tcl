set views $::env(VIEWS_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb

# abstract
# Every layer that carries a shape of the block is obstructed over the whole
# outline. That covers Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
write_abstract_lef -bloat_occupied_layers $views/lubeck_ibc.lef

# netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/lubeck_ibc.v

# parasitics
# The kit has a single set of extraction rules, so one SPEF serves the slow
# and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/lubeck_ibc.spef

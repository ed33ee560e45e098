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

# via resistance
source [file join [file dirname [info script]] cut_resistance.tcl]

# parasitics
# The kit has one set of extraction rules. The slow and the fast SPEF scale
# every capacitance of the typical one by 1.12 and 0.88, as the sign-off
# extraction of run signoff-2 did, and keep its resistance. adjust_rc scales
# the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/lubeck_ibc_typ.spef
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $views/lubeck_ibc_slow.spef
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $views/lubeck_ibc_fast.spef

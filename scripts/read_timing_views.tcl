foreach corner {slow typ fast} {
  read_liberty $::env(VIEWS_DIR)/lubeck_ibc_$corner.lib
  set pins [get_lib_pins lubeck_ibc_$corner/lubeck_ibc/*]
  puts "views: lubeck_ibc_$corner.lib reads in sta, [llength $pins] pins and buses"
}

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# corners
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/lubeck_ibc_$corner.spef
}

# constraints
# The project SDC sources the sign-off helper, which finds the register whose
# clock arrival lies nearest the mean of the routed tree at every corner. The
# port delays count from that register's clock pin. write_sdc keeps the pin
# and writes every other value as a number, so the file needs nothing else.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/lubeck_ibc_$mode.sdc

foreach corner {slow typ fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "views: %s at %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]
}

write_sdc -no_timestamp -digits 4 $views/lubeck_ibc_$mode.sdc

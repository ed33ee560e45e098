# After global placement the far read queue flops, which were locked in the
# corridor while it ran (flow/far_queue_place.tcl), are freed again, so that
# the detailed placer, the tree builder and the repairs treat them as any
# other cell.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" &&
      [string match {u_far.g_queue*_entry*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {![info exists ::far_queue_locked] || $freed != $::far_queue_locked} {
  utl::error FLW 946 "$freed far read queue flops were found locked after global placement, not as many as were locked before it"
}
puts "far queue: $freed flops freed after global placement"

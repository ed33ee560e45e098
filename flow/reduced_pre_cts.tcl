# tie cells
# In the reduced outline the tree builder's buffers filled the upper Cb pair
# channel of the left column, and legalization pushed 230 of the channel's tie
# cells up to 400 um away from their macro pins, whose nets then crossed the
# banks. Every tie cell is held in place until the clock tree stage is over.
set ::held_tie_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::held_tie_cells $inst
  }
}
puts "reduced_pre_cts: [llength $::held_tie_cells] tie cells held in place"

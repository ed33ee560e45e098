read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# delay cells of the hold repair that feed a scan input
set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend cells [$inst getName]
      break
    }
  }
}

# The cut goes at the input of a delay cell, the kind of cell the check must
# follow through on the routed design.
if {$cells eq {}} {
  error "no delay cell feeds a scan input, so the bad case is void"
}
set cell [$block findInst [lindex [lsort $cells] 0]]
[$cell findITerm A] disconnect
puts "scan path cut at the input of [$cell getName]"

write_db $::env(BAD_ODB)

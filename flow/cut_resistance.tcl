# The platform's RC settings leave 2 ohm for a Metal1 to Metal2 cut in the
# database, where the kit's tech LEF gives 20 ohm. Extraction takes every cut
# layer's resistance from the tech LEF, as the sign-off extraction does.
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {[$cut getType] eq "CUT"} {
      $cut setResistance $ohms
    }
  }
}
close $lef

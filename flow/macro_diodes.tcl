# Antenna diodes at the SRAM macros
#
# check_antennas, and sign-off's antenna check after it, count the metal of a
# net that a macro input joins against the gate area of the macro's LEF, but
# not the metal inside the macro, and not the macro's own output drivers. In
# the GDS, read by the kit's antenna rules with a driver or diode counted
# only from the metal that joins it, an SRAM's own wire takes up to 41% of
# the limit of 200, so a routed net into an SRAM input can break the rule
# where check_antennas passes it. A net that a macro output drives can do so
# too, at the gates it feeds, since the driver lies inside the macro.
#
# Every SRAM input net that a logic cell drives therefore gets an
# sg13g2_antennanp beside the macro pin, and every input pin that an SRAM
# output drives gets one beside its cell. An input tied by a tie cell is left
# out: the tie cell stands beside the pin and its output diffusion joins the
# net in Metal1. The diodes are placed before global routing, so that the
# router joins them in the lowest metal next to the pins, and again after
# each ECO edit, since a buffer that an ECO puts before a pin leaves the
# diode on the old net. Each diode names its pin or gate in the property
# macro_diode_anchor, and a pin or gate whose net already holds its own diode
# gets no other, however far the legalization put that diode: diodes added
# again in every ECO pass for the same crowded pins piled up to six on one
# net and broke the slew limit at the macro pin.
#
# place_macro_diodes returns the number of diodes that it placed. Only the
# new diodes move in the legalization: every other cell keeps its site. It
# reports how many pins and gates have their diode 25 to 50 um away and how
# many more than 50 um, where the cells beside the pins are dense.

proc macro_diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc macro_diode_is_diode {inst} {
  return [string match sg13g2_antennanp* [[$inst getMaster] getName]]
}

# 1 when a tie cell drives the net
proc macro_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the pin of the net's diode for the anchor named key, or NULL
proc macro_diode_of {net key} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![macro_diode_is_diode $inst]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst macro_diode_anchor]
    if {$property ne "NULL" && [$property getValue] eq $key} {
      return $iterm
    }
  }
  return NULL
}

proc place_macro_diodes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 950 "sg13g2_antennanp is not in the libraries"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # the next free name
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> n] && $n >= $index} {
      set index [expr {$n + 1}]
    }
  }

  # anchors: net, anchor point, and the point where the diode is put down
  set anchors {}
  set tied 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set mbox [$macro getBBox]
    # the macro's halo, on the pin edges
    set halo [$macro getHalo]
    set below [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    set above [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[macro_diode_tied $net]} {
          incr tied
          continue
        }
        # outside the macro's halo, on the edge that holds the pin
        lassign [macro_diode_centre $iterm] x y
        if {$y - [$mbox yMin] <= [$mbox yMax] - $y} {
          set target_y [expr {[$mbox yMin] - $below - $row_height}]
        } else {
          set target_y [expr {[$mbox yMax] + $above}]
        }
        lappend anchors [list $net $x $y $x $target_y "[$macro getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [macro_diode_is_diode $inst]} {
            continue
          }
          lassign [macro_diode_centre $load] x y
          lassign [$inst getLocation] ix iy
          lappend anchors [list $net $x $y $x $iy "[$inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }

  # One new diode for each anchor whose net does not hold its diode yet,
  # legalized alone.
  set fresh [dict create]
  foreach anchor $anchors {
    lassign $anchor net x y target_x target_y key
    if {[macro_diode_of $net $key] ne "NULL"} {
      continue
    }
    set inst [odb::dbInst_create $block $master macro_diode_$index]
    incr index
    $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst macro_diode_anchor $key
    dict set fresh [$inst getName] 1
  }
  if {[dict size $fresh]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
        lappend held $inst
      }
    }
    foreach inst $held {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }

  # how near the diodes came to their anchors
  set near 0
  set far 0
  set worst 0.0
  foreach anchor $anchors {
    lassign $anchor net x y target_x target_y key
    set diode [macro_diode_of $net $key]
    if {$diode eq "NULL"} {
      utl::error FLW 951 "no diode on [$net getName] for $key"
    }
    lassign [macro_diode_centre $diode] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 50.0} {
      incr far
    } elseif {$distance > 25.0} {
      incr near
    }
  }
  puts [format "macro diodes (%s): %d anchors, %d tied inputs left out, %d diodes placed; %d anchors have their diode 25 to 50 um away, %d more than 50 um, worst %.1f um" \
    $stage [llength $anchors] $tied [dict size $fresh] $near $far $worst]
  return [dict size $fresh]
}

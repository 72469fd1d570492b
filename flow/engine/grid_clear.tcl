# Spine grid clearance at the tile pin edges, sourced by pdn.tcl
#
# The spine grid's last M6 strap and the M5 ends under it can stop 0.13 um
# short of the north tiles' pin edge, where the router cannot reach the tile
# pins beside them (188 spacing and end-of-line violations on M5 after the
# first route of the 350 x 250 um outline). Cut the grid's M5 and M6 back to
# 0.5 um from every spine-facing tile edge, where the VDD straps already end.

# A shape ends in a band when its end facing the tile lies in it, under the tile
proc grid_clear_in_band {box band} {
  lassign $band side low high left right
  if {[$box xMax] <= $left || [$box xMin] >= $right} {
    return 0
  }
  if {$side eq "below"} {
    return [expr {[$box yMax] > $low && [$box yMax] <= $high}]
  }
  return [expr {[$box yMin] >= $low && [$box yMin] < $high}]
}

proc grid_clear_tile_edges {block} {
  set clearance [ord::microns_to_dbu 0.5]

  # find the spine-facing tile edges
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sle_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend bands [list below [expr {[$box yMin] - $clearance}] [$box yMin] [$box xMin] [$box xMax]]
    } else {
      lappend bands [list above [$box yMax] [expr {[$box yMax] + $clearance}] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $bands] != 8} {
    error "pdn: grid clearance: found [llength $bands] tile edges, expected 8"
  }

  # collect the shapes to cut, then cut them
  set removed 0
  set trimmed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set cuts {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[lsearch $layers M5] < 0 && [lsearch $layers M6] < 0} {
          continue
        }
        foreach band $bands {
          if {[grid_clear_in_band $box $band]} {
            lappend cuts [list $box $band $layers]
            break
          }
        }
      }
      foreach cut $cuts {
        lassign $cut box band layers
        lassign $band side low high
        set layer [$box getTechLayer]
        # Shorten a vertical M5 strap that runs into the band, and drop every
        # other shape in it (the M6 strap along the edge and its vias).
        if {![$box isVia] && $layers eq "M5" && ([$box yMax] - [$box yMin]) > 4 * $clearance} {
          set x0 [$box xMin]
          set x1 [$box xMax]
          set y0 [$box yMin]
          set y1 [$box yMax]
          set type [$box getWireShapeType]
          if {$side eq "below"} {
            set y1 $low
          } else {
            set y0 $high
          }
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
          incr trimmed
        } else {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }

  # drop the edge pins that pdngen made at the removed straps' ends
  set pins 0
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch {M5 M6} [[$box getTechLayer] getName]] < 0} {
          continue
        }
        foreach band $bands {
          if {[grid_clear_in_band $box $band]} {
            odb::dbBox_destroy $box
            incr pins
            break
          }
        }
      }
    }
  }
  puts "pdn: grid clearance: $trimmed M5 straps shortened, $removed M5 and M6 shapes and vias removed, $pins edge pin shapes removed"
}

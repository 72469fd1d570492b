# Engine power grid: join the two VDD_EV islands across the spine
#
# The floorplan's M9 mesh cuts each supply strap where the tile rows meet the
# spine, so VDD_EV stands in two pieces, one for each tile row, joined only
# through their bumps. The outermost supply column at each die edge carries
# VDD_EV over its whole height instead: its VDD piece over the spine and the
# V8 cuts under that piece go, and one VDD_EV strap takes its place. M9 holds
# no signal wire, so this is a metal-only change on the routed layout. Neither
# column holds a source point of power.sources.
#
# Sourced by final.tcl on the open database.

proc grid_join_top_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set vdd [$block findNet VDD]
set vdd_ev [$block findNet VDD_EV]

# The outermost VDD_EV straps on M9 mark the two columns
set columns {}
set left ""
set right ""
foreach swire [$vdd_ev getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    if {$left eq "" || [$box xMin] < [lindex $left 0]} {
      set left [list [$box xMin] [$box xMax]]
    }
    if {$right eq "" || [$box xMax] > [lindex $right 1]} {
      set right [list [$box xMin] [$box xMax]]
    }
  }
}
if {$left eq "" || $right eq ""} {
  error "grid_join: no VDD_EV strap on M9"
}

set gone_straps 0
set gone_cuts 0
set swire_ev [lindex [$vdd_ev getSWires] 0]
foreach column [list $left $right] {
  lassign $column x0 x1
  set doomed {}
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      if {[$box isVia]} {
        if {[grid_join_top_layer $box] eq "M9"} {
          lappend doomed $box
          incr gone_cuts
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        if {[$box xMin] != $x0 || [$box xMax] != $x1} {
          error "grid_join: VDD strap on M9 at [$box xMin] to [$box xMax] is not the column $x0 to $x1"
        }
        lappend doomed $box
        incr gone_straps
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  odb::dbSBox_create $swire_ev $m9 $x0 [$die yMin] $x1 [$die yMax] STRIPE
}
if {$gone_straps != 2} {
  error "grid_join: expected one VDD strap on M9 in each column, found $gone_straps"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "grid_join: VDD_EV joined across the spine on M9 at x [expr {double([lindex $left 0]) / $dbu}]\
  and [expr {double([lindex $right 0]) / $dbu}] um; $gone_straps VDD straps and $gone_cuts V8 via arrays removed"

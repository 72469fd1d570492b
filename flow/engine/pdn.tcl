# Engine power grid

engine_global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_EV

# Spine grid: rails, M5 and M6 for the top's cells and SRAMs, and M7 straps.
# It stops at the tiles, which have a grid of their own.
define_pdn_grid -name spine -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# Space the V6 cuts to 78 nm, because the default 34 nm gap breaks V6 spacing in the deck.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078

# Tile grid: VDD_EV and VSS straps on M7 over each tile, joined to the tile's M6 pins
define_pdn_grid -name tiles -macro -cells sle_tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD_EV VSS}
# Space the V6 cuts to 78 nm, as in the spine grid.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM grid: M5 straps of the spine grid drop onto the SRAMs' M4 rails
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
source flow/engine/grid_clear.tcl
grid_clear_tile_edges $block
pdngen -reset

# Draw M8 and M9 from the bump table. M9 holds a group of straps at each
# site, of the site's own net, so that every pad sits over its own rail only.
# M8 runs the whole width in straps that alternate between VSS and the supply
# of the band below them: VDD_EV over a tile row and VDD over the spine.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set strap_width 1.6
set strap_pitch 3.0
array set strap_wire {}
foreach net {VDD VDD_EV VSS} {
  set strap_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
proc strap {net layer x0 y0 x1 y1} {
  global strap_wire
  odb::dbSBox_create $strap_wire($net) $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
set half [expr {$strap_width / 2}]

# read the bump table
set sites {}
set table [open $::engine_build/2_bumps.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] site net column row x y
  lappend sites [list $net $x $y]
}
close $table

# M9: six straps under each pad, reaching 24 um either side of its centre, so
# that 2 um stay open to the next site in its column. A supply site's straps
# end 1 um inside its own band.
foreach site $sites {
  lassign $site net x y
  set y0 [expr {max($y - 24.0, 1.0)}]
  set y1 [expr {min($y + 24.0, $die_h - 1.0)}]
  if {$net eq "VDD"} {
    set y0 [expr {max($y0, $spine_y0 + 1.0)}]
    set y1 [expr {min($y1, $spine_y1 - 1.0)}]
  } elseif {$net eq "VDD_EV"} {
    if {$y < $spine_y0} {
      set y1 [expr {min($y1, $spine_y0 - 1.0)}]
    } else {
      set y0 [expr {max($y0, $spine_y1 + 1.0)}]
    }
  }
  foreach offset {-7.5 -4.5 -1.5 1.5 4.5 7.5} {
    set centre [expr {$x + $offset}]
    strap $net $m9 [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1
  }
}

# Join the two VDD_EV rows of tiles on M9 along the west and east edges,
# clear of the pads. Otherwise each row's VDD_EV is an island of its own,
# joined only through its bumps outside the die.
foreach centre [list 2.0 [expr {$die_w - 2.0}]] {
  strap VDD_EV $m9 [expr {$centre - $half}] 1.0 [expr {$centre + $half}] [expr {$die_h - 1.0}]
}

# M8: VSS and supply straps in turn, with a supply strap left out where it
# would cross the edge between a tile row and the spine.
set index 0
for {set y 1.8} {$y + $half <= $die_h - 1.0} {set y [expr {$y + $strap_pitch}]} {
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  if {$index % 2 == 0} {
    strap VSS $m8 0 $y0 $die_w $y1
  } elseif {$y1 < $spine_y0 - 0.5 || $y0 > $spine_y1 + 0.5} {
    strap VDD_EV $m8 0 $y0 $die_w $y1
  } elseif {$y0 > $spine_y0 + 0.5 && $y1 < $spine_y1 - 0.5} {
    strap VDD $m8 0 $y0 $die_w $y1
  }
  incr index
}

# Join M8 and M9 to the M7 straps below them.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_EV
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8}
# Space the V8 cuts to 114 nm, because the default array breaks the deck's via rules.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# Engine floorplan

source flow/engine/setup.tcl
puts "== floorplan: reading the netlist"

# read the netlist
foreach lef [flow_lef_files] {
  read_lef $lef
}
read_lef $::tile_lef
read_lef $::sram_lef
engine_read_liberty
read_verilog $::engine_build/1_synth.v
link_design sle_engine
flow_set_rc
read_sdc flow/engine/sle_engine.sdc
engine_dont_use

# swap every flop for its scan twin; chains are stitched after placement
source flow/common/scan.tcl
scan_swap_flops scan_en

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Snap a length down to the placement grid, which keeps every macro on a site
# (0.054 um) and its M5 pins on track (0.048 um).
set grid 0.432
proc snap {value} {
  global grid
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# tile and SRAM sizes
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend tiles [$block findInst u_tile$index]
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_w [um [$tile_master getWidth]]
set tile_h [um [$tile_master getHeight]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams $inst
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]
puts "== floorplan: tile $tile_w x $tile_h um, [llength $srams] SRAMs of $sram_w x $sram_h um"

# Derive the die: four tiles a row with channels of at most 12 um, and a spine
# of 90 um between the rows. Over the SRAM rows only M6 runs east to west, so
# the spine's horizontal tracks come mostly from the strip between the rows.
# Up to 1,940 nets cross a vertical cut of the placed spine; a 60 um spine
# gave about 1,040 tracks there and its global route overflowed, and 90 um
# gives about 2,100.
set channel [expr {[snap [expr {$tile_w + 12.0}]] - $tile_w}]
set tile_pitch [expr {$tile_w + $channel}]
set spine_h 90.0
set site_w 0.054
set row_h 0.27
set die_w [expr {ceil((3 * $tile_pitch + $tile_w) / $site_w - 1e-6) * $site_w}]
set die_h [expr {ceil((2 * $tile_h + $spine_h) / $row_h - 1e-6) * $row_h}]
set spine_h [expr {$die_h - 2 * $tile_h}]
set spine_y0 $tile_h
set spine_y1 [expr {$die_h - $tile_h}]
puts [format "== floorplan: channel %.3f um, die %.3f x %.3f um" $channel $die_w $die_h]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

# place the tiles: north row at R0 with pins down, south row mirrored with pins up
foreach index {0 1 2 3} {
  set x [expr {$index * $tile_pitch}]
  place_macro -macro_name u_tile$index -location [list $x [expr {$die_h - $tile_h}]] -orientation R0 -exact
  place_macro -macro_name u_tile[expr {$index + 4}] -location [list $x 0] -orientation MX -exact
}

# Block M1 to M6 over every tile, whose abstract leaves its 1.08 um margins
# open, but keep 2 um open along the edge that faces the spine, where the
# tile's pins are.
set tech [ord::get_db_tech]
set open_edge [dbu 2.0]
foreach tile $tiles {
  set box [$tile getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$tile getOrient] eq "R0"} {
    set y0 [expr {$y0 + $open_edge}]
  } else {
    set y1 [expr {$y1 - $open_edge}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
}

# Keep rows in the spine only, so that no top cell lands over a tile or in the
# channels between tiles, which carry only wires.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_y0 || [um [$box yMax]] > $spine_y1} {
    odb::dbRow_destroy $row
  }
}

# Return the x centre and the edge y of a placed tile's pins that match a pattern.
proc pin_span {tile pattern} {
  set x0 1e9
  set x1 -1e9
  set edge 0
  foreach iterm [$tile getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set edge [um [$box yMin]]
  }
  return [list $x0 $x1 $edge]
}

# Place each tile's SRAM pair in the spine half beside it, centred under its
# record pins. A is mirrored and B is not, so both pin edges face the channel
# between them that holds the pair's registers.
set pair_channel 18.0
set sram_gap 2.0
array set pair_box {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile [lindex $tiles $index]
  lassign [pin_span $tile rec_data*] x0 x1
  set centre [expr {($x0 + $x1) / 2}]
  if {$index < 4} {
    set y [expr {$spine_y1 - $sram_gap - $sram_h}]
  } else {
    set y [expr {$spine_y0 + $sram_gap}]
  }

  # Put the SRAM's M4 pins on M4 tracks: each pin is a 24 nm square at the
  # edge, and off its track some pins had no access path.
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  set sram_a [$block findInst u_pair$index/u_sram_a.u_ram]
  set sram_b [$block findInst u_pair$index/u_sram_b.u_ram]
  set xa [snap [expr {$centre - $pair_channel / 2 - $sram_w}]]
  set xb [expr {[snap [expr {$centre + $pair_channel / 2}]] + $grid}]
  place_macro -macro_name [$sram_a getName] -location [list $xa $y] -orientation MY -exact
  place_macro -macro_name [$sram_b getName] -location [list $xb $y] -orientation R0 -exact
  set pair_box($index) [list [expr {$xa + $sram_w}] $y $xb [expr {$y + $sram_h}]]
}

# Keep every top cell off the tiles, and leave a margin at each SRAM edge.
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  set margin [expr {[lsearch -exact $tiles $inst] >= 0 ? 0.5 : 1.0}]
  set m [dbu $margin]
  odb::dbBlockage_create $block [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] \
    [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]
}

# Record a fence for a group of instances, kept as a block property until
# placement, because the global placer diverges on regions beside macros.
proc fence {name box pattern} {
  global block
  odb::dbStringProperty_create $block "fence:$name" [concat $box [list $pattern]]
  puts [format "== floorplan: fence %s at %.1f %.1f %.1f %.1f" $name {*}$box]
}

# Fence each pair's registers into its channel, reaching 10 um past the SRAMs
# towards the spine centre.
foreach index {0 1 2 3 4 5 6 7} {
  lassign $pair_box($index) x0 y0 x1 y1
  if {$index < 4} {
    set y0 [expr {$y0 - 10.0}]
  } else {
    set y1 [expr {$y1 + 10.0}]
  }
  fence pair$index [list $x0 $y0 $x1 $y1] "^u_pair$index/"
}

# Fence each tile's clamps beside its output pins.
foreach index {0 1 2 3 4 5 6 7} {
  set tile [lindex $tiles $index]
  lassign [pin_span $tile xb_export*] x0 x1
  set x0 [expr {$x0 - 2.0}]
  set x1 [expr {max($x1 + 2.0, $x0 + 10.0)}]
  if {$index < 4} {
    set box [list $x0 [expr {$spine_y1 - 10.0}] $x1 [expr {$spine_y1 - 0.6}]]
  } else {
    set box [list $x0 [expr {$spine_y0 + 0.6}] $x1 [expr {$spine_y0 + 10.0}]]
  }
  fence iso$index $box "^u_iso$index\[./\]"
}

# Fence the two trace stages at a quarter and three quarters of the width, in
# the band between the SRAM rows.
set band_y0 [expr {$spine_y0 + $sram_gap + $sram_h + 1.0}]
set band_y1 [expr {$spine_y1 - $sram_gap - $sram_h - 1.0}]
set band_mid [expr {($band_y0 + $band_y1) / 2}]
foreach {name position} {west 0.25 east 0.75} {
  set x [expr {$die_w * $position}]
  fence trace_$name [list [expr {$x - 14.0}] $band_y0 [expr {$x + 14.0}] $band_y1] "^u_trace_$name\[./\]"
}

# taps and end caps
cut_rows -halo_width_x 1.0 -halo_width_y 0.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$::primary_vt -endcap_master TAPCELL_ASAP7_75t_$::primary_vt

source flow/engine/pdn.tcl
source flow/engine/pins.tcl

write_db $::engine_build/2_floorplan.odb
puts "== floorplan: done"

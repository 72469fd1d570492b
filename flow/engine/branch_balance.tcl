# Tile clock branch balance on extracted wires, sourced by eco.tcl
#
# Needs: block, reports, round, and the routed database timed on its
# extracted wires at SS and FF. Sets branch_swaps to the number of buffers
# whose flavour changed.

# Balance the tile clock branch on the extracted wires. Routing moves the
# copies against the spine: on the first route of the 350 x 250 um outline the
# west half's pins took the edge 16 to 20 ps before the east half's, on wires
# of the same length and layers, from coupling. The branch's buffers are LVT;
# the RVT cell of the same name has the same footprint and pins, so a swap
# delays a copy by a few picoseconds and needs no new wire. For each half, try
# its root and its half buffer in both flavours, and for each tile its leaf
# buffer, and keep the choice whose worst copy is nearest the spine's mean at
# SS and FF. A copy's registers come its flat insertion delay after its pin
# (tile_insertion.txt); the arrivals read here carry the 5% derates, late at
# SS and early at FF, so they are taken back to plain delays.
array set tile_insertion {}
set handle [open $::engine_build/tile_insertion.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    set tile_insertion([lindex $line 0]) [lindex $line 1]
  }
}
close $handle
if {![info exists tile_insertion(SS)] || ![info exists tile_insertion(FF)]} {
  error "eco: tile_insertion.txt lacks the SS or FF figure"
}
set spine_pins {}
foreach pin [all_registers -clock eclk -edge_triggered -clock_pins] {
  if {![regexp {^u_tile|\.u_ram/} [get_full_name $pin]]} {
    lappend spine_pins $pin
  }
}
proc eco_mean {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}
set spine_SS [expr {[eco_mean $spine_pins arrival_max_rise] / 1.05}]
set spine_FF [expr {[eco_mean $spine_pins arrival_min_rise] / 0.95}]
# A copy's registers against the spine's mean at SS and FF, in ps
proc eco_tile_offsets {index} {
  global spine_SS spine_FF tile_insertion
  set pin [get_pins u_tile$index/eclk]
  set ss [expr {[get_property $pin arrival_max_rise] / 1.05 + $tile_insertion(SS) - $spine_SS}]
  set ff [expr {[get_property $pin arrival_min_rise] / 0.95 + $tile_insertion(FF) - $spine_FF}]
  return [list $ss $ff]
}
proc eco_flavour {name flavour} {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set target [regsub {_[LR]$} $master _$flavour]
  if {$target ne $master} {
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
  }
}
set branch_report [open $reports/${round}_branch.rpt w]
puts $branch_report [format "spine eclk registers: %d, mean %.1f ps at SS and %.1f ps at FF, without derates" \
  [llength $spine_pins] $spine_SS $spine_FF]
puts $branch_report [format "tile insertion, flat: %.1f ps at SS, %.1f ps at FF" $tile_insertion(SS) $tile_insertion(FF)]
set branch_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^tile_eclk_(root|buffer|leaf)} [$inst getName]]} {
    dict set branch_cells [$inst getName] [[$inst getMaster] getName]
  }
}
foreach half {west east} copies {{0 1 4 5} {2 3 6 7}} {
  set line "$half before:"
  foreach index $copies {
    lassign [eco_tile_offsets $index] ss ff
    append line [format " u_tile%d %+.1f/%+.1f" $index $ss $ff]
  }
  puts $branch_report $line
  set best ""
  set best_worst 1e9
  foreach choice {{L L} {R L} {L R} {R R}} {
    lassign $choice root buffer
    eco_flavour tile_eclk_root_$half $root
    eco_flavour tile_eclk_buffer_$half $buffer
    # each leaf on its own: a leaf moves only its own copy
    array set leaf_score {}
    foreach leaf {L R} {
      foreach index $copies {
        eco_flavour tile_eclk_leaf$index $leaf
      }
      foreach index $copies {
        lassign [eco_tile_offsets $index] ss ff
        set leaf_score($index,$leaf) [expr {max(abs($ss), abs($ff))}]
      }
    }
    set leaves {}
    set worst 0.0
    foreach index $copies {
      set leaf [expr {$leaf_score($index,R) < $leaf_score($index,L) ? "R" : "L"}]
      lappend leaves $leaf
      set worst [expr {max($worst, $leaf_score($index,$leaf))}]
    }
    puts $branch_report [format "  %s: root %s, half buffer %s, leaves %s: worst copy %.1f ps" $half $root $buffer [join $leaves ""] $worst]
    if {$worst < $best_worst - 0.5} {
      set best_worst $worst
      set best [list $root $buffer $leaves]
    }
  }
  lassign $best root buffer leaves
  eco_flavour tile_eclk_root_$half $root
  eco_flavour tile_eclk_buffer_$half $buffer
  foreach index $copies leaf $leaves {
    eco_flavour tile_eclk_leaf$index $leaf
  }
  set line "$half after (root $root, half buffer $buffer, leaves [join $leaves {}]):"
  foreach index $copies {
    lassign [eco_tile_offsets $index] ss ff
    append line [format " u_tile%d %+.1f/%+.1f" $index $ss $ff]
  }
  puts $branch_report $line
}
set branch_swaps 0
dict for {name master} $branch_cells {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr branch_swaps
  }
}
puts $branch_report "$branch_swaps branch buffers changed flavour"
close $branch_report
puts [exec cat $reports/${round}_branch.rpt]

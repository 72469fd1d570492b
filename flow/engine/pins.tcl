# Engine pins

# Collect the spans of the power straps that reach a die edge, by layer: x
# spans of vertical straps at the north and south edges, and y spans of
# horizontal straps at the west and east edges. The pins are placed after the
# grid so that none lands on a strap.
array set strap_spans {M3 {} M5 {} M7 {}}
array set side_spans {M4 {} M6 {}}
foreach net {VDD VDD_EV VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set north_south [expr {[$box yMin] <= [dbu 1.0] || [$box yMax] >= [dbu [expr {$die_h - 1.0}]]}]
      set west_east [expr {[$box xMin] <= [dbu 1.0] || [$box xMax] >= [dbu [expr {$die_w - 1.0}]]}]
      if {[info exists strap_spans($layer)] && $north_south} {
        lappend strap_spans($layer) [list [um [$box xMin]] [um [$box xMax]]]
      }
      if {[info exists side_spans($layer)] && $west_east} {
        lappend side_spans($layer) [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

# Move a pin's x past every strap of its layer that it would touch, keeping
# 0.1 um of space.
proc clear_of_straps {layer x} {
  global strap_spans
  set half [expr {0.032 + 0.1}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $strap_spans($layer) {
      lassign $span x0 x1
      if {$x + $half > $x0 && $x - $half < $x1} {
        set x [expr {$x1 + $half}]
        set moved 1
      }
    }
  }
  return $x
}

# Snap a coordinate to the nearest routing track of a layer. A pin off its
# track leaves the detailed router no access path at the die edge.
array set track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
proc on_track {layer value {round round}} {
  global track_offset track_pitch
  set ratio [expr {($value - $track_offset($layer)) / $track_pitch($layer)}]
  set steps [expr {$round eq "ceil" ? ceil($ratio - 1e-6) : round($ratio)}]
  return [expr {$track_offset($layer) + $steps * $track_pitch($layer)}]
}

# Move a pin's x to the first track of its layer at or after x that keeps clear
# of the straps.
proc free_track {layer x} {
  while {1} {
    set clear [on_track $layer [clear_of_straps $layer $x] ceil]
    if {abs($clear - $x) < 1e-6} {
      return $x
    }
    set x $clear
  }
}

# Place north or south ports across the mouth of a channel between two tiles,
# each on whichever of M3, M5 and M7 has the next free place. GlobalRoute
# counts M7 over a tile's abstract as full, so a pin over a tile has no way to
# the spine, and the channels are the only open path.
proc channel_pins {ports edge x0 x1} {
  global die_h
  set y [expr {$edge eq "south" ? 0.2 : $die_h - 0.2}]
  # Pins at the layer's own width: a wider pin leaves the tracks beside it
  # too close for a wire, and its end meets the narrower wire with an
  # end-of-line step.
  array set width {M3 0.018 M5 0.024 M7 0.032}
  array set pitch {M3 0.216 M5 0.24 M7 0.32}
  array set next [list M3 [on_track M3 [expr {$x0 + 0.5}]] M5 [on_track M5 [expr {$x0 + 0.5}]] M7 [on_track M7 [expr {$x0 + 0.5}]]]
  foreach port $ports {
    set best ""
    foreach layer {M3 M5 M7} {
      set next($layer) [free_track $layer $next($layer)]
      if {$best eq "" || $next($layer) < $next($best)} {
        set best $layer
      }
    }
    if {$next($best) > $x1 - 0.5} {
      error "pins: $port does not fit in the channel from $x0 to $x1 um"
    }
    place_pin -pin_name $port -layer $best -location [list $next($best) $y] -pin_size [list $width($best) 0.4] -placed_status
    set next($best) [expr {$next($best) + $pitch($best)}]
  }
}

# Place ports in a row along the west or east edge, centred on a point, one
# pin every pitch on the layer's tracks, skipping the straps of that layer.
proc side_pins {ports edge layer centre pitch} {
  global die_w side_spans
  set half [expr {0.024 + 0.1}]
  set y [on_track $layer [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]]
  set x [expr {$edge eq "west" ? 0.2 : $die_w - 0.2}]
  foreach port $ports {
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $side_spans($layer) {
        lassign $span y0 y1
        if {$y + $half > $y0 && $y - $half < $y1} {
          set y [on_track $layer [expr {$y1 + $half + 0.032}]]
          set moved 1
        }
      }
    }
    # at the layer's own width, as in channel_pins
    set height [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.4 $height] -placed_status
    set y [expr {$y + $pitch}]
  }
}

# Expand a bus into its bits, lowest first.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Find the three channels between the tiles of the south row
set channels {}
foreach index {4 5 6} {
  set left [[$block findInst u_tile$index] getBBox]
  set right [[$block findInst u_tile[expr {$index + 1}]] getBBox]
  lappend channels [list [um [$left xMax]] [um [$right xMin]]]
}
lassign [lindex $channels 1] centre_x0 centre_x1
lassign [lindex $channels 0] west_x0 west_x1

# Put eclk on M7 in the middle of the centre channel, where its trunk climbs to
# the spine, and keep the other M7 pins clear of it. The pin has the layer's
# own width, 32 nm: rule M7.W.3 forbids a width of an even multiple of it.
set eclk_x [free_track M7 [expr {($centre_x0 + $centre_x1) / 2.0}]]
place_pin -pin_name eclk -layer M7 -location [list $eclk_x 0.2] -pin_size {0.032 0.4} -placed_status
lappend strap_spans(M7) [list [expr {$eclk_x - 0.1}] [expr {$eclk_x + 0.1}]]

# south edge, centre channel: clocks, resets, rail handshake and AHB-Lite
set centre_ports [list fclk frst_n erst_n rail_req rail_ack ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp]
set centre_ports [concat $centre_ports [bits ahb_htrans 2] [bits ahb_hsize 3] [bits ahb_haddr 16] [bits ahb_hwdata 32] [bits ahb_hrdata 32]]
channel_pins $centre_ports south $centre_x0 $centre_x1

# south edge, west channel: test
channel_pins [concat [list test_mode scan_en] [bits scan_in 22] [bits scan_out 22]] south $west_x0 $west_x1

# north edge, centre channel: stimulus and response
set north_ports [concat [list stim_valid stim_ready] [bits stim_data 40] [list resp_valid resp_ready] [bits resp_data 40]]
channel_pins $north_ports north $centre_x0 $centre_x1

# Split the trace bus between M4 and M6 on the west and east edges, centred on
# the spine, so that it keeps its own band.
foreach {edge name} {west trace_in east trace_out} {
  set even {}
  set odd {}
  foreach port [bits $name 288] {
    if {[llength $even] == [llength $odd]} {
      lappend even $port
    } else {
      lappend odd $port
    }
  }
  side_pins $even $edge M4 $band_mid 0.144
  side_pins $odd $edge M6 $band_mid 0.128
}

# Clock arrival across the tile boundary

set corner $::env(ARRIVAL_CORNER)
set out $::env(ARRIVAL_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM
set problems {}

proc progress {text} {
  global corner
  puts "clock-arrival: $corner: $text"
}

proc problem {text} {
  global problems
  lappend problems $text
  progress "FAIL: $text"
}

# Read the corner's Liberty for every flavour and the SRAM
foreach vt {RVT LVT SLVT} {
  foreach {group date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext
  }
}
read_liberty $liberty/fakeram7_128x64.lib

# Link the engine with every tile as its netlist
read_verilog $::env(ARRIVAL_TILE_NETLIST)
read_verilog $::env(ARRIVAL_ENGINE_NETLIST)
link_design sle_engine
progress "linked [llength [get_cells -hierarchical *]] instances"

# Find the eight tile copies
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  if {[get_cells -quiet u_tile$index] eq ""} {
    problem "u_tile$index is missing"
  } else {
    lappend tiles u_tile$index
  }
}

# Read each level's parasitics, the tile's once for every copy
if {$::env(ARRIVAL_ENGINE_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_ENGINE_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(ARRIVAL_TILE_SPEF)
  }
  progress "read $::env(ARRIVAL_ENGINE_SPEF), and $::env(ARRIVAL_TILE_SPEF) for [llength $tiles] tiles"
}

# Read the functional mode's constraints with every clock propagated
foreach sdc $::env(ARRIVAL_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach clock {eclk fclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    problem "the constraints define no clock $clock"
  }
}

# Check that every clock driver with loads has parasitics. A clock net left
# out of an estimate reads as a wire of no delay and moves whole groups. The
# tree's dummy loads drive nothing and are left out.
if {$::env(ARRIVAL_ENGINE_SPEF) ne ""} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  report_parasitic_annotation -report_unannotated > $out/$corner.unannotated
  set handle [open $out/$corner.unannotated]
  set bare {}
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1 && [llength [get_property $pin clocks]] > 0} {
        lappend bare $name
      }
    } elseif {[get_ports -quiet $name] ne ""} {
      if {[dict exists $sources $name]} {
        lappend bare $name
      }
    } else {
      problem "unparsed line '$line' in $out/$corner.unannotated"
    }
  }
  close $handle
  if {[llength $bare] > 0} {
    problem "[llength $bare] clock drivers have no parasitics, first [lindex $bare 0]"
  } else {
    progress "every clock driver has parasitics"
  }
}

# Arrival of the rising edge in ps, midway between the early and late
# arrival, or empty where no clock arrives. The 5% derates are symmetric, so
# this is the arrival without derates.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort the eclk register clock pins into spine, tile copies and SRAMs
set groups [dict create spine {} sram {} fclk {} pins {}]
foreach tile $tiles {
  dict set groups $tile {}
}
set clocked {}
set silent_pins {}
foreach pin [all_registers -clock eclk -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set time [arrival $pin]
  dict set clocked $name 1
  if {$time eq ""} {
    lappend silent_pins $name
    continue
  }
  if {[get_property $instance ref_name] eq "fakeram7_128x64"} {
    set group sram
  } elseif {[regexp {^(u_tile[0-7])/} $name -> tile] && $tile in $tiles} {
    set group $tile
  } else {
    set group spine
  }
  dict lappend groups $group [list $name $time]
  set register([get_full_name $instance]) [list $group $time $name]
}

# Take the fclk registers, which are all on the top
foreach pin [all_registers -clock fclk -clock_pins] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  dict set clocked $name 1
  if {$time eq ""} {
    lappend silent_pins $name
    continue
  }
  dict lappend groups fclk [list $name $time]
}

# Count registers that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
    if {$unclocked <= 5} {
      progress "no clock reaches [get_full_name $pin]"
    }
  }
}
if {$unclocked > 0} {
  problem "$unclocked register clock pins get no clock"
}
if {[llength $silent_pins] > 0} {
  problem "[llength $silent_pins] register clock pins have no rising arrival, first [lindex $silent_pins 0]"
}

# Take each tile pin's arrival at the first cells behind it, because OpenSTA
# keeps no arrival on a hierarchical pin
foreach tile $tiles {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/eclk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    problem "no clock arrives behind $tile/eclk"
    continue
  }
  dict lappend groups pins [list $tile/eclk [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Count, mean, earliest and latest of a list of {name time}
proc statistics {entries} {
  if {[llength $entries] == 0} {
    return {0 0 0 0 - -}
  }
  set sorted [lsort -real -index 1 $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  lassign [lindex $sorted 0] first_name first_time
  lassign [lindex $sorted end] last_name last_time
  return [list [llength $entries] [expr {$total / [llength $entries]}] $first_time $last_time $first_name $last_name]
}

# Tabulate every group
set labels [list spine "spine eclk registers"]
foreach tile $tiles {
  lappend labels $tile "$tile registers"
}
lappend labels tiles "all tile registers" sram "SRAM clock pins" pins "tile eclk pins" fclk "fclk registers"
set tile_entries {}
foreach tile $tiles {
  lappend tile_entries {*}[dict get $groups $tile]
}
dict set groups tiles $tile_entries
set table [open $out/$corner.table w]
set figures [open $out/$corner.figures w]
puts $table [format "%-22s %7s %9s %9s %9s" "$corner group" count mean_ps min_ps max_ps]
foreach {group label} $labels {
  lassign [statistics [dict get $groups $group]] count mean earliest latest
  set line [format "%-22s %7d %9.1f %9.1f %9.1f" $label $count $mean $earliest $latest]
  puts $table $line
  progress $line
  puts $figures [format "%s_count %d" $group $count]
  if {$count == 0} {
    problem "no $label found"
    continue
  }
  puts $figures [format "%s_mean_ps %.1f" $group $mean]
  set mean_of($group) $mean
}
set sram_count [llength [dict get $groups sram]]
if {$sram_count != $::env(ARRIVAL_SRAMS)} {
  problem "$sram_count SRAM clock pins found, $::env(ARRIVAL_SRAMS) expected"
}

# Compare each level's mean with the spine's
set bar $::env(ARRIVAL_BAR_PS)
puts $table ""
puts $table [format "%-22s %9s %9s" "$corner tile copy" "minus_ps" verdict]
foreach group [list tiles {*}$tiles] {
  if {![info exists mean_of($group)] || ![info exists mean_of(spine)]} {
    continue
  }
  set label [expr {$group eq "tiles" ? "all tiles" : $group}]
  set offset [expr {$mean_of($group) - $mean_of(spine)}]
  set verdict [expr {abs($offset) > $bar ? "FAIL" : "PASS"}]
  puts $table [format "%-22s %+9.1f %9s" $label $offset $verdict]
  puts $figures [format "%s_minus_spine_ps %.1f" $group $offset]
  if {$verdict eq "FAIL"} {
    problem [format "%s: mean %+.1f ps from the spine's mean, beyond %s ps" $label $offset $bar]
  } else {
    progress [format "%s: mean %+.1f ps from the spine's mean" $label $offset]
  }
}

# Report the earliest and latest eclk register of both levels
lassign [statistics [concat [dict get $groups spine] $tile_entries]] count mean earliest latest first last
progress [format "eclk registers of both levels: %d from %.1f ps (%s) to %.1f ps (%s), range %.1f ps" \
  $count $earliest $first $latest $last [expr {$latest - $earliest}]]
puts $figures [format "eclk_earliest_ps %.1f" $earliest]
puts $figures [format "eclk_latest_ps %.1f" $latest]

# Pair the registers on both sides of every tile pin but the clock. The
# difference is the tile register's arrival minus the spine register's.
progress "pairing registers across [llength $tiles] tiles"
set pairs 0
set widest {}
set narrowest {}
puts $table ""
puts $table [format "%-22s %7s %9s %9s" "$corner boundary" pins low_ps high_ps]
foreach tile $tiles {
  set paired 0
  set low {}
  set high {}
  foreach pin [get_pins $tile/*] {
    set pin_name [get_full_name $pin]
    if {$pin_name eq "$tile/eclk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set outside [get_fanin -to $pin -flat -startpoints_only]
      set inside [get_fanout -from $pin -flat -endpoints_only]
    } else {
      set outside [get_fanout -from $pin -flat -endpoints_only]
      set inside [get_fanin -to $pin -flat -startpoints_only]
    }
    set spine_side {}
    foreach other $outside {
      if {[get_property $other is_port]} {
        continue
      }
      set key [get_full_name [get_cells -of_objects $other]]
      if {[info exists register($key)] && [lindex $register($key) 0] in {spine sram}} {
        lappend spine_side [list [lindex $register($key) 2] [lindex $register($key) 1]]
      }
    }
    set tile_side {}
    foreach other $inside {
      if {[get_property $other is_port]} {
        continue
      }
      set key [get_full_name [get_cells -of_objects $other]]
      if {[info exists register($key)] && [lindex $register($key) 0] eq $tile} {
        lappend tile_side [list [lindex $register($key) 2] [lindex $register($key) 1]]
      }
    }
    if {$spine_side eq "" || $tile_side eq ""} {
      continue
    }
    incr paired
    lassign [lrange [statistics $spine_side] 2 end] spine_first spine_last spine_first_name spine_last_name
    lassign [lrange [statistics $tile_side] 2 end] tile_first tile_last tile_first_name tile_last_name
    set most [list [expr {$tile_last - $spine_first}] $spine_first_name $tile_last_name $pin_name]
    set least [list [expr {$tile_first - $spine_last}] $spine_last_name $tile_first_name $pin_name]
    if {$high eq "" || [lindex $most 0] > [lindex $high 0]} {
      set high $most
    }
    if {$low eq "" || [lindex $least 0] < [lindex $low 0]} {
      set low $least
    }
  }
  if {$paired == 0} {
    problem "no register pair crosses a pin of $tile"
    continue
  }
  incr pairs $paired
  puts $table [format "%-22s %7d %+9.1f %+9.1f" $tile $paired [lindex $low 0] [lindex $high 0]]
  progress [format "%s: %d pins with registers on both sides, tile minus spine %+.1f to %+.1f ps" \
    $tile $paired [lindex $low 0] [lindex $high 0]]
  if {$widest eq "" || [lindex $high 0] > [lindex $widest 0]} {
    set widest $high
  }
  if {$narrowest eq "" || [lindex $low 0] < [lindex $narrowest 0]} {
    set narrowest $low
  }
}
puts $figures "boundary_pins $pairs"
if {$pairs > 0} {
  foreach {label pair} [list "tile latest" $widest "tile earliest" $narrowest] {
    lassign $pair difference spine_name tile_name pin_name
    set line [format "%s pair %+.1f ps: %s and %s through %s" $label $difference $spine_name $tile_name $pin_name]
    progress $line
    puts $table "$corner $line"
  }
  puts $figures [format "boundary_high_ps %.1f" [lindex $widest 0]]
  puts $figures [format "boundary_low_ps %.1f" [lindex $narrowest 0]]
}

# Give the corner's verdict
set verdict [expr {[llength $problems] > 0 ? "FAIL" : "PASS"}]
puts $figures "verdict $verdict"
puts $table ""
puts $table "$corner verdict $verdict (bar $bar ps)"
close $figures
close $table
progress "verdict $verdict"
exit [expr {$verdict ne "PASS"}]

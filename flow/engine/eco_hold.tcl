# Engine closing ECO: timing and slew repair on the routed database
#
# The last ECO round changes no clock net. The second timing round can copy
# a clock driver that the first round made, and its new leaves then take the
# edge up to 60 ps after their neighbours, so the scan paths into them miss
# hold at FF by a few picoseconds. This round resizes and adds data cells
# only; cells that repair leaves alone stay locked in place.

source flow/engine/setup.tcl
set reports $::engine_build/reports
set in $::engine_build/$::env(ENGINE_ECO_IN)
set out $::engine_build/$::env(ENGINE_ECO_OUT)
set round [string range $::env(ENGINE_ECO_OUT) 2 end]

engine_open $in.odb
set ::clock_tree_built 1
engine_global_connect
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Time on the extracted wires with the constraints read after them, as
# sign-off does
read_spef -corner SS $in.spef
read_spef -corner FF $in.spef
set_propagated_clock [all_clocks]
read_sdc flow/engine/sle_engine.sdc
set_propagated_clock [all_clocks]
flow_report ${round}_before $reports $::engine_corners

set setup_wns [flow_slack SS max]
set hold_wns [flow_slack FF min]
set slew_count [sta::max_slew_violation_count]
puts "eco: before repair, setup $setup_wns ps at SS, hold $hold_wns ps at FF, $slew_count pins over the slew limit"
if {$setup_wns >= $::env(ENGINE_SETUP_MARGIN) && $hold_wns >= $::env(ENGINE_HOLD_MARGIN) && $slew_count == 0} {
  puts "eco: nothing to repair"
  file copy -force $in.odb $out.odb
  file copy -force $in.spef ${out}_after.spef
  set summary [open $reports/$round.summary w]
  puts $summary "$round nothing_to_repair setup_SS_ps=$setup_wns hold_FF_ps=$hold_wns"
  close $summary
  exit 0
}

# Note every instance, and lock the placed cells
remove_fillers
array set before {}
set locked {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair setup, hold, then the slew of the new buffers' wires. The resizer can stop
# with RSZ-0074 on a net whose global route lost a pin in an earlier round:
# reconnect that net's driver, so that the incremental global router routes
# it anew and its wires are redone, and repair again.
global_route -start_incremental
set rerouted {}
proc eco_hold_repair {command} {
  global block rerouted
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set ::repair_log ""
    if {![catch {uplevel #0 [list tee -variable ::repair_log $command]} message]} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $::repair_log -> name]} {
      error "eco: [lindex $command 0] stopped: $message"
    }
    # Rerouting the same net again does not clear it, so go on; the round's
    # summary and sign-off judge what is left
    if {[dict exists $rerouted $name]} {
      puts "eco: [lindex $command 0] stopped on RSZ-0074 again on net $name, going on without it"
      return
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    $driver disconnect
    $driver connect $net
    dict set rerouted $name $net
    puts "eco: [lindex $command 0] stopped on RSZ-0074 (attempt $attempt), net $name is routed anew"
  }
}
eco_hold_repair [list repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
# Upsize the cells of any setup path still under the margin, one cell at a
# time, keeping a larger drive of the same function only where the path
# gains. repair_timing leaves such a path when rebuffering fails (RSZ-0075),
# as on the skid buffer's count behind stim_valid.
proc eco_path_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -scenes SS -path_delay max] 0]
  return [get_property $path slack]
}
set upsized 0
# Read the paths into names first, because resizing frees the path objects
set targets {}
foreach path [find_timing_paths -scenes SS -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -slack_max $::env(ENGINE_SETUP_MARGIN)] {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend targets [list [get_full_name [get_property $path endpoint]] $drivers]
}
foreach target $targets {
  lassign $target endpoint_name drivers
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $endpoint_name]
  }
  if {$endpoint eq ""} continue
  foreach inst_name $drivers {
    set inst [get_cells -quiet $inst_name]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[LR])$} $master -> family drive fast flavour]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $family]} continue
    set best $master
    set best_slack [eco_path_slack $endpoint]
    foreach name [lmap candidate [get_lib_cells -quiet */${family}x*_$flavour] {get_name $candidate}] {
      if {![regexp "^${family}x(\\d+)f?_$flavour\$" $name -> size] || $size <= $drive} continue
      replace_cell $inst_name $name
      set slack [eco_path_slack $endpoint]
      if {$slack > $best_slack + 0.1} {
        set best $name
        set best_slack $slack
      }
    }
    replace_cell $inst_name $best
    if {$best ne $master} {
      incr upsized
      puts [format "eco: %s %s to %s, path to %s at %.1f ps" $inst_name $master $best $endpoint_name $best_slack]
    }
  }
}
puts "eco: $upsized cells upsized on setup paths under the margin"

eco_hold_repair [list repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
eco_hold_repair [list repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_SLEW_MARGIN)]

# Legalize only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Free the wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  dict set touched $name $net
}
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: $name was removed by repair"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt -allow_congestion

flow_fill
engine_global_connect
check_placement -verbose

# Write the patched placement and its net list for eco_route.tcl
set list [open ${out}_touched.txt w]
puts $list [dict keys $touched]
close $list
write_db ${out}_placed.odb

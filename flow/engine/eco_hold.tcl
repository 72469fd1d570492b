# Engine closing ECO: hold and slew repair on the routed database
#
# The last ECO round changes no clock net. The second timing round can copy
# a clock driver that the first round made, and its new leaves then take the
# edge up to 60 ps after their neighbours, so the scan paths into them miss
# hold at FF by a few picoseconds. This round adds hold buffers and fixes
# slew only; cells that repair leaves alone stay locked in place.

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
if {$hold_wns >= $::env(ENGINE_HOLD_MARGIN) && $slew_count == 0} {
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

# Repair hold, then the slew of the new buffers' wires
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_SLEW_MARGIN)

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

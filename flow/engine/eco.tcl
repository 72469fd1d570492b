# Engine timing ECO on the routed database: repair and placement
#
# Repairs the setup and hold misses that extracted wires show after detailed
# routing. Cells that repair leaves alone stay where they are; only new and
# resized cells are legalized, and only nets whose pins were added, moved or
# resized lose their wires and are routed again. With nothing to repair, the
# routed database passes through unchanged.

source flow/engine/setup.tcl
set reports $::engine_build/reports
file mkdir $reports

engine_open $::engine_build/5_route.odb
set ::clock_tree_built 1
read_sdc flow/engine/sle_engine.sdc
engine_global_connect
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Time on the routed layout's extracted wires, as sign-off does. They were
# extracted in a session of their own, because extract_parasitics drops the
# router's min-area patches from the database it runs on.
set spef $::engine_build/5_route.spef
read_spef -corner SS $spef
read_spef -corner FF $spef
set_propagated_clock [all_clocks]
flow_report eco_before $reports $::engine_corners

set block [ord::get_db_block]
set setup_wns [flow_slack SS max]
set hold_wns [flow_slack FF min]
puts "eco: before repair, setup $setup_wns ps at SS, hold $hold_wns ps at FF"
if {$setup_wns >= $::env(ENGINE_SETUP_MARGIN) && $hold_wns >= $::env(ENGINE_HOLD_MARGIN)} {
  puts "eco: nothing to repair"
  file copy -force $::engine_build/5_route.odb $::engine_build/5_eco.odb
  set out [open $reports/eco.summary w]
  puts $out "eco nothing_to_repair setup_SS_ps=$setup_wns hold_FF_ps=$hold_wns"
  close $out
  exit 0
}

# Repair with the fillers out of the rows, and only new cells free to move
remove_fillers

# Remember every other instance's master and place, to find what repair touched
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Lock the placed cells; tiles, SRAMs and taps keep their own status
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
# Pin swaps, clones and buffer removal change connections of cells that stay
# in place, which the comparison below would miss, so repair only adds and
# resizes cells.
repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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

# Nets of new, resized or moved cells lose their wires and are routed again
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
# No cell may have gone, since buffer removal is off
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: $name was removed by repair"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -allow_congestion

set fillers {}
foreach vt $::flow_vts {
  set tag [string map {VT ""} $vt]
  lappend fillers DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
    DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement [lsort -unique $fillers]
engine_global_connect
check_placement -verbose

# The patched placement and its guides; eco_route.tcl routes it in detail
set out [open $::engine_build/5_eco_touched.txt w]
puts $out [dict keys $touched]
close $out
write_db $::engine_build/5_eco_placed.odb

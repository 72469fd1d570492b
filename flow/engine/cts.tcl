# Engine clock tree

source flow/engine/setup.tcl
set reports $::engine_build/reports

engine_open $::engine_build/3_place.odb
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Release the placement fences, whose cells are placed, because tree and hold
# buffers join no group and could not legalize inside them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off the tree before it is built, because the tree
# builder would put them on the macro tree, far ahead of their channel registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Take the tile clock pins off too. With them on the tree, the builder reads the
# tile's insertion delay from its Liberty and delays every register to match,
# which made the register tree 120 ps later and 100 ps wider.
set tiles {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile [$block findInst u_tile$index]
  lappend tiles $tile
  [$tile findITerm eclk] disconnect
}

# Build the register tree from BUFx12 on M5 wires
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_$::primary_vt -root_buf BUFx12_ASAP7_75t_$::primary_vt \
  -sink_clustering_enable -repair_clock_nets

proc place_buffer {name master input output x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock each SRAM pair from its own BUFx12 on the net that clocks the pair's
# address gate, so that both SRAMs see the edge ahead of the registers behind
# that gate. Hung on the leaf net itself, the two 25 fF pins slowed the gate and
# its branch by 130 ps.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::primary_vt]
foreach index {0 1 2 3 4 5 6 7} {
  set gate [$block findInst u_pair$index/u_addr_gate.u_icg]
  set leaf [[$gate findITerm CLK] getNet]
  set net [odb::dbNet_create $block pair${index}_sram_clk]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach side {a b} {
    set pin [[$block findInst u_pair$index/u_sram_$side.u_ram] findITerm clk]
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  place_buffer pair${index}_sram_clk_buf $buffer_master $leaf $net \
    [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  puts "== cts: u_pair$index SRAM clocks buffered from [$leaf getName]"
}

# Build the tile branch: two BUFx24 roots where the trunk enters the spine from
# the centre channel, one for each half of the die; in each half a BUFx24 in
# the middle of the spine, midway between its two columns of tiles; and a
# BUFx12 beside each tile clock pin. Each half has its own root to keep the
# trunk wires short, because one root for both halves lost 57 ps in the wire.
# The half buffer stands as far from each of its four tile pins, so the copies
# get the edge alike. With one BUFx12 a column under its pins, the near column
# of a half took the edge 12 ps before the far one at SS; and with that buffer
# driving both tile pins across the spine, the pins' slew reached 73 ps at SS
# on the routed layout and the east column's registers came 34 ps after the
# spine's at FF. The buffer a few microns from each pin keeps the large pin
# off the long wire.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$::primary_vt]
set port_net [[$block findBTerm eclk] getNet]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_y0 [expr {[[[lindex $tiles 4] getBBox] yMax] + [dbu 1.0]}]
set spine_y1 [expr {[[[lindex $tiles 0] getBBox] yMin] - [dbu 1.0]}]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
foreach half {west east} columns {{0 1} {2 3}} {
  set trunk [odb::dbNet_create $block tile_eclk_$half]
  $trunk setSigType CLOCK
  place_buffer tile_eclk_root_$half $root_master $port_net $trunk $centre_x $spine_y0
  set net [odb::dbNet_create $block tile_eclk_${half}_tiles]
  $net setSigType CLOCK
  set xs {}
  foreach column $columns {
    foreach index [list $column [expr {$column + 4}]] {
      set tile [lindex $tiles $index]
      set pin [$tile findITerm eclk]
      set leaf [odb::dbNet_create $block tile_eclk_pin$index]
      $leaf setSigType CLOCK
      $pin connect $leaf
      lassign [$pin getAvgXY] found x y
      # inside the spine, 3 um off the tile's edge that faces it
      set box [$tile getBBox]
      if {[$box yMin] > $spine_mid} {
        set leaf_y [expr {[$box yMin] - [dbu 3.0]}]
      } else {
        set leaf_y [expr {[$box yMax] + [dbu 3.0]}]
      }
      place_buffer tile_eclk_leaf$index $buffer_master $net $leaf $x $leaf_y
    }
    lappend xs $x
  }
  place_buffer tile_eclk_buffer_$half $root_master $trunk $net \
    [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $spine_mid
  puts "== cts: the $half half drives u_tile[join $columns {, u_tile}] and the tiles below them"
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# Read the constraints again, so that port delays count from the mean arrival
set ::clock_tree_built 1
read_sdc flow/engine/sle_engine.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean and range of the slow-corner arrival at a list of pins
proc arrival_stats {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Read the tile's slow-corner insertion delay, measured flat (tile_insertion.tcl).
# The Liberty view's figure carries the 5% late derate and the engine's clock
# edge: aimed with it (224.2 ps), the copies' registers came 18 ps ahead of the
# flat figure on the first route of the 350 x 250 um outline. The arrivals
# read below carry the late derate too, so the flat figure is derated alike.
set tile_insertion ""
set handle [open $::engine_build/tile_insertion.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "SS"} {
    set tile_insertion [expr {1.05 * [lindex $line 1]}]
  }
}
close $handle
if {$tile_insertion eq ""} {
  error "cts: tile_insertion.txt has no SS figure"
}
set tile_lead $::env(ENGINE_TILE_LEAD)
puts [format "== cts: tile insertion %.1f ps at SS, derated; pins aimed %.1f ps early" $tile_insertion $tile_lead]

# Delay the tile branch until each tile pin leads the mean register arrival by
# the tile's insertion delay. Each stage is a BUFx12 beside the branch roots.
set register_pins {}
foreach pin [all_registers -clock eclk -edge_triggered -clock_pins] {
  if {![regexp {^u_tile|\.u_ram/} [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set sram_pins {}
foreach sram $srams {
  lappend sram_pins [get_pins [$sram getName]/clk]
}
set tile_pins [get_pins u_tile*/eclk]
lassign [arrival_stats $register_pins] register_mean
set target [expr {$register_mean - $tile_insertion}]
for {set stage 1} {$stage <= 8} {incr stage} {
  lassign [arrival_stats $tile_pins] tile_mean
  puts [format "== cts: tile pins at %.1f ps, target %.1f ps" $tile_mean $target]
  if {$tile_mean > $target - $tile_lead - 15.0} break
  foreach half {west east} {
    insert_buffer -net tile_eclk_$half -buffer_cell BUFx12_ASAP7_75t_$::primary_vt \
      -location [list [um $centre_x] [um $spine_y0]] -buffer_name tile_eclk_delay_${half}$stage -net_name tile_eclk_$half
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the register tree instead until the tile pins lead their target by the
# aimed lead.
# Each stage is a BUFx12 ahead of the tree's root, on every load of the port
# net but the tile branch roots.
for {set stage 1} {$stage <= 4} {incr stage} {
  lassign [arrival_stats $register_pins] register_mean
  lassign [arrival_stats $tile_pins] tile_mean
  set target [expr {$register_mean - $tile_insertion}]
  puts [format "== cts: registers at %.1f ps, tile pins at %.1f ps, target %.1f ps" $register_mean $tile_mean $target]
  if {$tile_mean < $target - $tile_lead} break
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![string match tile_eclk_* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
    }
  }
  insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_$::primary_vt \
    -location [list [um $x] [um $y]] -buffer_name register_eclk_delay$stage -net_name register_eclk_delay$stage
  detailed_placement
  estimate_parasitics -placement
}

# The register stages come in steps of about 24 ps, so the lead can overshoot.
# Trim it with the size of the two branch roots, each of which drives one wire
# to its half buffer: take the size whose lead beyond the tile's insertion
# delay is nearest the aimed lead, among those that keep the half buffers' input slew
# within 10% of its slew behind a BUFx24. A root's input loads the port net,
# which the register tree shares, so the lead is measured, not predicted.
proc tile_lead {} {
  global register_pins tile_pins tile_insertion
  lassign [arrival_stats $register_pins] register_mean
  lassign [arrival_stats $tile_pins] tile_mean
  return [expr {$register_mean - $tile_mean - $tile_insertion}]
}
set best_size ""
set best_gap 1e9
set slew_limit ""
foreach size {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8} {
  foreach half {west east} {
    replace_cell [get_cells tile_eclk_root_$half] [lindex [get_lib_cells */${size}_ASAP7_75t_$::primary_vt] 0]
  }
  estimate_parasitics -placement
  set lead [tile_lead]
  set slew 0.0
  foreach half {west east} {
    set slew [expr {max($slew, [get_property [get_pins tile_eclk_buffer_$half/A] slew_max])}]
  }
  puts [format "== cts: roots %s: tile lead %.1f ps beyond the insertion delay, half buffer slew %.1f ps" $size $lead $slew]
  if {$slew_limit eq ""} {
    set slew_limit [expr {1.1 * $slew}]
  }
  if {$slew <= $slew_limit && abs($lead - $tile_lead) < $best_gap} {
    set best_gap [expr {abs($lead - $tile_lead)}]
    set best_size $size
  }
}
foreach half {west east} {
  replace_cell [get_cells tile_eclk_root_$half] [lindex [get_lib_cells */${best_size}_ASAP7_75t_$::primary_vt] 0]
}
puts "== cts: branch roots are $best_size"
detailed_placement
estimate_parasitics -placement

# Check the final lead of the tile pins
lassign [arrival_stats $register_pins] register_mean
lassign [arrival_stats $tile_pins] tile_mean
set target [expr {$register_mean - $tile_insertion}]
puts [format "== cts: final registers at %.1f ps, tile pins at %.1f ps, target %.1f ps" $register_mean $tile_mean $target]
if {$tile_mean > $target + 15.0} {
  error "cts: the tile pins come [format %.1f [expr {$tile_mean - $target}]] ps after their target"
}

# Report the arrivals of each sink group
set out [open $reports/cts_latency.rpt w]
set gated {}
set free {}
foreach pin $register_pins {
  set icg 0
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 12} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} break
    set cell [get_cells -of_objects $drivers]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      set icg 1
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  if {$icg} { lappend gated $pin } else { lappend free $pin }
}
puts $out [format "%-24s %6s %8s %8s %8s" group sinks mean_ps min_ps max_ps]
foreach {label pins} [list "eclk registers" $register_pins "eclk free registers" $free \
    "eclk gated registers" $gated "SRAM clk" $sram_pins "tile eclk" $tile_pins \
    "fclk registers" [all_registers -clock fclk -edge_triggered -clock_pins]] {
  puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" $label [llength $pins] {*}[arrival_stats $pins]]
}
puts $out [format "tile insertion delay %.1f ps, tile pin target %.1f ps" $tile_insertion $target]
close $out
report_clock_latency -clock eclk >> $reports/cts_latency.rpt
report_clock_latency -clock fclk >> $reports/cts_latency.rpt
puts [exec cat $reports/cts_latency.rpt]

# Repair setup, then hold with margin at the fast corner
repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) -max_buffer_percent 30
detailed_placement
check_placement

write_db $::engine_build/4_cts.odb
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
flow_report cts $reports $::engine_corners

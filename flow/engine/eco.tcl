# Engine timing ECO on the routed database: repair and placement

source flow/engine/eco_common.tcl

# Clock nets with a sink pin over the target slew at SS. Sign-off's clock
# slew limit is at the typical corner, where the slews of this tree read about
# 5% under SS, so a target a little under that limit covers it.
proc eco_slow_clock_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [lsort [dict keys $nets]]
}

# Split a clock net: the sinks farther from its driver than half the farthest
# one move to a new buffer of the tree's own kind at their centroid
proc eco_split_clock_net {net_name index} {
  set net [get_nets $net_name]
  set driver ""
  set sinks {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {[get_property $pin direction] eq "output"} {
      set driver [list $x $y [get_property [get_cells -of_objects $pin] ref_name]]
    } else {
      lappend sinks [list $pin $x $y]
    }
  }
  lassign $driver dx dy cell
  set far_limit 0
  foreach sink $sinks {
    lassign $sink pin x y
    set far_limit [expr {max($far_limit, (abs($x - $dx) + abs($y - $dy)) / 2.0)}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign $sink pin x y
    if {abs($x - $dx) + abs($y - $dy) > $far_limit} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  # With every sink as far as the farthest (a driver between two tile clock
  # pins, say), a buffer would only add delay: leave such a net alone
  if {[llength $far] == [llength $sinks]} {
    puts "eco: clock net $net_name: every sink is as far as the farthest, left as it is"
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cx [expr {$sx / [llength $far] / $dbu}]
  set cy [expr {$sy / [llength $far] / $dbu}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $far -location [list $cx $cy] \
    -buffer_name ${::round}_clkbuf_$index -net_name ${::round}_clknet_$index
  puts [format "eco: clock net %s: %d of %d sinks behind %s_clkbuf_%d (%s) at %.2f %.2f um" \
    $net_name [llength $far] [llength $sinks] $::round $index $cell $cx $cy]
}

eco_open

source flow/engine/branch_balance.tcl

set setup_wns [flow_slack SS max]
set hold_wns [flow_slack FF min]
set slow_nets [eco_slow_clock_nets $::env(ENGINE_CLOCK_SLEW)]
set slew_count [sta::max_slew_violation_count]
puts "eco: before repair, setup $setup_wns ps at SS, hold $hold_wns ps at FF,\
  $slew_count pins over the slew limit, [llength $slow_nets] clock nets over\
  $::env(ENGINE_CLOCK_SLEW) ps at a clock pin"
if {$setup_wns >= $::env(ENGINE_SETUP_MARGIN) && $hold_wns >= $::env(ENGINE_HOLD_MARGIN)
    && [llength $slow_nets] == 0 && $slew_count == 0 && $branch_swaps == 0} {
  eco_pass_through $setup_wns $hold_wns
}

# Repair with the fillers out of the rows, and only new cells free to move
eco_lock_cells

# Clock nets first, since a split moves some registers' clock arrival
set index 0
foreach net_name $slow_nets {
  eco_split_clock_net $net_name $index
  incr index
}
# Clock nets that feed leaf buffers far across the spine get a copy of their
# driver for the far ones. On the second ECO round of the 350 x 250 um
# outline, clkbuf_2_1_0_eclk_regs stood at x = 101.5 um and drove 16 leaf
# buffers from x = 100 to 168 um: the far ones took the edge at up to 176 ps
# of slew and 40 ps after the near ones, and their registers, port registers
# among them, came up to 60 ps after the port registers' mean (sign-off's
# port_skew). The copy is driven from the driver's own input net and stands
# at the far loads' centroid, so the far leaves keep the same number of
# stages and lose the long loaded wire. The old net is routed again.
#
# A driver is copied once. In the clean build's second round a copy of the
# first round's copy stood at the centroid of leaves spread along the spine,
# and its leaves took the edge about 60 ps after their neighbours, so scan
# paths into them missed hold at FF by 9.2 ps.
proc eco_clone_trunk_driver {net index} {
  global block round rerouted
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return
  }
  foreach iterm [$input getITerms] {
    if {[string match *_clkcopy_* [[$iterm getInst] getName]]} {
      puts "eco: clock net [$net getName]: [[$iterm getInst] getName] already copies its driver, left as it is"
      return
    }
  }
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  set far_limit 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $x $y $distance]
    set far_limit [expr {max($far_limit, $distance / 2.0)}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > $far_limit} {
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
    return
  }
  set clone [odb::dbInst_create $block [$driver_inst getMaster] ${round}_clkcopy_$index]
  set copy_net [odb::dbNet_create $block ${round}_clkcopy_net_$index]
  $copy_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set cx [expr {int($sx / [llength $far])}]
  set cy [expr {int($sy / [llength $far])}]
  $clone setLocation $cx $cy
  $clone setPlacementStatus PLACED
  dict set rerouted [$net getName] $net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: clock net %s: %d of %d leaf buffers behind a copy of %s at %.2f %.2f um" \
    [$net getName] [llength $far] [llength $loads] [$driver_inst getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
set trunk_slew_limit 100.0
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [string match tile_eclk_* [$net getName]]} continue
  set worst 0.0
  set buffers_only 1
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr count
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$buffers_only && $count > 2 && $worst > $trunk_slew_limit} {
    lappend trunks $net
  }
}
set index 0
foreach net $trunks {
  eco_clone_trunk_driver $net $index
  incr index
}

# Port registers of eclk that take the edge late against the mean of all of
# them are listed. Sign-off holds each within 50 ps of that mean; on the
# second ECO round of the 350 x 250 um outline, one leaf buffer 62 um from its
# driver clocked seven response FIFO registers and two crossbar registers 59
# ps after it. Moving such registers one level up the tree, onto the net that
# drives their leaf buffer, was tried in a third round: their pins then hung
# on that long net, the clock slew at SS reached 251 ps and setup and hold
# failed (runs/engine/arrival_balance.rst), so the round only reports them.
set port_skew_limit 40.0
set eclk_regs {}
foreach pin [all_registers -clock eclk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^u_tile|\.u_ram/} $name]} {
    dict set eclk_regs [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
set port_regs {}
set port_pins {}
foreach path [find_timing_paths -from [get_ports {stim_data[*] stim_valid resp_ready scan_in[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [get_ports {stim_ready resp_data[*] resp_valid scan_out[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
  # ports among the start points have no cell
  if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} continue
  if {[dict exists $eclk_regs $cell]} {
    dict set port_regs $cell [dict get $eclk_regs $cell]
  }
}
if {[dict size $port_regs] > 0} {
  set total 0.0
  dict for {cell pin} $port_regs {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set port_mean [expr {$total / [dict size $port_regs]}]
  set moved 0
  dict for {cell pin} $port_regs {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $port_mean <= $port_skew_limit} continue
    incr moved
    puts [format "eco: port register %s: %.1f ps against the port mean %.1f at SS, on %s" \
      $cell $arrival $port_mean [get_full_name [get_nets -of_objects $pin]]]
  }
  puts "eco: [dict size $port_regs] eclk port registers, $moved more than $port_skew_limit ps late"
}

# Input ports whose own net is over the slew limit get a buffer at the port.
# repair_design leaves a port's net to buffer_ports, which skips inputs under
# case analysis: test_mode, held low, drove two gates 45 um apart from the
# SDC's BUFx2 at up to 335 ps on the first ECO of this tree.
# The limit is the max_transition of the kit's cell inputs.
set slew_limit 320.0
set port_index 0
foreach port [all_inputs] {
  if {[get_full_name $port] in {eclk fclk}} continue
  set bterm [sta::sta_to_db_port $port]
  if {[$bterm getNet] eq "NULL"} continue
  set net [get_nets [[$bterm getNet] getName]]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= (1.0 - $::env(ENGINE_SLEW_MARGIN) / 100.0) * $slew_limit} continue
  set box [$bterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$::primary_vt -net $net \
    -location [list $px $py] -buffer_name ${round}_portbuf_$port_index -net_name ${round}_portnet_$port_index
  puts [format "eco: port %s: %.1f ps at its loads, buffered at %.2f %.2f um" [get_full_name $port] $worst $px $py]
  incr port_index
}

# Pin swaps, clones and buffer removal change connections of cells that stay
# in place, which the patch would miss, so repair only adds and resizes cells.
# Hold buffers drive their wires from small cells, and the first slew pass
# ran before they existed, so slew is repaired once more. The ECO of b5172c6,
# with one pass, left three pins 3 to 9% over the slew limit at SS.
eco_repair [list repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_SLEW_MARGIN)]
eco_repair [list repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
# Hold buffers must leave setup slack for their wires. Their new nets have no
# parasitics in this session (EST-0027), and after routing three of them on
# the stim_valid input, each 30 to 64 ps, took its setup at SS from +33 to
# -104 ps in the first round of the 1bad434 build.
eco_repair [list repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) \
  -setup_margin $::env(ENGINE_HOLD_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
eco_repair [list repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_SLEW_MARGIN)]
eco_legalize

eco_write_patch

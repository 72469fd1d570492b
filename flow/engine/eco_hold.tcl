# Engine closing ECO on the routed database: data cells and late port registers

source flow/engine/eco_common.tcl

eco_open

# Port registers of eclk that take the edge more than 40 ps after the mean
# of all of them move to the nearest leaf net whose sinks take it within
# 40 ps of that mean. On the rebuild's closing layout the fabric reset
# synchronizer's last flop, which ends scan chain 17, sat on a four-sink leaf
# 30 ps behind its neighbours and missed sign-off's port skew (50 ps) by
# 3.6 ps. The flow's timing reads that skew 14 ps worse than sign-off does.
set port_skew_limit 40.0
set retap_reach 25.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eclk_regs {}
foreach pin [all_registers -clock eclk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^u_tile|\.u_ram/} $name]} {
    dict set eclk_regs [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
set port_regs {}
foreach path [find_timing_paths -from [get_ports {stim_data[*] stim_valid resp_ready scan_in[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![catch {get_full_name [get_cells -of_objects $pin]} cell] && [dict exists $eclk_regs $cell]} {
    dict set port_regs $cell [dict get $eclk_regs $cell]
  }
}
foreach path [find_timing_paths -to [get_ports {stim_ready resp_data[*] resp_valid scan_out[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  if {![catch {get_full_name [get_cells -of_objects $pin]} cell] && [dict exists $eclk_regs $cell]} {
    dict set port_regs $cell [dict get $eclk_regs $cell]
  }
}
set total 0.0
dict for {cell pin} $port_regs {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set port_mean [expr {$total / max(1, [dict size $port_regs])}]

# leaf nets of the register tree with their driver and mean arrival
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_eclk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count > 0} {
    lappend leaves [list $net [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [expr {$sum / $count}]]
  }
}

# pick the leaf for each late register
set retaps {}
dict for {cell pin} $port_regs {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival - $port_mean <= $port_skew_limit} continue
  set clock_iterm [[$block findInst $cell] findITerm CLK]
  set old_net [$clock_iterm getNet]
  lassign [$clock_iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set best ""
  set best_distance $retap_reach
  foreach leaf $leaves {
    lassign $leaf net lx ly mean
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$net eq $old_net || $distance > $best_distance || abs($mean - $port_mean) > $port_skew_limit} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    puts [format "eco: port register %s: %.1f ps against the port mean %.1f at SS, no leaf within %.0f um, left as it is" \
      $cell $arrival $port_mean $retap_reach]
    continue
  }
  lassign $best net lx ly mean
  lappend retaps [list $clock_iterm $old_net $net]
  puts [format "eco: port register %s: %.1f ps against the port mean %.1f at SS, from %s to %s (mean %.1f ps, %.1f um)" \
    $cell $arrival $port_mean [$old_net getName] [$net getName] $mean $best_distance]
}
puts "eco: [dict size $port_regs] eclk port registers, [llength $retaps] to move to an earlier leaf"

set setup_wns [flow_slack SS max]
set hold_wns [flow_slack FF min]
set slew_count [sta::max_slew_violation_count]
puts "eco: before repair, setup $setup_wns ps at SS, hold $hold_wns ps at FF, $slew_count pins over the slew limit"
if {$setup_wns >= $::env(ENGINE_SETUP_MARGIN) && $hold_wns >= $::env(ENGINE_HOLD_MARGIN) && $slew_count == 0
    && [llength $retaps] == 0} {
  eco_pass_through $setup_wns $hold_wns
}

# Move the late port registers, then repair setup, hold and the slew of the
# new buffers' wires. No other clock net changes here, so that the arrivals
# that the timing rounds left stand.
eco_lock_cells
foreach retap $retaps {
  lassign $retap clock_iterm old_net net
  $clock_iterm disconnect
  $clock_iterm connect $net
  dict set rerouted [$old_net getName] $old_net
  dict set rerouted [$net getName] $net
}
eco_repair [list repair_timing -setup -setup_margin $::env(ENGINE_SETUP_MARGIN) -repair_tns 100 \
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

# Leave the hold buffers' wires setup slack, as the timing rounds do
eco_repair [list repair_timing -hold -hold_margin $::env(ENGINE_HOLD_MARGIN) \
  -setup_margin $::env(ENGINE_HOLD_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
eco_repair [list repair_design -slew_margin $::env(ENGINE_SLEW_MARGIN) -cap_margin $::env(ENGINE_SLEW_MARGIN)]
eco_legalize

eco_write_patch

# Engine ports through the Liberty view or flat, one mode, corner and side a session

set side $::env(ABSTRACT_SIDE)
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
set name $mode.$corner.$side
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's cell Liberty and the SRAM
foreach vt {RVT LVT SLVT} {
  foreach {group date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext
  }
}
read_liberty $liberty/fakeram7_128x64.lib

if {$side eq "flat"} {
  # Link the engine's netlist with every tile as its netlist, and read both
  # levels' parasitics, the tile's once for every copy
  read_verilog $::env(ABSTRACT_TILE_NETLIST)
  read_verilog $::env(ABSTRACT_ENGINE_NETLIST)
  link_design sle_engine
  read_spef $::env(ABSTRACT_ENGINE_SPEF)
  foreach tile [get_cells u_tile*] {
    read_spef -path [get_full_name $tile] $::env(ABSTRACT_TILE_SPEF)
  }
} else {
  # Link the wrapper around the engine's timing model
  read_liberty $::env(ABSTRACT_ENGINE_LIB)
  read_verilog $::env(ABSTRACT_WRAPPER)
  link_design sle_engine_wrapper

  # Reference the port budgets to the register that the flat session picked.
  # The wrapper's only register is the model, whose clock pin sits ahead of
  # the engine's own tree, so its reference pin is dropped. A port delay moves
  # by the reference's late arrival for -max and its early arrival for -min,
  # outputs with the sign reversed, because sta takes a reference pin's
  # arrival on the side of the data path, at outputs too.
  array set reference {}
  set stream [open $out/$mode.$corner.reference.txt r]
  while {[gets $stream line] >= 0} {
    lassign $line clock early late pin
    set reference($clock,early) $early
    set reference($clock,late) $late
  }
  close $stream
  proc budget_delay {command direction arguments} {
    global reference
    set words {}
    set clock ""
    set bound ""
    set value_at -1
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          set clock [lindex $arguments [incr index]]
          lappend words $word $clock
        }
        -reference_pin {
          incr index
        }
        -max - -min {
          set bound $word
          lappend words $word
        }
        default {
          if {$value_at < 0 && [string is double -strict $word]} {
            set value_at [llength $words]
          }
          lappend words $word
        }
      }
    }
    if {$clock ne "" && $value_at >= 0 && $bound ne ""} {
      set value [lindex $words $value_at]
      if {$direction eq "input"} {
        set shift $reference($clock,[expr {$bound eq "-max" ? "late" : "early"}])
        set value [expr {$value + $shift}]
      } else {
        set shift $reference($clock,[expr {$bound eq "-max" ? "late" : "early"}])
        set value [expr {$value - $shift}]
      }
      lset words $value_at $value
    }
    eval [linsert $words 0 $command]
  }
  rename ::set_input_delay ::abstract_set_input_delay
  rename ::set_output_delay ::abstract_set_output_delay
  proc ::set_input_delay {args} { budget_delay ::abstract_set_input_delay input $args }
  proc ::set_output_delay {args} { budget_delay ::abstract_set_output_delay output $args }

  # Leave out the exceptions that start or end at the engine's own registers.
  # At the wrapper they would match the model, which counts as one register
  # clocked by every clock (shift mode bounds all its shift registers into
  # shift_fclk, which then caps every model arc).
  proc internal_exception {command arguments} {
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      if {[lindex $arguments $index] ni {-from -to -through}} continue
      foreach object [lindex $arguments [incr index]] {
        if {![catch {get_full_name $object} name] && [string match u_engine* $name]} {
          puts "abstract: left out $command, which names the engine's own registers"
          return 1
        }
      }
    }
    return 0
  }
  # Call the tool's own commands through eval, because its SDC reader parses
  # the text of every caller's command as a list.
  proc exception_command {command arguments} {
    if {[internal_exception $command $arguments]} {
      return
    }
    eval [linsert $arguments 0 ::abstract_$command]
  }
  foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename ::$command ::abstract_$command
    proc ::$command {args} "exception_command $command \$args"
  }

  # Keep reading past the commands that name the engine's own cells, which
  # the wrapper does not have. They are listed in the log.
  set ::sta_continue_on_error 1
}
puts "abstract: $name: linked [llength [get_cells -hierarchical *]] instances"

# Read the mode's constraints with the clock tree counted as built
set ::clock_tree_built 1
foreach sdc $::env(ABSTRACT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Hold rail_ack low with the evaluator off, on both sides. The mode's own
# constraints close the clamps at their gates inside the engine, which the
# wrapper does not have, and the model selects its evaluator-off arcs by
# rail_ack, which is low whenever the clamps are closed.
if {$mode eq "evoff"} {
  set_case_analysis 0 [get_ports rail_ack]
}

# Drop every derate on both sides, to tell the model's missing OCV from the rest
if {$::env(ABSTRACT_DERATE) eq "off"} {
  foreach check {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$check
    set_timing_derate -late 1.0 -$check
  }
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram7_128x64]
  puts "abstract: $name: derates off"
}

# Write the flat session's reference registers for the wrapper
if {$side eq "flat"} {
  sta::worst_slack_cmd max
  set stream [open $out/$mode.$corner.reference.txt w]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late ""
    dict for {edge time} [::clock_arrival::edges $vertex rise min] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        set early [sta::time_sta_ui $time]
      }
    }
    dict for {edge time} [::clock_arrival::edges $vertex rise max] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        set late [sta::time_sta_ui $time]
      }
    }
    if {$early eq "" || $late eq ""} {
      puts "abstract: $name: FAIL: no arrival at the reference $label"
      exit 1
    }
    puts $stream [list $clock $early $late $label]
    puts [format "abstract: %s: %s reference %s, early %.1f late %.1f ps" $name $clock $label $early $late]
  }
  close $stream
}

# Port groups, by direction
set groups {
  ahb_in    in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}
  ahb_out   out {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  trace_in  in  {trace_in[*]}
  trace_out out {trace_out[*]}
  stim_in   in  {stim_data[*] stim_valid}
  stim_out  out {stim_ready}
  resp_in   in  {resp_ready}
  resp_out  out {resp_data[*] resp_valid}
  scan_in   in  {scan_in[*] scan_en}
  scan_out  out {scan_out[*]}
  rail_in   in  {rail_ack}
  rail_out  out {rail_req}
  reset_in  in  {erst_n frst_n}
}

# Worst slack of one check over the paths from or to a group's ports. Output
# paths count from clocked startpoints only, so that a raw reset's path to an
# output stays in the reset group.
proc group_paths {direction ports} {
  if {$direction eq "in"} {
    return [list -from $ports]
  }
  return [list -from [all_clocks] -to $ports]
}

proc group_slack {direction ports check} {
  set worst ""
  foreach path [find_timing_paths {*}[group_paths $direction $ports] -path_delay $check -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set results [open $out/$name.txt w]
set report $out/$name.rpt
file delete $report
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  foreach check {max min} {
    set slack [group_slack $direction $ports $check]
    if {$slack eq ""} {
      set slack none
    } else {
      set slack [format %.1f $slack]
    }
    puts $results "$group [expr {$check eq "max" ? "setup" : "hold"}] $slack"
    puts [format "abstract: %s: %-9s %-5s %s" $name $group [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    report_checks {*}[group_paths $direction $ports] -path_delay $check -format full_clock_expanded -fields {slew cap} >> $report
  }
}
close $results
puts "abstract: $name: worst paths in $report"

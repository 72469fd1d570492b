# Engine hand-off views

source flow/engine/setup.tcl
set part $::env(VIEW_PART)
set views $::engine_build/views
file mkdir $views
set ::tile_lib(TT) $::env(ENGINE_TILE_LIB_TT)

# Open the final layout and its wires at the given corners
proc views_open {corners} {
  set ::engine_corners $corners
  engine_read_liberty
  read_db $::engine_build/6_final.odb
  foreach corner $corners {
    read_spef -corner $corner $::engine_build/6_final.spef
  }
}

# Record one case analysis of a mode's constraints, scan_en left out
proc views_record_case {mode value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] ne "scan_en"} {
      lappend kept $object
    }
  }
  if {[llength $kept] > 0} {
    dict lappend ::mode_cases $mode [list $value $kept]
    lappend ::case_objects {*}$kept
  }
}

# Set the case analysis of one mode in place of any other
proc views_apply_cases {mode} {
  unset_case_analysis $::case_objects
  foreach case [dict get $::mode_cases $mode] {
    lassign $case value objects
    set_case_analysis $value $objects
  }
}

# Split a model into its header, templates, pins and the lines around them
proc views_parse_model {text} {
  set header {}
  set templates {}
  set skeleton {}
  set pins {}
  set where header
  foreach line [split $text \n] {
    switch $where {
      header {
        if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} $line -> template]} {
          set body {}
          set where template
        } elseif {[regexp {^\s*cell\s*\(} $line]} {
          lappend skeleton [list line $line]
          set where cell
        } else {
          lappend header $line
        }
      }
      template {
        if {[string trim $line] eq "\}"} {
          dict set templates $template [join $body \n]
          set where header
        } else {
          lappend body [string trim $line]
        }
      }
      cell {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
          lappend skeleton [list pin $pin $line]
          set attributes {}
          set groups {}
          set where pin
        } else {
          lappend skeleton [list line $line]
        }
      }
      pin {
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
          set body {}
          set depth 1
          set where timing
        } elseif {[string trim $line] eq "\}"} {
          dict set pins $pin [list $attributes $groups $line]
          set where cell
        } else {
          lappend attributes $line
        }
      }
      timing {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} {
          lappend groups $body
          set where pin
        } else {
          lappend body $line
        }
      }
    }
  }
  return [dict create header $header templates $templates skeleton $skeleton pins $pins]
}

# Related pin and timing type of a timing group
proc views_family {body} {
  set related ""
  set type combinational
  foreach line $body {
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
  }
  return [list $related $type]
}

# Value of a Liberty table at one input edge and load, extended linearly
# beyond its last index as sta does
proc views_lookup {slews loads rows slew load} {
  set value 0.0
  set corners {}
  foreach axis [list $slews $loads] at [list $slew $load] {
    set index [expr {[llength $axis] - 2}]
    for {set i 0} {$i < [llength $axis] - 2} {incr i} {
      if {$at < [lindex $axis [expr {$i + 1}]]} {
        set index $i
        break
      }
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    lappend corners [list $index [expr {($at - $low) / ($high - $low)}]]
  }
  lassign $corners slew_at load_at
  lassign $slew_at i x
  lassign $load_at j y
  foreach di {0 1} wx [list [expr {1 - $x}] $x] {
    foreach dj {0 1} wy [list [expr {1 - $y}] $y] {
      set value [expr {$value + $wx * $wy * [lindex $rows [expr {$i + $di}] [expr {$j + $dj}]]}]
    }
  }
  return $value
}

# Worst margin of every setup and hold arc at the given inputs, as
# write_timing_model takes it: data delay against capture clock delay and the
# register's check, without uncertainty, over the input's register endpoints of
# one clock
proc views_margins {ports} {
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] && ![$end is_latch_check] && ![$end is_gated_clock]} continue
        set clock [sta::get_name [$end target_clk]]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set side [$end min_max]
        set margin [expr {$side eq "max" ? $data - $capture + $check : $capture - $data + $check}]
        if {![dict exists $margins $name $clock $side $edge] || $margin > [dict get $margins $name $clock $side $edge]} {
          dict set margins $name $clock $side $edge $margin
        }
      }
    }
  }
  return $margins
}

# Timing model of one corner
if {$part in {SS TT FF}} {
  views_open [list $part]

  # Read the functional constraints with the driving cell on the data inputs
  # only. A clock port gets no driving cell, because write_timing_model would
  # count it into every clock arc. The port delays are held back until the
  # outputs have been measured, so that only register paths arrive there, and
  # the derates are noted to be set aside for that measurement.
  set ::env(ENGINE_MODE) func
  set ::clock_tree_built 1
  set port_delays {}
  set derates {}
  set drivers {}
  set port_loads {}
  rename ::set_driving_cell ::views_set_driving_cell
  rename ::set_input_delay ::views_set_input_delay
  rename ::set_output_delay ::views_set_output_delay
  rename ::set_timing_derate ::views_set_timing_derate
  rename ::set_load ::views_set_load
  proc ::set_driving_cell {args} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set data_ports [lmap port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
    lappend ::drivers [lrange $args 0 end-1]
    eval [linsert [lreplace $args end end $data_ports] 0 ::views_set_driving_cell]
  }
  proc ::set_input_delay {args} {
    lappend ::port_delays [linsert $args 0 ::set_input_delay]
  }
  proc ::set_output_delay {args} {
    lappend ::port_delays [linsert $args 0 ::set_output_delay]
  }
  proc ::set_load {args} {
    foreach port [lindex $args end] {
      dict set ::port_loads [get_full_name $port] [lindex $args end-1]
    }
    eval [linsert $args 0 ::views_set_load]
  }
  proc ::set_timing_derate {args} {
    lappend ::derates [linsert $args 0 ::set_timing_derate]
    eval [linsert $args 0 ::views_set_timing_derate]
  }
  try {
    read_sdc flow/engine/sle_engine.sdc
  } finally {
    foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate set_load} {
      rename ::$command {}
      rename ::views_$command ::$command
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]

  # Take the SDC's driving cell from its Liberty, at the corner
  set driver_cell [dict get [lindex $drivers 0] -lib_cell]
  set driver_pin [dict get [lindex $drivers 0] -pin]
  set drive_tables {}
  foreach file [flow_liberty_files $part] {
    set stream [open $file rb]
    set text [read $stream]
    close $stream
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    set at [string first "cell ($driver_cell)" $text]
    if {$at < 0} continue
    set at [string first "pin ($driver_pin)" $text $at]
    foreach name {cell_rise cell_fall rise_transition fall_transition} {
      set table [string first "$name (" $text $at]
      set fields {}
      foreach {open close} {"index_1 (" ");" "index_2 (" ");" "values (" ");"} {
        set from [expr {[string first $open $text $table] + [string length $open]}]
        set table [string first $close $text $from]
        lappend fields [string range $text $from [expr {$table - 1}]]
      }
      lassign $fields slews loads rows
      set rows [lmap row [regexp -all -inline {"[^"]+"} $rows] {split [string trim $row {"}] ,}]
      dict set drive_tables $name [list [split [string trim $slews {" }] ,] [split [string trim $loads {" }] ,] $rows]
    }
    break
  }
  if {[dict size $drive_tables] != 4} {
    puts "views: FAIL: no delay tables for the driving cell $driver_cell in the $part Liberty"
    exit 1
  }
  foreach command $derates {
    if {[llength $command] == 4 && [lindex $command 3] eq "-cell_delay"} {
      dict set cell_derates [lindex $command 1] [lindex $command 2]
    }
  }

  # Drive each clock port with the edge that the driving cell gives the
  # model's lumped pin, which is all that a chip timer sees of it
  foreach clock [all_clocks] {
    set port [get_ports [get_full_name [get_property $clock sources]]]
    set net [get_nets [get_full_name $port]]
    set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
    foreach rf {rise fall} {
      lassign [dict get $drive_tables ${rf}_transition] slews loads rows
      set_input_transition -$rf [views_lookup $slews $loads $rows 0 $load] $port
    }
  }

  # Collect each mode's case analysis from its own constraints, read with
  # every other command ignored. scan_en stays free in every mode, so that the
  # chain and scan enable arcs are in the model.
  set modes {func evoff shift}
  set ::mode_cases {}
  set ::case_objects {}
  foreach mode $modes {
    dict set ::mode_cases $mode {}
    set ::env(ENGINE_MODE) $mode
    set reader [interp create]
    foreach command {get_ports get_pins get_cells} {
      interp alias $reader $command {} $command
    }
    interp alias $reader set_case_analysis {} views_record_case $mode
    $reader eval {
      proc unknown {args} {}
      proc source {args} {}
    }
    set stream [open [expr {$mode eq "shift" ? "flow/engine/sle_engine_shift.sdc" : "flow/engine/sle_engine.sdc"}]]
    $reader eval [read $stream]
    close $stream
    interp delete $reader
    set held {}
    foreach case [dict get $::mode_cases $mode] {
      lassign $case value objects
      lappend held "[llength $objects] at $value"
    }
    puts "views: $mode holds [join $held {, }]"
  }

  # Characterize every mode without derates
  set lib $views/sle_engine_$part.lib
  foreach command $derates {
    set value [lsearch -regexp $command {^[0-9.]+$}]
    eval [lreplace $command $value $value 1.0]
  }
  foreach mode $modes {
    views_apply_cases $mode
    puts "views: writing the $part timing model of mode $mode"
    write_timing_model -library_name sle_engine_$part -cell_name sle_engine $lib.$mode
  }

  # Read the models back, with every table template named after its contents
  set canonical {}
  foreach mode $modes {
    set stream [open $lib.$mode r]
    set model($mode) [views_parse_model [read $stream]]
    close $stream
    file delete $lib.$mode
    set names {}
    dict for {name contents} [dict get $model($mode) templates] {
      if {![dict exists $canonical $contents]} {
        dict set canonical $contents template_[expr {[dict size $canonical] + 1}]
      }
      dict set names $name [dict get $canonical $contents]
    }
    dict for {pin entry} [dict get $model($mode) pins] {
      lassign $entry attributes groups close
      set renamed {}
      foreach body $groups {
        set lines {}
        foreach line $body {
          if {[regexp {^(\s*\w+)\((template_\d+)\)(\s*\{)$} $line -> head name tail]} {
            set line "$head\([dict get $names $name]\)$tail"
          }
          lappend lines $line
        }
        lappend renamed $lines
      }
      dict set model($mode) pins $pin [list $attributes $renamed $close]
    }
  }

  # Drop one output's arcs from one mode on request (VIEW_DROP_ARCS="MODE
  # PIN"), the bad input that shows the check below failing
  if {[info exists ::env(VIEW_DROP_ARCS)]} {
    lassign $::env(VIEW_DROP_ARCS) drop_mode drop_pin
    dict set model($drop_mode) pins $drop_pin [lreplace [dict get $model($drop_mode) pins $drop_pin] 1 1 {}]
    puts "views: dropped every arc of $drop_pin from the $drop_mode model"
  }

  # Put back the derates
  foreach command $derates {
    eval $command
  }

  # Measure how much later each clock tree reaches its registers behind the
  # driving cell on the routed net than the model's tree does behind the same
  # cell on its lumped pin. The driving cell sees the net's resistance, which
  # the pin's capacitance does not carry, so the difference goes into the
  # clock tree arcs. The driving cell only goes on the clock ports now,
  # because write_timing_model would count it into every clock arc.
  views_apply_cases func
  set lags {}
  set clock_drives {}
  foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    set port [get_ports [get_full_name [get_property $clock sources]]]
    set net [get_nets [get_full_name $port]]
    set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
    lassign [dict get $drive_tables cell_rise] slews loads rows
    set drive [expr {[views_lookup $slews $loads $rows 0 $load] - [views_lookup $slews $loads $rows 0 0]}]
    set ramp [mean_clock_arrival $name]
    eval [concat set_driving_cell [lindex $drivers 0] [list $port]]
    set lag [expr {[mean_clock_arrival $name] - $ramp - $drive}]
    dict set lags [get_full_name $port] $lag
    dict set clock_drives [get_full_name $port] $drive
    puts [format "views: %s %s registers %.1f ps later behind the driving cell on the routed net than on the lumped pin" $part $name $lag]
  }

  # Measure the earliest and latest register arrival at each output as flat
  # timing takes them, behind the driving cell on the routed net and under
  # the derates. One lag per clock does not serve here, because the early
  # paths see the smaller pin capacitances of the Liberty and the late ones
  # the larger (with it, the eclk outputs read 2.6 ps optimistic for setup and
  # hold at SS). The port delays are still held back, so that only register
  # paths arrive at the outputs.
  set arrivals {}
  set sources {}
  foreach mode $modes {
    views_apply_cases $mode
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {min max} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            if {[get_clocks -quiet $clock] eq ""} continue
            if {![dict exists $sources $clock]} {
              dict set sources $clock [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
            }
            set launch [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]]
            foreach source [dict get $sources $clock] {
              set key [list $name $source $launch $edge $side]
              if {![dict exists $arrivals $mode $key] || ($side eq "max" ? $time > [dict get $arrivals $mode $key] : $time < [dict get $arrivals $mode $key])} {
                dict set arrivals $mode $key $time
              }
            }
          }
          $paths finish
        }
      }
    }
  }

  # Check that every output that registers reach has its clock arcs, because
  # write_timing_model drops them at an output that the last input port also
  # reaches through logic
  foreach mode $modes {
    dict for {key time} [dict get $arrivals $mode] {
      lassign $key name source launch
      set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
      set found 0
      foreach body [lindex [dict get $model($mode) pins $name] 1] {
        if {[views_family $body] eq [list $source $type]} {
          set found 1
        }
      }
      if {!$found} {
        puts "views: FAIL: the $part model of mode $mode has no $type arc from $source to $name, which registers reach"
        exit 1
      }
    }
  }

  # Put back the port delays. scan_en is clocked on both clocks for the
  # re-timing, because the functional constraints hold it and give it no
  # delay.
  foreach command $port_delays {
    eval $command
  }
  set_input_delay 0 -clock eclk [get_ports scan_en]
  set_input_delay 0 -clock fclk -add_delay [get_ports scan_en]

  # Time every setup and hold arc again under the SDC's derates, because
  # write_timing_model characterizes with the derates set aside and the chip
  # derates no check arc. The driving cell is now on the clock ports, so each
  # arc holds the early or late arrival at its own capture pins. The lag does
  # not serve here, because it is a mean midway between early and late, and
  # the tile clock pins sit behind a root buffer of their own (with it, setup
  # into the tiles read 3.9 ps optimistic at SS). Another mode than func is
  # timed again only at the inputs where its model's check arcs differ from
  # func's.
  foreach mode $modes {
    views_apply_cases $mode
    set ports {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {$mode ne "func"} {
        set checks {}
        foreach other [list func $mode] {
          set bodies {}
          foreach body [lindex [dict get $model($other) pins $name] 1] {
            if {[regexp {_(rising|falling)$} [lindex [views_family $body] 1]]} {
              lappend bodies $body
            }
          }
          lappend checks $bodies
        }
        if {[lindex $checks 0] eq [lindex $checks 1]} continue
      }
      lappend ports $port
    }
    puts "views: $part $mode: timing the check arcs of [llength $ports] inputs under the derates"
    set retimed [views_margins $ports]
    if {$mode eq "func"} {
      set margins($mode) $retimed
    } else {
      set margins($mode) $margins(func)
      foreach port $ports {
        dict unset margins($mode) [get_full_name $port]
      }
      set margins($mode) [dict merge $margins($mode) $retimed]
    }
  }

  # Write the derated margins into each mode's check arcs. A margin holds the
  # delays of the driving cells into the routed data and clock nets, so each
  # arc loses the delay that a chip timer gives the data port's driving cell
  # into the model's lumped pin and gains that of the clock port's (its table
  # at the pin's load less its table with no load), derated as the check
  # takes them. An arc with no register check behind it (the bounds on
  # rail_ack and the raw resets) keeps the model's value. Set each
  # clock-to-output table to the measured latest arrival with no load, and
  # give it an early copy set to the earliest. Each arrival is taken out of
  # the derate that the chip puts on the arc and loses the delay that the chip
  # gives the clock port's driving cell into the lumped pin. Every clock tree
  # arc takes its clock's lag from above.
  foreach mode $modes {
    set shifts {max {} min {}}
    set moves {}
    set spreads {}
    set kept {}
    dict for {pin entry} [dict get $model($mode) pins] {
      lassign $entry attributes groups close
      set load 0.0
      foreach line $attributes {
        regexp {capacitance : ([0-9.]+);} $line -> load
      }
      set load_outside [expr {[dict exists $port_loads $pin] ? [dict get $port_loads $pin] : 0.0}]
      set variants {}
      foreach body $groups {
        lassign [views_family $body] related type
        set side ""
        if {[regexp {^(setup|hold)_rising$} $type -> check]} {
          set side [expr {$check eq "hold" ? "min" : "max"}]
        }
        set launch ""
        if {[regexp {^(rising|falling)_edge$} $type -> launch]} {
          set launch [string map {rising rise falling fall} $launch]
        }
        set late {}
        set early {}
        set table ""
        set edge ""
        set index {}
        foreach line $body {
          regexp {^\s*(\w+)\(\S+\)\s*\{} $line -> table
          regexp {^\s*(rise|fall)_constraint} $line -> edge
          regexp {^\s*index_1\("([^"]+)"\);} $line -> index
          set copy $line
          if {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
            if {$side ne "" && $table in {rise_constraint fall_constraint}} {
              if {[dict exists $margins($mode) $pin $related $side $edge]} {
                lassign [dict get $drive_tables cell_$edge] slews loads rows
                set drive [expr {[views_lookup $slews $loads $rows 0 $load] - [views_lookup $slews $loads $rows 0 0]}]
                set margin [dict get $margins($mode) $pin $related $side $edge]
                set clock_drive [dict get $clock_drives $related]
                if {$side eq "max"} {
                  set margin [expr {$margin - [dict get $cell_derates -late] * $drive + [dict get $cell_derates -early] * $clock_drive}]
                } else {
                  set margin [expr {$margin + [dict get $cell_derates -early] * $drive - [dict get $cell_derates -late] * $clock_drive}]
                }
                dict lappend shifts $side [expr {$margin - $values}]
                set line [format {%svalues("%.5f");} $indent $margin]
                set copy $line
              } else {
                lappend kept "$pin $related $side"
              }
            }
            if {$type in {min_clock_tree_path max_clock_tree_path} && [dict exists $lags $pin]} {
              set line [format {%svalues("%.5f");} $indent [expr {$values + [dict get $lags $pin]}]]
              set copy $line
            }
            set rf ""
            regexp {^cell_(rise|fall)$} $table -> rf
            set key [list $pin $related $launch $rf]
            if {$launch ne "" && $rf ne "" && [dict exists $arrivals $mode [list {*}$key max]]} {
              set at_load [views_lookup {0 1} [lmap value [split $index ,] {string trim $value}] [list [split $values ,] [split $values ,]] 0 $load_outside]
              set clock_drive [dict get $clock_drives $related]
              set latest [expr {[dict get $arrivals $mode [list {*}$key max]] / [dict get $cell_derates -late] - $clock_drive}]
              set earliest $latest
              if {[dict exists $arrivals $mode [list {*}$key min]]} {
                set earliest [expr {[dict get $arrivals $mode [list {*}$key min]] / [dict get $cell_derates -early] - $clock_drive}]
              }
              set line "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value - $at_load + $latest}]}] ,]\");"
              set copy "${indent}values(\"[join [lmap value [split $values ,] {format %.5f [expr {$value - $at_load + $earliest}]}] ,]\");"
              lappend moves [expr {$latest - $at_load}]
              lappend spreads [expr {$latest - $earliest}]
            }
          }
          lappend late $line
          lappend early $copy
        }
        if {$early eq $late} {
          set early {}
        }
        dict set variants [list $related $type] [list $late $early]
      }
      dict set model($mode) pins $pin [list $attributes $variants $close]
    }
    dict for {side values} $shifts {
      set values [lsort -real $values]
      puts [format "views: %s %s %s arcs: %d derated, changed by %.1f to %.1f ps" $part $mode \
        [expr {$side eq "min" ? "hold" : "setup"}] [llength $values] [lindex $values 0] [lindex $values end]]
    }
    if {[llength [dict get $shifts max]] + [llength [dict get $shifts min]] == 0} {
      puts "views: FAIL: the $part model of mode $mode has no setup or hold arc to derate"
      exit 1
    }
    set moves [lsort -real $moves]
    set spreads [lsort -real $spreads]
    puts [format "views: %s %s clock-to-output tables: %d, moved by %.1f to %.1f ps to the latest arrival, earliest %.1f to %.1f ps ahead" \
      $part $mode [llength $moves] [lindex $moves 0] [lindex $moves end] [lindex $spreads 0] [lindex $spreads end]]
    puts "views: $part $mode: kept, with no register check behind them: [join [lsort -unique $kept] {, }]"
  }

  # Limit the edge at each data input, so that the chip repairs a slow net
  # into an engine. Without a limit a chip timer lets any edge reach the
  # engine's first cells. Each pin's limit is the kit's 320 ps less what the
  # pin's own wire adds to a 320 ps edge, with no case analysis set.
  unset_case_analysis $::case_objects
  set cell_limit 320.0
  set data_ports [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {VDD VDD_EV VSS}} continue
    set port
  }]
  set_input_transition $cell_limit $data_ports
  set pin_limits {}
  foreach port $data_ports {
    set name [get_full_name $port]
    set worst $cell_limit
    foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    dict set pin_limits $name [expr {2 * $cell_limit - $worst}]
  }
  set limits [lsort -real [dict values $pin_limits]]
  puts [format "views: %s input edge limits %.1f to %.1f ps on %d pins" $part [lindex $limits 0] [lindex $limits end] [llength $limits]]

  # Merge the modes into one model. An arc that differs between modes is
  # written once for each group of modes that share it, with a condition that
  # the mode's constraints decide at the chip: test_mode high in shift, and
  # rail_ack low with the evaluator off, because the clamps are closed whenever
  # the rail is not acknowledged. Once one arc between two pins has a
  # condition, every arc between them gets one, because sta disables an arc
  # without a condition (of any timing type) when another arc between the same
  # pins has a true condition.
  set conditions {
    func {!test_mode & rail_ack}
    evoff {!test_mode & !rail_ack}
    shift {test_mode}
    {func evoff} {!test_mode}
    {func shift} {test_mode | rail_ack}
    {evoff shift} {test_mode | !rail_ack}
  }
  set lines [dict get $model(func) header]
  dict for {contents name} $canonical {
    lappend lines "  lu_table_template($name) \{"
    foreach line [split $contents \n] {
      lappend lines "    $line"
    }
    lappend lines "  \}"
  }
  set split 0
  set conditional 0
  foreach item [dict get $model(func) skeleton] {
    if {[lindex $item 0] eq "line"} {
      lappend lines [lindex $item 1]
      if {[regexp {^\s*cell\s*\(} [lindex $item 1]]} {
        set definition_at [llength $lines]
      }
      continue
    }
    lassign $item - pin open
    lassign [dict get $model(func) pins $pin] attributes
    # Give the outputs no pin capacitance. write_timing_model gives each
    # output the load of its own net inside the engine, which its tables
    # already count, and the chip would add that load to its net once more.
    if {[lsearch -regexp $attributes {direction : output;}] >= 0} {
      set attributes [lmap line $attributes {regsub {capacitance : [0-9.]+;} $line {capacitance : 0.0000;}}]
    }
    if {[dict exists $pin_limits $pin]} {
      set at [lsearch -regexp $attributes {direction : input;}]
      if {$at < 0} {
        puts "views: FAIL: data input $pin is no input in the timing model"
        exit 1
      }
      regexp {^(\s*)} [lindex $attributes $at] -> indent
      set attributes [linsert $attributes [expr {$at + 1}] [format {%smax_transition : %.1f;} $indent [dict get $pin_limits $pin]]]
      dict unset pin_limits $pin
    }
    lappend lines $open {*}$attributes

    # Group the modes that share each variant of an arc
    set shares {}
    foreach mode $modes {
      dict for {family variant} [lindex [dict get $model($mode) pins $pin] 1] {
        dict update shares $family found {
          dict lappend found $variant $mode
        }
      }
    }
    set guarded {}
    dict for {family found} $shares {
      if {[dict size $found] > 1 || [lindex [dict values $found] 0] ne $modes} {
        lappend guarded [lindex $family 0]
      }
    }

    # Write each variant under its modes' condition
    dict for {family found} $shares {
      dict for {variant sharing} $found {
        set groups [list $sharing]
        if {$sharing eq $modes} {
          set groups [expr {[lindex $family 0] in $guarded ? {{func evoff} shift} : [list {}]}]
        }
        lassign $variant late early
        foreach group $groups {
          set condition [expr {$group eq "" ? "" : [dict get $conditions $group]}]
          incr conditional [expr {$condition ne ""}]
          foreach body [list $late $early] arrival {late early} {
            if {$body eq ""} continue
            lappend lines "      timing() \{"
            if {$early ne ""} {
              lappend lines "        mode (arrival, \"$arrival\");"
              incr split [expr {$arrival eq "early"}]
            }
            if {$condition ne ""} {
              lappend lines "        when : \"$condition\";"
            }
            lappend lines {*}$body "      \}"
          }
        }
      }
    }
    lappend lines [lindex [dict get $model(func) pins $pin] 2]
  }
  puts "views: $part: $split clock-to-output arcs with an early copy, $conditional arcs under a mode condition"
  if {[dict size $pin_limits] > 0} {
    puts "views: FAIL: no pin in the timing model for the data inputs [dict keys $pin_limits]"
    exit 1
  }

  # Declare the two arrivals as modes of the cell. Neither has a condition, so
  # the chip keeps both arcs and times setup with the late one and hold with
  # the early one.
  if {$split > 0} {
    set lines [linsert $lines $definition_at \
      "    mode_definition (arrival) \{" \
      "      mode_value (late) \{" "      \}" \
      "      mode_value (early) \{" "      \}" \
      "    \}"]
  }
  set text [join $lines \n]

  # Turn the supply ports into power pins, which write_timing_model leaves as
  # plain inputs, and give both rails the corner's voltage
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    puts "views: FAIL: the timing model has no nominal voltage"
    exit 1
  }
  set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VDD_EV, $voltage);\n  voltage_map (VSS, 0);\n"
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text
  foreach net {VDD VDD_EV VSS} {
    set type [expr {$net eq "VSS" ? "primary_ground" : "primary_power"}]
    set power "    pg_pin ($net) {\n      voltage_name : $net;\n      pg_type : $type;\n    }\n"
    if {[regsub "\n    pin\\(\"$net\"\\) \{\n\[^\}\]*\}\n" $text "\n$power" text] != 1} {
      puts "views: FAIL: no supply pin $net in the timing model"
      exit 1
    }
  }
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream

  exit
}

# Constraints of one mode, with the reference registers of its port budgets
if {$part in {func evoff shift}} {
  views_open {SS FF}
  set ::env(ENGINE_MODE) $part
  set ::clock_tree_built 1
  set sdc [expr {$part eq "shift" ? "flow/engine/sle_engine_shift.sdc" : "flow/engine/sle_engine.sdc"}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "views: writing the $part constraints from $sdc"
  write_sdc $views/sle_engine_$part.sdc
  exit
}

if {$part ne "abstract"} {
  puts "views: unknown part $part"
  exit 1
}

# Abstract, netlist, parasitics and layout
read_db $::engine_build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the bump table
set bump_file $::engine_build/2_bumps.csv
set header {site net column row x_um y_um}
set stream [open $bump_file r]
set first [split [string trim [gets $stream]] ,]
if {$first ne $header} {
  puts "views: FAIL: $bump_file starts '[join $first ,]', not '[join $header ,]'"
  exit 1
}
set bumps {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split [string trim $line] ,]
  lassign $fields site net column row x y
  if {[llength $fields] != 6 || $net ni {VDD VDD_EV VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
    puts "views: FAIL: $bump_file: unreadable line '$line'"
    exit 1
  }
  lappend bumps [list $site $net $x $y]
}
close $stream
foreach net {VDD VDD_EV VSS} {
  if {[lsearch -index 1 $bumps $net] < 0} {
    puts "views: FAIL: $bump_file has no $net site"
    exit 1
  }
}
puts "views: [llength $bumps] bump sites in $bump_file"

# Check each pad against the die and the M9 straps under it. A pad must sit on
# at least one strap of its own net and touch no strap of another, because the
# pad shorts whatever M9 it covers.
set pad 16.0
set half [expr {$pad / 2}]
set m9 {}
foreach net {VDD VDD_EV VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend m9 [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set misses 0
set report [open $views/sle_engine_bumps.rpt w]
puts $report [format "%-8s %-7s %9s %9s  %s" site net x_um y_um result]
foreach bump $bumps {
  lassign $bump site net x y
  set x0 [expr {round(($x - $half) * $dbu)}]
  set y0 [expr {round(($y - $half) * $dbu)}]
  set x1 [expr {round(($x + $half) * $dbu)}]
  set y1 [expr {round(($y + $half) * $dbu)}]
  set own 0
  set others {}
  foreach strap $m9 {
    lassign $strap strap_net sx0 sy0 sx1 sy1
    if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
    if {$strap_net eq $net} {
      incr own
    } else {
      lappend others $strap_net
    }
  }
  set result ok
  if {$x0 < 0 || $y0 < 0 || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    set result "outside the die"
  } elseif {[llength $others] > 0} {
    set result "over [llength $others] M9 straps of [join [lsort -unique $others] {, }]"
  } elseif {$own == 0} {
    set result "over no $net strap"
  }
  if {$result ne "ok"} {
    incr misses
  }
  puts $report [format "%-8s %-7s %9.3f %9.3f  %s" $site $net $x $y $result]
}
close $report
puts "views: $misses of [llength $bumps] pads off their own M9 straps, see $views/sle_engine_bumps.rpt"
if {$misses > 0 && [info exists ::env(VIEW_BUMP_CHECK)] && $::env(VIEW_BUMP_CHECK) eq "report"} {
  puts "views: writing the abstract all the same (VIEW_BUMP_CHECK=report)"
} elseif {$misses > 0} {
  puts "views: FAIL: the bump table does not match the layout's M9 mesh"
  exit 1
}

# Write the abstract, then replace its supply pins with one port per pad
puts "views: writing the abstract"
write_abstract_lef -bloat_occupied_layers $views/sle_engine.raw.lef
set stream [open $views/sle_engine.raw.lef r]
set lef [read $stream]
close $stream
file delete $views/sle_engine.raw.lef
foreach net {VDD VDD_EV VSS} {
  regsub "\n  PIN $net\n.*?\n  END $net\n" $lef "\n" lef
}
set pins ""
foreach net {VDD VDD_EV VSS} {
  set use [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  append pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach bump $bumps {
    lassign $bump site bump_net x y
    if {$bump_net ne $net} continue
    append pins "    PORT\n      LAYER M9 ;\n"
    append pins [format "        RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    append pins "    END\n"
  }
  append pins "  END $net\n"
}
set at [string first "\n  OBS\n" $lef]
if {$at < 0} {
  puts "views: FAIL: the abstract has no OBS section"
  exit 1
}
set lef "[string range $lef 0 $at]$pins[string range $lef [expr {$at + 1}] end]"
set stream [open $views/sle_engine.lef w]
puts -nonewline $stream $lef
close $stream

# Write the netlist and copy the parasitics and layout
puts "views: writing the netlist, parasitics and layout"
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/sle_engine.v
file copy -force $::engine_build/6_final.spef $views/sle_engine.spef
file copy -force $::engine_build/6_final.gds $views/sle_engine.gds

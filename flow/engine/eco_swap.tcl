# Engine hold ECO by threshold swap on the routed database
#
# The closing round routes the whole die again, which can move a short path's
# hold by a few ps after its repair. This stage mends what is left without
# routing: on the closing round's extracted wires, for each endpoint whose hold
# slack at FF is under ENGINE_SWAP_HOLD_MARGIN, it swaps the LVT data cells of
# its worst hold path to their RVT twins (same footprint and pins, so every
# wire stays), one at a time, and then the capturing flip-flop, whose RVT twin
# asks less hold time. It keeps a swap only where the endpoint gains and setup
# at SS into and out of the cell keeps ENGINE_SETUP_MARGIN. Clock cells, clock
# gates and launching flip-flops are never swapped. eco.sh runs it after an
# extraction of the closing round's layout.

source flow/engine/setup.tcl
set reports $::engine_build/reports
set in $::engine_build/$::env(ENGINE_ECO_IN)
set out $::engine_build/$::env(ENGINE_ECO_OUT)
set margin $::env(ENGINE_SWAP_HOLD_MARGIN)

engine_open $in.odb
set ::clock_tree_built 1
engine_global_connect
read_spef -corner SS $in.spef
read_spef -corner FF $in.spef
set_propagated_clock [all_clocks]
read_sdc flow/engine/sle_engine.sdc
set_propagated_clock [all_clocks]
flow_report swap_before $reports $::engine_corners

proc swap_hold_slack {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -scenes FF -path_delay min] 0]
  return [get_property $path slack]
}

proc swap_setup_slack {inst_name} {
  set worst ""
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] eq "output"} {
      set path [lindex [find_timing_paths -through $pin -scenes SS -path_delay max] 0]
    } elseif {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock] == 0} {
      set path [lindex [find_timing_paths -to $pin -scenes SS -path_delay max] 0]
    } else {
      continue
    }
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the endpoints and their paths' data cells into names first, because
# swapping frees the path objects
set targets {}
foreach path [find_timing_paths -scenes FF -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
    if {[regexp {_ASAP7_75t_L$} $master]} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend targets [list [get_full_name [get_property $path endpoint]] $cells]
}
puts "swap: [llength $targets] endpoints under $margin ps of hold at FF"

set swapped 0
foreach target $targets {
  lassign $target endpoint_name cells
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $endpoint_name]
  }
  set before [swap_hold_slack $endpoint]
  set slack $before
  foreach inst_name $cells {
    if {$slack >= $margin} break
    set master [get_property [get_cells $inst_name] ref_name]
    set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    replace_cell $inst_name $twin
    set gained [swap_hold_slack $endpoint]
    set setup [swap_setup_slack $inst_name]
    if {$gained > $slack && ($setup eq "" || $setup >= $::env(ENGINE_SETUP_MARGIN))} {
      puts [format "swap: %s %s to %s, hold at %s from %.1f to %.1f ps, setup through it %s ps" \
        $inst_name $master $twin $endpoint_name $slack $gained $setup]
      set slack $gained
      incr swapped
    } else {
      replace_cell $inst_name $master
    }
  }
  # then the capturing flip-flop
  if {$slack < $margin && ![catch {get_cells -of_objects $endpoint} flop]} {
    set inst_name [get_full_name $flop]
    set master [get_property $flop ref_name]
    set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]
    if {[regexp {^(SDF|DFF)} $master] && $twin ne $master && [get_lib_cells -quiet */$twin] ne ""} {
      replace_cell $inst_name $twin
      set gained [swap_hold_slack $endpoint]
      set setup [swap_setup_slack $inst_name]
      if {$gained > $slack && ($setup eq "" || $setup >= $::env(ENGINE_SETUP_MARGIN))} {
        puts [format "swap: %s %s to %s, hold at %s from %.1f to %.1f ps, setup into and out of it %s ps" \
          $inst_name $master $twin $endpoint_name $slack $gained $setup]
        set slack $gained
        incr swapped
      } else {
        replace_cell $inst_name $master
      }
    }
  }
  if {$slack < $margin} {
    puts [format "swap: %s still at %.1f ps of hold (was %.1f)" $endpoint_name $slack $before]
  }
}
puts "swap: $swapped cells swapped"

# A swap keeps the footprint and the pins, so the wires stand as routed
write_db $out.odb
flow_report swap $reports $::engine_corners [list "swapped=$swapped"]

# Flat timing across the tile boundary, one mode and corner a session
#
# Run from tests/flat_timing/run.sh, which sets FLAT_* and the mode's variables.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM

# Read the corner's Liberty for every flavour and the SRAM
foreach vt {RVT LVT SLVT} {
  foreach {group date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext
  }
}
read_liberty $liberty/fakeram7_128x64.lib

# Link the engine with every tile as its netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design sle_engine
puts "flat-timing: $mode $corner: linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the tile's once for every copy
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  read_spef $::env(FLAT_ENGINE_SPEF)
  foreach tile [get_cells u_tile*] {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  puts "flat-timing: $mode $corner: read $::env(FLAT_ENGINE_SPEF) and $::env(FLAT_TILE_SPEF)"
}

# Read the mode's constraints with the clock tree counted as built, so that port
# delays count from the mean register arrival as they do at sign-off, then hold
# every clock propagated and 5% derates
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Paths through any tile pin other than its clock
set boundary {}
foreach pin [get_pins u_tile*/*] {
  if {[get_property $pin lib_pin_name] ne "eclk" && ![string match */eclk [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
puts "flat-timing: $mode $corner: [llength $boundary] tile boundary pins"
if {[llength $boundary] == 0} {
  puts "flat-timing: $mode $corner: FAIL: no tile pins found"
  exit 1
}

# Worst and total negative slack of one check, over endpoints reached across a tile pin
proc crossing_slack {side} {
  global boundary
  set worst ""
  set total 0.0
  set endpoints 0
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr endpoints
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total $endpoints]
}

lassign [crossing_slack max] setup_worst setup_total setup_endpoints
lassign [crossing_slack min] hold_worst hold_total hold_endpoints

# Keep the worst paths of each check
set report $out/$mode.$corner.rpt
report_checks -through $boundary -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report
report_checks -through $boundary -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $report

set failed 0
foreach {check worst total endpoints} [list setup $setup_worst $setup_total $setup_endpoints hold $hold_worst $hold_total $hold_endpoints] {
  if {$worst eq ""} {
    puts "flat-timing: $mode $corner $check: FAIL: no constrained path crosses a tile pin"
    incr failed
    continue
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failed
  }
  puts [format "flat-timing: %-6s %s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d endpoints  %s" \
    $mode $corner $check $worst $total $endpoints $verdict]
}
puts "flat-timing: $mode $corner: worst paths in $report"
exit [expr {$failed > 0}]

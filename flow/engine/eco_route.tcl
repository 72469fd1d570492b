# Engine timing ECO: detailed routing of the patch
#
# Every signal net is routed again from its global-route guide, not only the
# nets that eco.tcl left without wires. Around a patch of many new cells the
# router stopped again and again with DRT-1231 on a pin whose own net kept its
# wires, after 10 to 70 minutes each time, while a detailed route of the whole
# die from its guides takes about as long as one such attempt and has never
# stopped so. If it still stops, eco.sh names the pins in ENGINE_ECO_FREE_PINS
# and routes again.

source flow/engine/setup.tcl
set reports $::engine_build/reports
set out $::engine_build/$::env(ENGINE_ECO_OUT)
set round [string range $::env(ENGINE_ECO_OUT) 2 end]

engine_open ${out}_placed.odb
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

set freed 0
if {[info exists ::env(ENGINE_ECO_FREE_PINS)] && [file exists $::env(ENGINE_ECO_FREE_PINS)]} {
  global_route -start_incremental
  set in [open $::env(ENGINE_ECO_FREE_PINS)]
  foreach pin [split [string trim [read $in]] "\n"] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  close $in
  global_route -end_incremental -allow_congestion
}
puts "eco: $freed more nets lost their wires for pin access"

# Drop every signal wire that a guide can replace
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [$net getGuides]] > 0} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted routed nets lose their wires and are routed again from their guides"

detailed_route -output_drc $reports/${round}_drc.rpt -droute_end_iter $::env(ENGINE_ROUTE_ITERATIONS) -verbose 1
set drc 0
if {[file exists $reports/${round}_drc.rpt]} {
  set drc [llength [regexp -all -inline {violation type} [exec cat $reports/${round}_drc.rpt]]]
}
write_db $out.odb

# Report on fresh extraction of the patched layout, after the layout is written
set touched [llength [exec cat ${out}_touched.txt]]
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef ${out}_after.spef
read_spef -corner SS ${out}_after.spef
read_spef -corner FF ${out}_after.spef
set_propagated_clock [all_clocks]

# Read the constraints on these wires, as sign-off does, so that each port
# budget's reference register is the one picked on extracted wires
read_sdc flow/engine/sle_engine.sdc
set_propagated_clock [all_clocks]
set clock_slew 0.0
foreach pin [get_pins -hierarchical -filter "is_clock" *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew} {
    set clock_slew $slew
  }
}
flow_report $round $reports $::engine_corners [list "touched_nets=$touched" "freed_nets=$freed" "drc=$drc" \
  "slew_violations=[sta::max_slew_violation_count]" "clock_slew_SS_ps=[format %.1f $clock_slew]"]

# Tile clock insertion delay, measured flat
#
# The engine's clock-tree stage and its ECO rounds aim each tile clock pin at
# the spine registers' arrival less this delay: the mean arrival at the tile's
# register clock pins after its eclk pin, from the tile's final netlist and
# extracted wires at one corner, without derates, as the engine's clock
# arrival check measures it when it links the tile flat. The tile's Liberty
# view gives a larger figure (224.2 ps at SS against 206 flat), because its
# arcs carry the 5% late derate and the engine's clock edge. The pin is driven
# with a 5 ps edge, since the engine's leaf buffer stands a few microns from
# it: on the second ECO round of the 350 x 250 um outline, linked flat, the
# copies' registers came 206.1 ps (SS) and 123.0 ps (FF) after their pins, and
# this session gives 209.3 and 126.5.
#
# sta session; INSERTION_CORNER (SS or FF), INSERTION_NETLIST, INSERTION_SPEF,
# INSERTION_OUT (a file that gets one line: CORNER PS)

set corner $::env(INSERTION_CORNER)
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $liberty/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext
  }
}
read_verilog $::env(INSERTION_NETLIST)
link_design sle_tile
read_spef $::env(INSERTION_SPEF)

create_clock -name eclk -period 1000 [get_ports eclk]
set_input_transition 5 [get_ports eclk]
set_propagated_clock [all_clocks]

set total 0.0
set count 0
foreach pin [all_registers -clock eclk -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "tile insertion: no clock arrival at [get_full_name $pin]"
  }
  set total [expr {$total + $time}]
  incr count
}
if {$count < 1000} {
  error "tile insertion: only $count register clock pins found"
}
set mean [expr {$total / $count}]
puts [format "tile insertion: %s: %d register clock pins, mean %.1f ps after the eclk pin" $corner $count $mean]
set out [open $::env(INSERTION_OUT) a]
puts $out [format "%s %.1f" $corner $mean]
close $out

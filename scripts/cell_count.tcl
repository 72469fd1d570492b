# Instance counts of a database for the plan
#
# openroad -exit -no_init scripts/cell_count.tcl
# CELL_COUNT_DATABASES="name=path ..." replaces the final databases of both levels.

if {[info exists ::env(CELL_COUNT_DATABASES)]} {
  set databases $::env(CELL_COUNT_DATABASES)
} else {
  set databases {sle_tile=build/tile/6_final.odb sle_engine=build/engine/6_final.odb}
}

set failed 0
foreach entry $databases {
  lassign [split $entry =] level path
  if {![file exists $path]} {
    puts "cell-count: $level: FAIL: $path is missing"
    incr failed
    continue
  }

  # Sort the instances into blocks, taps, fillers, decaps and logic
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  array unset count
  array set count {block 0 tap 0 filler 0 decap 0 logic 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      incr count(block)
    } elseif {[string match TAPCELL* $master]} {
      incr count(tap)
    } elseif {[string match FILLER* $master]} {
      incr count(filler)
    } elseif {[string match DECAP* $master]} {
      incr count(decap)
    } else {
      incr count(logic)
    }
  }
  set total [expr {$count(tap) + $count(filler) + $count(decap) + $count(logic)}]
  puts "cell-count: $level: $path: logic $count(logic), taps $count(tap), fillers $count(filler), decaps $count(decap), standard cells $total, blocks and macros $count(block)"
  odb::dbDatabase_destroy $db
}
exit [expr {$failed > 0}]

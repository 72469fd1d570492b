# Tile views from the placed database, one corner a session

source flow/common/setup.tcl
set build $::env(TILE_BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/early_views
file mkdir $views

flow_open $build/3_place.odb [list $corner]

# Time the ports as the hand-off views do, with ideal clocks and estimated wires
set ::tile_no_driver 1
set ::tile_scan_free 1
read_sdc flow/tile/sle_tile.sdc
estimate_parasitics -placement

puts "early views: writing the $corner timing model"
write_timing_model -library_name sle_tile_$corner -cell_name sle_tile $views/sle_tile_$corner.lib

# Write the abstract once
if {$corner eq "SS"} {
  puts "early views: writing the abstract"
  write_abstract_lef -bloat_occupied_layers $views/sle_tile.lef
}

# Tile constraint views

source flow/common/setup.tcl
set build $::env(TILE_BUILD_DIR)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

flow_open $build/6_final.odb {SS}

# Write one mode's constraints back out, so that the view reads no file of its
# own. The port delays count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
set sdc [dict get {func flow/tile/sle_tile.sdc shift flow/tile/sle_tile_shift.sdc} $mode]
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "views: writing the $mode constraints from $sdc"
write_sdc $views/sle_tile_$mode.sdc

# Engine final database, parasitics and reports

source flow/engine/setup.tcl
set reports $::engine_build/reports

engine_open $::engine_build/5_swap.odb
set ::clock_tree_built 1
engine_global_connect

# Write the layout first, because extract_parasitics drops the router's
# min-area patches from the database
write_db $::engine_build/6_final.odb
write_def $::engine_build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::engine_build/6_final.v

# Extract once and annotate each corner from the file, as sign-off does
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::engine_build/6_final.spef
read_spef -corner SS $::engine_build/6_final.spef
read_spef -corner FF $::engine_build/6_final.spef
set_propagated_clock [all_clocks]

# Read the constraints on these wires, as sign-off does, so that each port
# budget's reference register is the one picked on extracted wires
read_sdc flow/engine/sle_engine.sdc
set_propagated_clock [all_clocks]
write_sdc $::engine_build/6_final.sdc
flow_report final $reports $::engine_corners

# Engine parasitics of a routed database, in a session of its own
#
# extract_parasitics drops the router's min-area patches from the database it
# runs on, so it never shares a session with a stage that writes the layout.

source flow/engine/setup.tcl

engine_read_liberty
read_db $::env(ENGINE_EXTRACT_ODB)
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(ENGINE_EXTRACT_SPEF)

# Keep the top's modules whole, for the size count by module (make engine-module-sizes)

# Every module that the top instantiates keeps its hierarchy, so that each one
# is mapped and counted on its own. The layout flow keeps the SRAM pairs only
# (synth_keep.tcl).
setattr -mod -set keep_hierarchy 1 sle_sram_pair* sle_ahb_bridge* sle_host_port* sle_sequencer* sle_crossbar* sle_stim_skid* sle_resp_fifo* sle_iso_clamp* sle_trace_stage*

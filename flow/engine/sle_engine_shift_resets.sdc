# Engine top, scan shift mode at sign-off: the resets

# The tester holds erst_n and frst_n high for the whole shift, as the scan
# shift test does. The flow's shift SDC leaves them free and bounds them as
# asynchronous inputs, which only adds paths; sign-off's shift mode holds them.
set_case_analysis 1 [get_ports {erst_n frst_n}]

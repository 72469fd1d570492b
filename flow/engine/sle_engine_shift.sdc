# Engine top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock on the eclk port
create_clock -name shift -period 10000 [get_ports eclk]
set_clock_uncertainty -setup 60 [get_clocks shift]
set_clock_uncertainty -hold 8 [get_clocks shift]

# shift clock on the fclk port
create_clock -name shift_fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks shift_fclk]
set_clock_uncertainty -hold 8 [get_clocks shift_fclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Hold test_mode high, because the scan modes run with isolation off and rail_req high.
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# references at the mean register arrival
set shift_outside [at_mean_arrival shift]
set fabric_outside [at_mean_arrival shift_fclk]

# chain ends on the shift clock of their chain
set eclk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set eclk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set fclk_chain_inputs [get_ports {scan_in[20] scan_in[21]}]
set fclk_chain_outputs [get_ports {scan_out[20] scan_out[21]}]
set_input_delay {*}$shift_outside -max 4000 $eclk_chain_inputs
set_input_delay {*}$shift_outside -min 0 $eclk_chain_inputs
set_output_delay {*}$shift_outside -max 4000 $eclk_chain_outputs
set_output_delay {*}$shift_outside -min 0 $eclk_chain_outputs
set_input_delay {*}$fabric_outside -max 4000 $fclk_chain_inputs
set_input_delay {*}$fabric_outside -min 0 $fclk_chain_inputs
set_output_delay {*}$fabric_outside -max 4000 $fclk_chain_outputs
set_output_delay {*}$fabric_outside -min 0 $fclk_chain_outputs

# scan enable, timed into both domains
set_input_delay {*}$shift_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$shift_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# functional ports, held by the tester on the shift clock of their side
set eclk_inputs [get_ports {stim_data[*] stim_valid resp_ready}]
set eclk_outputs [get_ports {stim_ready resp_data[*] resp_valid}]
set fclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] trace_in[*]}]
set fclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp trace_out[*]}]
set_input_delay {*}$shift_outside -max 4000 $eclk_inputs
set_input_delay {*}$shift_outside -min 0 $eclk_inputs
set_output_delay {*}$shift_outside -max 4000 $eclk_outputs
set_output_delay {*}$shift_outside -min 0 $eclk_outputs
set_input_delay {*}$fabric_outside -max 4000 $fclk_inputs
set_input_delay {*}$fabric_outside -min 0 $fclk_inputs
set_output_delay {*}$fabric_outside -max 4000 $fclk_outputs
set_output_delay {*}$fabric_outside -min 0 $fclk_outputs

# shift and shift_fclk crossings
# Bound each crossing between registers to 1 ns and drop its hold check,
# because the functional crossings keep their synchronizers in shift mode too.
# The bound starts at registers only: scan_en carries a 4 ns input delay on both
# clocks, and a bound from the clocks themselves capped it at 1 ns in total.
set_max_delay -ignore_clock_latency 1000 -from [all_registers -clock shift] -to [get_clocks shift_fclk]
set_max_delay -ignore_clock_latency 1000 -from [all_registers -clock shift_fclk] -to [get_clocks shift]
set_false_path -hold -from [get_clocks shift] -to [get_clocks shift_fclk]
set_false_path -hold -from [get_clocks shift_fclk] -to [get_clocks shift]

# asynchronous inputs
# Bound rail_ack to its synchronizer and drop hold, because the board drives it
# with no relation to either clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rail_ack]
set_false_path -hold -from [get_ports rail_ack]
# resets
# Hold erst_n and frst_n high, because the tester keeps both resets released for
# the whole shift, as the scan shift test does.
set_case_analysis 1 [get_ports {erst_n frst_n}]

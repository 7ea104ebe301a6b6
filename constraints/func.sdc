# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Function holds scan_en low, so the scan multiplexers and clock-gate test pins are timed in shift only.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has only a typical view, so its own delays take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# reset and scan
set reset_and_scan_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $reset_and_scan_inputs
set_input_delay {*}$outside -min 0 $reset_and_scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# west, request parser
set west_inputs [get_ports {west_valid west_data[*]}]
set_input_delay {*}$outside -max 560 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 560 [get_ports west_ready]
set_output_delay {*}$outside -min 0 [get_ports west_ready]

# east, response builder
set east_outputs [get_ports {east_valid east_data[*]}]
set_input_delay {*}$outside -max 560 [get_ports east_ready]
set_input_delay {*}$outside -min 0 [get_ports east_ready]
set_output_delay {*}$outside -max 560 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south, hash-table engine
# south_rsp_valid and south_rsp_data[7:0] (tag and status) run unregistered into the release and wake logic and
# the header memory read address, so their paths have only the 540 ps left after the budget and the uncertainty.
set south_inputs [get_ports {south_req_ready south_rsp_valid south_rsp_data[*]}]
set south_outputs [get_ports {south_req_valid south_req_data[*] south_rsp_ready}]
set_input_delay {*}$outside -max 680 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 680 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

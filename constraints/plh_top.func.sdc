create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [delete_from_list [all_outputs] [get_ports host_*]]
set_load 0.020 [get_ports host_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# channelizer streams, west edge
set_input_delay {*}$outside -max 3.5 [get_ports {ch*_valid ch*_sym* ch*_tag*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ch*_valid ch*_sym* ch*_tag*}]
set_output_delay {*}$outside -max 3.5 [get_ports ch*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ch*_ready]

# host port, south edge
set_input_delay {*}$outside -max 4.3 [get_ports host_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports host_* -filter "direction == input"]
set_output_delay {*}$outside -max 4.3 [get_ports host_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports host_* -filter "direction == output"]

# reset, south-west corner
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains, south edge
set_input_delay {*}$outside -max 3.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

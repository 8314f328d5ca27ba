create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# lane port budgets in shift, the top's 10 ns plus its wiring
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# channelizer stream and lane reset, west edge
set_input_delay {*}$outside -max 15.0 [get_ports {in_* rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_* rst_n}]

# configuration bus, east edge
set_input_delay {*}$outside -max 15.0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 15.0 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rvalid cfg_rdata*}]

# header events, east edge
set_output_delay {*}$outside -max 15.0 [get_ports hdr_*]
set_output_delay {*}$outside -min 0.0 [get_ports hdr_*]

# scan chains, east edge
set_input_delay {*}$outside -max 15.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

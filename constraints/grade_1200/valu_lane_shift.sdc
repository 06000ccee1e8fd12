# Lane tile, scan shift mode, 1,200 MHz grade

# core_clk at 200 MHz
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional ports
source [file join [file dirname [info script]] valu_lane_ports.sdc]

# Scan enable, timed to the scan flops and clock gates
set_input_delay {*}$core_arrival -max 400 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Scan chains, with the neighbor's chain end one channel away
set_input_delay {*}$core_arrival -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

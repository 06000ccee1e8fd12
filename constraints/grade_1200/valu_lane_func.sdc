# Lane tile, functional mode, 1,200 MHz grade

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held low in this mode, so the scan multiplexers and the clock gates' test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Functional ports
source [file join [file dirname [info script]] valu_lane_ports.sdc]

# Scan chains
# They carry no data in this mode, but the wires between neighbors are still timed. Each chain ends in a lockup latch that opens at the falling edge, so scan_out changes about 520 ps after the rising edge at 833 ps. The output budget is therefore 200 ps and the next tile's input budget 600 ps.
set_input_delay {*}$core_arrival -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

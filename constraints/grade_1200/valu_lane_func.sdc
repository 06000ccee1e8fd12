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
# They carry no data in this mode, but the wires between neighbors are still timed. Each chain ends in a lockup latch that opens at the falling edge (416.5 ps) and drives scan_out by about 534 ps, which reaches the next tile's scan_in 1 ps later. The input budget is therefore 560 ps, and the output budget 833 ps less the uncertainty and the input budget, plus the channel, rounded up: 250 ps. The minimum input delay follows the earliest top register at FF.
set_input_delay {*}$core_arrival -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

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
# The block's scan_en input has 1 ns, and its tree reaches the tiles by 1,383 ps.
set_input_delay {*}$core_arrival -max 1400 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Scan chains, with the neighbor's chain end one channel away
# The lockup latch opens at 2.5 ns and drives scan_out by 2,618 ps. The output budget is 5 ns less the uncertainty and the input budget, plus the channel, rounded up.
set_input_delay {*}$core_arrival -max 2700 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 2300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

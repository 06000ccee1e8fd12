# Jadraque-VALU top, layout, 1,200 MHz grade

source [file join [file dirname [info script]] valu_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which would leave its net without
# buffers and its paths to the scan flops, clock gates and tiles without
# repair. The layout times it against both clocks at the functional periods
# with no input delay, because its only timed mode is shift, at 5 ns with 1 ns
# in. A whole functional period is still four times tighter than that.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# First hop of the broadcast
# The specification's chain gives each launch register and its hop to the first tile of each row 232 ps: 101 ps of clock to output and 131 ps of wire. The broadcast as a whole meets the period with room, so repair would leave the hop on small inverters that took up to 250 ps. The layout bounds it from the register's clock pin, without the clock latency. The bound ends at the tile pins, where the tile models add the setup of the paths inside, so it is somewhat tighter than the hop alone. Sign-off times the broadcast by the period alone.
set_max_delay 232 -ignore_clock_latency -from [get_cells {u_broadcast.bc_*}] -to [get_pins {u_lane0/bc_in_* u_lane4/bc_in_*}]

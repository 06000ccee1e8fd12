# Lane tile, layout, 1,200 MHz grade

source [file join [file dirname [info script]] valu_lane_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which would leave its net without buffers and its paths to the scan flops and clock gates without repair. The layout times it as the shift mode does, at the functional period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 400 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

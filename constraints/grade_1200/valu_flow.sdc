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

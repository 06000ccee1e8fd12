# Jadraque-VALU top, functional mode, 1,200 MHz grade

source /opt/signoff/sdc.tcl

# Corner role
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role $::env(CORNER_ROLE)
}

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 3750 [get_ports fab_clk]
set_clock_uncertainty -setup 110 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan enable
# Hold scan_en low in functional mode, so the scan muxes and the clock
# gates' test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM corner scaling
# The SRAM views are typical only. Scale the late arcs by the kit's own
# SS-to-TT ratio for standard cells at the slow corner, and the early arcs by
# the FF-to-TT ratio at the fast corner. The other side keeps the typical
# figure, which is pessimistic there. Every side gets 10% rather than 5%,
# because the view was never characterized at the corner timed. The layout
# repairs setup at SS and hold at FF in one session, so its role takes both
# scales at once.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set sram_late [dict get {slow 1.45 typical 1.0 fast 1.0 layout 1.45} $corner_role]
set sram_early [dict get {slow 1.0 typical 1.0 fast 0.75 layout 0.75} $corner_role]
set_timing_derate -late [expr {$sram_late * 1.10}] -cell_delay $sram_cells
set_timing_derate -early [expr {$sram_early * 0.90}] -cell_delay $sram_cells
set_timing_derate -late $sram_late -cell_check $sram_cells

# Port reference
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Operation port
set_input_delay {*}$core_outside -max 334 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_outside -max 334 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# Register load port
set load_inputs [get_ports {ld_valid ld_uniform ld_index[*] ld_mask[*] ld_data[*]}]
set_input_delay {*}$core_outside -max 418 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_output_delay {*}$core_outside -max 418 [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready]

# Export port
set export_outputs [get_ports {ex_valid ex_tag[*] ex_data[*]}]
set_input_delay {*}$core_outside -max 418 [get_ports ex_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ex_ready]
set_output_delay {*}$core_outside -max 418 $export_outputs
set_output_delay {*}$core_outside -min 0 $export_outputs

# AHB-Lite port
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 1690 $bus_inputs
set_input_delay {*}$fab_outside -min 0 $bus_inputs
set_output_delay {*}$fab_outside -max 1690 $bus_outputs
set_output_delay {*}$fab_outside -min 0 $bus_outputs

# Scan ports
# Chains 0 to 10 shift on core_clk and chain 11 on fab_clk. They are timed in
# this mode too, at a fifth of the core_clk period (166.6 ps).
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 166.6 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 166.6 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max 166.6 [get_ports {scan_in[11]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fab_outside -max 166.6 [get_ports {scan_out[11]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[11]}]

# Resets
# Both resets assert asynchronously and release through a synchronizer in
# their own domain, so bound each port's paths to one period of its domain
# and leave out hold, which has no meaning against an asynchronous edge.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 3750 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock crossings
# The register handshake crosses between the asynchronous clocks through
# two-stage synchronizers, with its address and data held until the
# acknowledge returns. Bound every crossing to one core_clk period, so the
# held bits settle before the request is seen, and leave out hold, which has
# no meaning between unrelated edges.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

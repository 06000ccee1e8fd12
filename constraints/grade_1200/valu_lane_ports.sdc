# Lane tile port budgets, 1,200 MHz grade

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every budget counts from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Register read data from the spine
set_input_delay {*}$core_arrival -max 427 [get_ports {rf_rdata[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rf_rdata[*]}]

# Broadcast in at the west edge
set_input_delay {*}$core_arrival -max 462 [get_ports {bc_in_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {bc_in_*}]

# Broadcast out at the east edge
# Together with the input budget this leaves one feed-through about 130 ps, which times the path from bc_in to bc_out.
set_output_delay {*}$core_arrival -max 231 [get_ports {bc_out_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {bc_out_*}]

# Result to the write-data multiplexers
set_output_delay {*}$core_arrival -max 533 [get_ports {res_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_data[*]}]

# Reset from the last stage of the top's reset pipeline
set_input_delay {*}$core_arrival -max 355 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]

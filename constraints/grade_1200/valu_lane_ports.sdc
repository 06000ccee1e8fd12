# Lane tile port budgets, 1,200 MHz grade

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every budget counts from the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Register read data from the spine
# The data leaves an SRAM no sooner than 137 ps after the mean at FF: its clock comes at most 10 ps before the mean, and its clock to output is 163 ps less 10% of variation. A minimum of 100 ps keeps hold buffers off these paths.
set_input_delay {*}$core_arrival -max 540 [get_ports {rf_rdata[*]}]
set_input_delay {*}$core_arrival -min 100 [get_ports {rf_rdata[*]}]

# Broadcast in at the west edge
set_input_delay {*}$core_arrival -max 475 [get_ports {bc_in_*}]
set_input_delay {*}$core_arrival -min -10 [get_ports {bc_in_*}]

# Broadcast out at the east edge
# Together with the input budget and the uncertainty this leaves one feed-through 80 ps, which times the path from bc_in to bc_out.
set_output_delay {*}$core_arrival -max 250 [get_ports {bc_out_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {bc_out_*}]

# Result to the write-data multiplexers
set_output_delay {*}$core_arrival -max 540 [get_ports {res_data[*]}]
set_output_delay {*}$core_arrival -min -65 [get_ports {res_data[*]}]

# Reset from the last stage of the top's reset pipeline
set_input_delay {*}$core_arrival -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min -10 [get_ports core_rst_n]

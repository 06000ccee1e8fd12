# Top layout settings for laypnr, 1,200 MHz grade

source tools/valu_layout.tcl

# Trade area for period
# At 833 ps the counters' carry chains and the export multiplexers miss by up to 55 ps after the first repair, and the spine has room to spare, so repair runs more rounds and pays more area for each step of slack.
set_opt_config -effort high -area_per_period 20

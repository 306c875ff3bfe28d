# Implementation view of tailwind_rve: both modes at once (ps, fF)

# Functional mode with scan_en free
set ::env(SCAN_EN_FREE) 1
source [file join [file dirname [info script]] func.sdc]

# Tester clock
# Shift mode's clock joins the functional ones on the same pins, so that the
# flow repairs hold between the three trees as shift mode times it. The two
# sets never run together.
create_clock -name shift_clk -period 8000 -add [get_ports {core_clk host_clk ring_clk}]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
set_clock_groups -physically_exclusive -group [get_clocks {core_clk host_clk ring_clk}] -group [get_clocks shift_clk]

# Scan pins in shift, a quarter of the shift period
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 -add_delay [get_ports -quiet scan_out*]
set_output_delay {*}$outside -min 0 -add_delay [get_ports -quiet scan_out*]

# Functional pins in shift, as shift mode drives and strobes them
set data_inputs [get_ports {axi_* net_* db_* cq_* ring_in_*} -filter "direction == input"]
set data_outputs [get_ports {axi_* net_* db_* cq_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 -add_delay $data_inputs
set_input_delay {*}$outside -min 0 -add_delay $data_inputs
set_output_delay {*}$outside -max 2000 -add_delay $data_outputs
set_output_delay {*}$outside -min 0 -add_delay $data_outputs

# Crossings in shift
# The functional mode's zero min delays on the synchronizer inputs carry no
# clock latency, and without a launch clock they cover the tester clock's
# paths as well, so the repair saw no hold miss between the trees. Shift mode
# times these paths as ordinary hold paths on one clock. A min delay of zero
# from the tester clock, with clock latency, is the more specific exception
# and gives the same required time: capture latency, the 8 ps uncertainty and
# the library hold time (checked on one gray-pointer bit with 50 and 120 ps
# of latency at launch and capture: -39.41 ps slack in both views).
set_min_delay 0 -from [get_clocks shift_clk] -to $gray_inputs
set_min_delay 0 -from [get_clocks shift_clk] -to $level_inputs

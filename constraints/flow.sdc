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

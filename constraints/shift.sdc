# Scan shift mode of tailwind_rve (ps, fF)

# Tester clock
# One tester clock drives all three clock inputs, so every path between the
# functional domains is timed here as an ordinary path on one edge.
create_clock -name shift_clk -period 8000 [get_ports {core_clk host_clk ring_clk}]
set_clock_uncertainty -setup 150 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Mode
# Shift holds scan enable high at every scan flop and clock gate
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports axi_* -filter "direction == output"]
set_load 10 [get_ports net_* -filter "direction == output"]
set_load 6 [get_ports {db_* cq_* ring_out_*} -filter "direction == output"]
set_load 10 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so they get twice the
# cell derate and 10% on their setup and hold times. A check derate above one
# lengthens both checks; -early is the one that hold checks read.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# Scan pins, a quarter of the shift period
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional pins
# The tester drives and strobes them like the scan pins.
set data_inputs [get_ports {axi_* net_* db_* cq_* ring_in_*} -filter "direction == input"]
set data_outputs [get_ports {axi_* net_* db_* cq_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Asynchronous resets
set_input_delay 0 -clock shift_clk [get_ports {core_rst_n host_rst_n ring_rst_n}]

# A reset pin reaches only the first two flops of its synchronizer, and the
# domain's reset comes from the two plain flops behind them
set reset_inputs [get_ports {core_rst_n host_rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_min_delay 0 -ignore_clock_latency -from $reset_inputs

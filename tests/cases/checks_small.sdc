# Clocks of the small self-test netlist (library time unit ps)
create_clock -name core_clk -period 1066.666 [get_ports core_clk]
create_clock -name host_clk -period 1000 [get_ports host_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group host_clk -group ring_clk
set_propagated_clock [all_clocks]

set_input_delay 100 -clock core_clk [get_ports core_in]
set_input_delay 100 -clock host_clk [get_ports host_in]
set_input_delay 100 -clock ring_clk [get_ports ring_in]
set_output_delay 100 -clock core_clk [get_ports core_out]
set_output_delay 100 -clock host_clk [get_ports host_out]
set_output_delay 100 -clock ring_clk [get_ports ring_out]

# Functional mode of tailwind_rve (ps, fF)

# Clocks
create_clock -name core_clk -period 1066.666 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Mode
# Functional mode holds scan enable low at every scan flop and clock gate.
# The flow reads this file through constraints/flow.sdc with SCAN_EN_FREE
# set and leaves scan_en free, because OpenSTA passes no edge through a clock
# gate whose SE is held, and the gated registers would go untimed in shift.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports axi_* -filter "direction == output"]
set_load 10 [get_ports net_* -filter "direction == output"]
set_load 6 [get_ports {db_* cq_* ring_out_*} -filter "direction == output"]
set_load 10 [get_ports -quiet scan_out*]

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

# Host AXI, host_clk
set outside [at_mean_arrival host_clk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Put and acknowledgment streams, core_clk
set outside [at_mean_arrival core_clk]
set net_inputs [get_ports net_* -filter "direction == input"]
set net_outputs [get_ports net_* -filter "direction == output"]
set_input_delay {*}$outside -max 530 $net_inputs
set_input_delay {*}$outside -min 0 $net_inputs
set_output_delay {*}$outside -max 530 $net_outputs
set_output_delay {*}$outside -min 0 $net_outputs

# Doorbells and completions, core_clk
set queue_inputs [get_ports {db_* cq_*} -filter "direction == input"]
set queue_outputs [get_ports {db_* cq_*} -filter "direction == output"]
set_input_delay {*}$outside -max 480 $queue_inputs
set_input_delay {*}$outside -min 0 $queue_inputs
set_output_delay {*}$outside -max 480 $queue_outputs
set_output_delay {*}$outside -min 0 $queue_outputs

# Register ring, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Asynchronous resets
# Each reset input gets its own domain's clock, and the bound further down
# replaces the recovery and removal checks that this clock would give.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock host_clk [get_ports host_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# A reset pin reaches only the first two flops of its synchronizer, which
# catch it at once and release it on the second edge. The two plain flops
# behind them give the domain its reset, so every other reset path, the
# masks on the port handshakes included, is an ordinary path of its clock.
set reset_inputs [get_ports {core_rst_n host_rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_min_delay 0 -ignore_clock_latency -from $reset_inputs

# Crossings
# Every bound is a max delay without clock latency and a zero min delay, so
# that hold stays checked. The 800 ps keep each bit of a crossing word within
# one destination cycle of the others.

# Gray pointers of the two-clock FIFOs change one bit per write or read
set gray_inputs [get_pins -hierarchical *u_sync_*pointer*u_stage1/D]
set_max_delay 800 -ignore_clock_latency -to $gray_inputs
set_min_delay 0 -ignore_clock_latency -to $gray_inputs

# Toggles, link phases, reset statuses and caught reset pins are levels held
# for many cycles
set level_inputs [get_pins -hierarchical *u_sync_*u_stage1/D -filter "full_name !~ *pointer*"]
set_max_delay 800 -ignore_clock_latency -to $level_inputs
set_min_delay 0 -ignore_clock_latency -to $level_inputs

# Held words are read only after the far side has seen their pointer or toggle.
# They are found by their launching clock, since a search from a clock and
# through pins misses paths behind the clock gates.
proc held_registers {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {[string match *_held* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# AR and AW requests wait in core_clk entries until host_clk sees the write pointer
set core_held [held_registers core_clk]
set_max_delay 800 -ignore_clock_latency -from $core_held -to [get_clocks host_clk]
set_min_delay 0 -ignore_clock_latency -from $core_held -to [get_clocks host_clk]

# B responses wait in host_clk entries until core_clk sees the write pointer
set host_held [held_registers host_clk]
set_max_delay 800 -ignore_clock_latency -from $host_held -to [get_clocks core_clk]
set_min_delay 0 -ignore_clock_latency -from $host_held -to [get_clocks core_clk]

# Configuration requests stay stable in ring_clk until core_clk sees the toggle
set ring_held [held_registers ring_clk]
set_max_delay 800 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_min_delay 0 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]

# Configuration responses stay stable in core_clk until ring_clk sees the toggle
set_max_delay 800 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_min_delay 0 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]

# Scan pins
# In functional mode the chip holds scan_in and ignores scan_out, but the
# chain ends still carry paths. Each pin is budgeted like a core port, against
# the clock of the register at its end of the chain, found through the
# buffers that repair adds. Before the chains are stitched the pins connect to
# nothing and get core_clk.
proc chain_end_clock {port} {
  set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set net [get_nets -quiet [get_name $port]]
  for {set depth 0} {$depth < 32 && [llength $net]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set cell [get_cells -of_objects $pin]
      set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock_pins]} {
        foreach clock [get_property [lindex $clock_pins 0] clocks] {
          return [get_name $clock]
        }
      }
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set other [expr {$side eq "input" ? "output" : "input"}]
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $other"]]
      }
    }
    set net $next
  }
  return core_clk
}

foreach port [get_ports -quiet scan_in*] {
  set outside [at_mean_arrival [chain_end_clock $port]]
  set_input_delay {*}$outside -max 400 $port
  set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports -quiet scan_out*] {
  set outside [at_mean_arrival [chain_end_clock $port]]
  set_output_delay {*}$outside -max 400 $port
  set_output_delay {*}$outside -min 0 $port
}

# Lockup latches
# A lockup latch drives only the scan input of the next segment of its chain,
# in another domain, and functional mode never selects a scan input. Under
# the functional clocks its paths are crossings that carry nothing, and they
# get the bound of every other crossing: a max delay without clock latency
# and a zero min delay. Shift mode times them under its one clock.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_max_delay 800 -ignore_clock_latency -through $lockup_outputs -to [get_clocks {core_clk host_clk ring_clk}]
  set_min_delay 0 -ignore_clock_latency -through $lockup_outputs -to [get_clocks {core_clk host_clk ring_clk}]
}

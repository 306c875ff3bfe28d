# core_clk port registers one tree level up
#
# The port budgets count from core_clk's mean arrival, and sign-off holds the
# registers on port paths within 5% of the period of it (53.3 ps). The port
# registers stand at the die's south and west edges, far from the bulk of the
# registers, and many sit behind a gate clone, one stage more than a free
# register: on release_4's tree step (placement estimates, SS) the doorbell's
# port registers reach their clock 54 ps after the mean on average and up to
# 75 ps, the completion's and the write engine's 38 and 35 ps on average.
#
# Each core_clk port register whose clock arrives more than PORT_RETAP_PS
# after the mean at the slow corner is moved one level up: its gate clone, or
# the register itself where it has none, is taken off the leaf buffer that
# drives it and put on that buffer's input net, which skips the buffer's
# delay. A leaf buffer keeps at least one load. Sourced by flow/post_cts.tcl
# with the built tree's constraints and placement estimates loaded, before
# timing repair, when PORT_RETAP_PS is set.

set retap_block [ord::get_db_block]
set retap_limit $::env(PORT_RETAP_PS)
set retap_mean [mean_clock_arrival core_clk slow]

# Registers on core_clk port paths, from the paths of the core ports
proc retap_port_registers {} {
  set inputs [get_ports {net_* db_* cq_*} -filter "direction==input"]
  set outputs [get_ports {net_* db_* cq_*} -filter "direction==output"]
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 1} {
      dict set registers [get_full_name $cells] $cells
    }
  }
  return [dict values $registers]
}

proc retap_spread {label registers mean} {
  set late 0
  set worst -1e9
  foreach cell $registers {
    set pin [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $pin] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set worst [expr {max($worst, $arrival - $mean)}]
    if {$arrival - $mean > 53.3} {
      incr late
    }
  }
  utl::info FLW 84 [format "port_retap %s: %d core_clk port registers, latest %+.1f ps from the mean (%.1f ps) at the slow corner, %d over 53.3 ps" \
    $label [llength $registers] $worst $mean $late]
}

set retap_registers [retap_port_registers]
retap_spread before $retap_registers $retap_mean

# The pin to move for each late register: its gate clone's clock pin, or its own
set retap_pins [dict create]
foreach cell $retap_registers {
  set pin [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $pin] != 1} {
    continue
  }
  set retap_arrival [get_property $pin arrival_max_rise]
  if {$retap_arrival eq "" || $retap_arrival eq "INF" || $retap_arrival - $retap_mean <= $retap_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set iterm [[$driver getInst] findITerm CLK]
  }
  dict set retap_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
}

set retapped 0
dict for {name iterm} $retap_pins {
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach load [$leaf getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads < 2} {
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL"} {
    continue
  }
  $iterm disconnect
  $iterm connect $upper
  incr retapped
}
estimate_parasitics -placement
set retap_mean [mean_clock_arrival core_clk slow]
utl::info FLW 83 "port_retap: $retapped clock pins moved one level up, more than $retap_limit ps after the mean"
retap_spread after $retap_registers $retap_mean

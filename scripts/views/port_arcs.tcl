# Port arcs as a timing model states them, from the timer's paths (ps)

# An input's setup is its data delay less the capture clock latency plus the
# setup time, and its hold the other way round. An output's arcs are its
# latest and earliest clock-to-output from the launching edge. Only paths
# launched and captured by one clock count. A spec is PORT or PORT:LOAD_FF,
# and the load is set again so that block and model are read at one load.
proc port_arcs {spec} {
  lassign [split $spec :] name load
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name"
  }
  set lines {}
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} kind {setup hold} {
      set worst [dict create]
      foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
        if {![$end is_check]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        if {[get_name [get_property $end startpoint_clock]] ne $clock} {
          continue
        }
        set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        lappend lines [format "%s %s %s %.1f" $name $kind $clock $value]
      }
    }
  } else {
    if {$load ne ""} {
      set_load $load $port
    }
    foreach side {max min} kind {clock_to_output_max clock_to_output_min} {
      set worst [dict create]
      foreach end [sta::find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set clock [get_name $clock]
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
          continue
        }
        set value [expr {[$end data_arrival_time] * 1e12}]
        if {![dict exists $worst $clock] || ($side eq "max" ? $value > [dict get $worst $clock] : $value < [dict get $worst $clock])} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        lappend lines [format "%s %s %s %.1f" $name $kind $clock $value]
      }
    }
  }
  if {![llength $lines]} {
    error "no timed path at port $name"
  }
  return $lines
}

# appended to flow/eco_vt.tcl (a827835) cut after the new step and its report, run as a probe session in release_11's build folder (8 threads)
# probe: the worst setup reading right after the parent step
puts "PROBE worst max after step: [sta::worst_slack_cmd max]"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2
set paths [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
foreach p $paths { puts "PROBE path [get_full_name [get_property $p startpoint]] -> [get_full_name [get_property $p endpoint]] slack [get_property $p slack]" }
puts "PROBE worst max after search: [sta::worst_slack_cmd max]"
report_worst_slack -max

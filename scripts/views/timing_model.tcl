# Liberty timing model of one mode at one corner, and the block's own port arcs beside it

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_arcs.tcl]

set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)

if {[catch {

  read_corner_libraries $corner
  read_db $env(VIEW_DB)
  read_spef $env(VIEW_SPEF)

  # write_timing_model adds the clock port's driving cell to every arc, so the
  # mode's SDC is read with set_driving_cell left out. Loads stay.
  set driving_cells 0
  proc set_driving_cell {args} {
    incr ::driving_cells
  }
  # OpenSTA passes no rising edge through a clock gate whose enable is held
  # at 1, and every register behind a gate would drop out of the shift
  # model. Shift mode's scan enable is therefore held at the scan flops'
  # SE pins only, which leaves the gates open and their registers timed.
  if {$mode eq "shift"} {
    rename set_case_analysis set_case_analysis_at_pins
    proc set_case_analysis {value objects} {
      if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
        set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
        set objects [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
        puts "note: scan_en held at 1 on [llength $objects] scan flop SE pins, the clock gates left open"
      }
      set_case_analysis_at_pins $value $objects
    }
  }
  set ::clock_tree_built 1
  read_sdc $env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  puts "note: $driving_cells set_driving_cell commands of $env(VIEW_SDC) left out"

  # OpenSTA moves port delays, loads and derates aside while it builds the
  # model, so the arcs carry no OCV derate.
  write_timing_model -library_name tailwind_rve_${mode}_$corner -cell_name tailwind_rve $env(VIEW_LIB)

  # The block's own arcs, first with the sign-off derates, then without
  set output [open $env(VIEW_ARCS) w]
  foreach derate {sign-off none} {
    if {$derate eq "none"} {
      unset_timing_derate
    }
    foreach port $env(VIEW_PORTS) {
      foreach line [port_arcs $port] {
        puts $output "block $derate $line"
      }
    }
  }
  close $output
  puts "MODEL PASS"

} message]} {
  puts "error: $mode $corner: $message"
  puts "MODEL FAIL"
  exit 1
}

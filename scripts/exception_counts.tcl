#!/usr/bin/env tclsh
# Timing exceptions and case analysis of each mode, with the objects each one matched

set corner SS

# Commands that make an exception, with the options each may take. Object
# options hold the queries that are counted. A command or option outside this
# table stops the script, so that a new kind of exception is never left out.
set rules {
  set_false_path {
    flags {-setup -hold -rise -fall}
    values {-comment}
    objects {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    positional 0
  }
  set_multicycle_path {
    flags {-setup -hold -rise -fall -start -end}
    values {-comment}
    objects {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    positional 1
  }
  set_max_delay {
    flags {-rise -fall -ignore_clock_latency}
    values {-comment}
    objects {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    positional 1
  }
  set_min_delay {
    flags {-rise -fall -ignore_clock_latency}
    values {-comment}
    objects {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    positional 1
  }
  set_clock_groups {
    flags {-asynchronous -physically_exclusive -logically_exclusive -allow_paths}
    values {-name -comment}
    objects {-group}
    positional 0
  }
  set_case_analysis {
    flags {}
    values {}
    objects {}
    positional 2
  }
  set_disable_timing {
    flags {}
    values {-from -to}
    objects {}
    positional 1
  }
}
set unsupported {set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense
  set_data_check set_disable_inferred_clock_gating unset_path_exceptions}

# shell side
if {[info commands ord::get_db] eq ""} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  array set option {
    --db build/flow/results/asap7/tailwind_rve/base/6_final.odb
    --timeout 1800
    --log build/checks/exception_counts
    --selftest 0
  }
  set modes {}
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name eq "--selftest"} {
      set option(--selftest) 1
    } elseif {$name eq "--mode" && $index + 1 < [llength $argv]} {
      incr index
      lappend modes {*}[split [lindex $argv $index] =]
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
      incr index
      set option($name) [lindex $argv $index]
    } else {
      puts "usage: [file tail $script] \[--db ODB\] --mode NAME=SDC ... \[--timeout SECONDS\] \[--log PREFIX\] \[--selftest\]"
      puts FAIL
      exit 2
    }
  }
  if {![llength $modes]} {
    puts "error: no --mode given"
    puts FAIL
    exit 2
  }
  if {![info exists env(FLOW_HOME)]} {
    puts "error: FLOW_HOME is not set"
    puts FAIL
    exit 1
  }
  file mkdir [file dirname $option(--log)]

  set failed 0
  foreach {mode sdc} $modes {
    set env(CHECK_DB) $option(--db)
    set env(CHECK_SDC) $sdc
    set env(CHECK_MODE) $mode
    set env(CHECK_SELFTEST) $option(--selftest)
    set log_name $option(--log).$mode.log
    set log [open $log_name w]
    set pipe [open |[list timeout $option(--timeout) openroad -exit -no_init -no_splash -threads 2 $script 2>@1] r]
    set verdict ""
    while {[gets $pipe line] >= 0} {
      puts $log $line
      if {[regexp {^MODE \S+ (PASS|FAIL)$} $line -> verdict]} {
        continue
      }
      if {[regexp {^(EXCEPTION|QUERY|REASON|UNUSED|COUNT|note:|error:|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {[catch {close $pipe}]} {
      if {$verdict eq ""} {
        puts "error: OpenROAD in mode $mode crashed or timed out (log $log_name)"
      }
      set failed 1
    }
    close $log
    if {$verdict ne "PASS"} {
      set failed 1
    }
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

# OpenROAD side, one mode
set mode $env(CHECK_MODE)
set platform $env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] views libraries.tcl]

# The comment block above a line, through the lines of code that lead to it
proc reason_above {lines number} {
  set text {}
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $lines $index]]
    if {$line eq ""} {
      break
    }
    if {[string match "#*" $line]} {
      set text [linsert $text 0 [string trim [string range $line 1 end]]]
    } elseif {[llength $text]} {
      break
    }
  }
  return [join $text " "]
}

# The query behind a variable, from the nearest 'set NAME' line above
proc query_of {lines number word} {
  if {![regexp {^\$(\w+)$} $word -> variable]} {
    return $word
  }
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    if {[regexp "^\\s*set $variable (.*)$" [lindex $lines $index] -> query]} {
      return [string trim $query]
    }
  }
  return $word
}

proc object_count {objects} {
  set kinds [dict create]
  foreach object $objects {
    if {[regexp {_p_(\w+)$} $object -> kind]} {
      dict incr kinds [string tolower $kind]
    } else {
      dict incr kinds name
    }
  }
  set words {}
  dict for {kind count} $kinds {
    lappend words "$count $kind"
  }
  return [expr {[llength $words] ? [join $words ", "] : "nothing"}]
}

# Paths under a path-delay exception, and how many of them start and end in one clock
proc path_summary {command arguments} {
  if {$command ni {set_max_delay set_min_delay set_multicycle_path}} {
    return ""
  }
  set search {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      incr index
      lappend search $word [lindex $arguments $index]
    }
  }
  set side [expr {$command eq "set_min_delay" ? "min" : "max"}]
  set total 0
  set inside 0
  foreach end [sta::find_timing_paths {*}$search -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    incr total
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {$launch ne "" && $capture ne "NULL" && [get_name $launch] eq [get_name $capture]} {
      incr inside
    }
  }
  return "$total endpoints, $inside of them inside one clock"
}

set ::recorded {}
set ::counter_script [file normalize [info script]]
proc record {command args} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::counter_script} {
      break
    }
  }
  if {[dict get $frame type] ne "source"} {
    error "$command called from outside a constraint file"
  }
  set file [dict get $frame file]
  if {[string first [pwd]/ $file] == 0} {
    set file [string range $file [string length [pwd]/] end]
  }
  set site $file:[dict get $frame line]
  lappend ::recorded [list $command $site $args]
  # OpenSTA reads the calling frames as lists to find the SDC line, so the
  # call is built first and passed as one word.
  set call [linsert $args 0 ${command}_counted]
  uplevel 1 $call
}

if {[catch {

  read_corner_libraries $corner
  if {$env(CHECK_SELFTEST)} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_verilog tests/cases/checks_small.v
    link_design checks_small
  } else {
    read_db $env(CHECK_DB)
  }

  foreach command [concat [dict keys $rules] $unsupported] {
    if {[info commands ::$command] ne ""} {
      rename ::$command ::${command}_counted
      interp alias {} ::$command {} record $command
    }
  }
  # The file is sourced rather than read with read_sdc, which evaluates it line
  # by line and hides the file and line of each call.
  set ::clock_tree_built 1
  source $env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Sources of the mode, for reasons and queries
  set files [dict create]
  foreach entry $::recorded {
    set file [lindex [split [lindex $entry 1] :] 0]
    if {$file ne "?" && ![dict exists $files $file]} {
      set input [open $file r]
      dict set files $file [split [read $input] \n]
      close $input
    }
  }
  set source_input [open $env(CHECK_SDC) r]
  set text [read $source_input]
  close $source_input
  foreach included [regexp -all -inline {source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    if {[string match *.sdc $included]} {
      set file [file join [file dirname $env(CHECK_SDC)] $included]
      if {![dict exists $files $file]} {
        set input [open $file r]
        dict set files $file [split [read $input] \n]
        close $input
      }
    }
  }
  if {![dict exists $files $env(CHECK_SDC)]} {
    set input [open $env(CHECK_SDC) r]
    dict set files $env(CHECK_SDC) [split [read $input] \n]
    close $input
  }

  # Each call, its options and the objects it matched
  set count 0
  set used {}
  foreach entry $::recorded {
    lassign $entry command site arguments
    if {$command in $unsupported} {
      error "$site: $command has no rule here"
    }
    set rule [dict get $rules $command]
    lassign [split $site :] file number
    lappend used $site
    set lines [dict get $files $file]
    set words [lindex $lines [expr {$number - 1}]]
    set parts {}
    set queries {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in [dict get $rule flags]} {
        lappend parts $word
      } elseif {$word in [dict get $rule values]} {
        incr index
        lappend parts "$word [lindex $arguments $index]"
      } elseif {$word in [dict get $rule objects]} {
        incr index
        set objects [lindex $arguments $index]
        lappend parts "$word [object_count $objects]"
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        error "$site: $command option $word has no rule here"
      } else {
        lappend positional $word
      }
    }
    if {[llength $positional] != [dict get $rule positional]} {
      error "$site: $command has [llength $positional] positional arguments, [dict get $rule positional] expected"
    }
    if {$command eq "set_case_analysis"} {
      lassign $positional value objects
      lappend parts "value $value" "on [object_count $objects]"
    } elseif {$command eq "set_disable_timing"} {
      lappend parts "on [object_count [lindex $positional 0]]"
    } elseif {[llength $positional]} {
      lappend parts "value [lindex $positional 0]"
    }

    # queries as written, variables followed back to their 'set' line
    foreach word [regexp -all -inline {\[[^\]]*\]|\$\w+} $words] {
      set query [query_of $lines $number $word]
      if {$query ni $queries} {
        lappend queries $query
      }
    }
    set paths [path_summary $command $arguments]
    if {$paths ne ""} {
      lappend parts $paths
    }
    puts "EXCEPTION $mode $site $command [join $parts {; }]"
    puts "QUERY $mode $site [join $queries {  }]"
    puts "REASON $mode $site [reason_above $lines $number]"
    incr count
  }

  # Exception commands written in the files that this mode did not run
  dict for {file lines} $files {
    set number 0
    foreach line $lines {
      incr number
      set word [lindex [regexp -inline {^\s*(set_\w+|unset_\w+)} $line] 1]
      if {$word ne "" && ($word in [dict keys $rules] || $word in $unsupported) && "$file:$number" ni $used} {
        puts "UNUSED $mode $file:$number [string trim $line]"
      }
    }
  }

  puts "COUNT $mode $count"
  puts "MODE $mode PASS"

} message]} {
  puts "error: $mode: $message"
  puts "MODE $mode FAIL"
  exit 1
}

set skew_limit 60.0
set corners {slow fast}

foreach name {CHECK_DB FLOW_HOME MACRO_LIBS SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)]} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "CLOCK REPORT FAIL: no database $::env(CHECK_DB)"
  exit 1
}

# ONE CORNER A SESSION
# With both corners in one session, generated latencies mix them, so this script runs itself
# once for each corner. Without a SPEF, parasitics are extracted once for both.
if {![info exists ::env(CHECK_CORNER)]} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "/tmp/clock_report.[pid]"}]
  file mkdir $work
  if {![info exists ::env(CHECK_SPEF)] && ![info exists ::env(CHECK_ESTIMATE)]} {
    read_db $::env(CHECK_DB)
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      puts "CLOCK REPORT FAIL: $::env(CHECK_DB) has no routed wires to extract, so give CHECK_SPEF or CHECK_ESTIMATE=placement"
      exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $work/clock_report.spef
    set ::env(CHECK_SPEF) $work/clock_report.spef
  }
  set failed 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
        || ![regexp -line "^CLOCK REPORT PASS $corner\$" $output]} {
      set failed 1
    }
    foreach line [split $output \n] {
      if {![regexp {^\[(INFO|WARNING)|^child process exited abnormally} $line]} {
        puts $line
      }
    }
  }
  exit $failed
}

# TIMING VIEW
set corner $::env(CHECK_CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
read_db $::env(CHECK_DB)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(CHECK_SPEF)]} {
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    puts "CLOCK REPORT FAIL: $message"
    exit 1
  }
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/lichen_eq_func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Flops by their clock pin and macros by each of their clock pins. Clock gates are not sinks.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend sinks "[$inst getName]/CLK"
  }
}

# ARRIVALS
# The constraints derate early and late delays around the nominal, so each sink is placed
# midway between its early and late rising arrival.
set arrivals [dict create clk {} ring_clk {}]
set sink_names [dict create clk {} ring_clk {}]
set missing {}
foreach name $sinks {
  set pin [get_pins -quiet $name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend missing "$name ([join $clocks {, }])"
    continue
  }
  dict lappend arrivals [lindex $clocks 0] [expr {($late + $early) / 2}]
  dict lappend sink_names [lindex $clocks 0] $name
}

set failed 0
puts "clock tree at the $corner corner, [llength $sinks] sinks, parasitics from $parasitics"
puts [format "%-9s %-5s %6s %9s %9s %9s %9s  %s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" verdict]
foreach clock {clk ring_clk} {
  set values [dict get $arrivals $clock]
  if {[llength $values] == 0} {
    puts [format "%-9s %-5s %6d %9s %9s %9s %9s  %s" $clock $corner 0 - - - - "FAIL no sinks"]
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  if {$clock eq "clk"} {
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    append verdict [format " skew limit %.0f ps" $skew_limit]
  } else {
    set verdict "report only"
  }
  if {[string match FAIL* $verdict]} {
    set failed 1
  }
  puts [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner [llength $values] $low $mean $high $skew $verdict]
  set names [dict get $sink_names $clock]
  puts [format "  earliest %s, latest %s" [lindex $names [lsearch -exact -real $values $low]] [lindex $names [lsearch -exact -real $values $high]]]
}
if {[llength $missing]} {
  puts "[llength $missing] sinks without one propagated clock arrival: [lrange $missing 0 4]"
  set failed 1
}

puts "CLOCK REPORT [expr {$failed ? "FAIL" : "PASS"}] $corner"
exit $failed

foreach name {CHECK_SDC CHECK_REFERENCE CHECK_NETLIST CHECK_AWAY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "SDC LOAD FAIL: $name is not set or names no file"
    exit 1
  }
}
set view [file normalize $::env(CHECK_SDC)]
set away [file normalize $::env(CHECK_AWAY)]
set root [pwd]
set name [file tail $view]

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Reads one SDC on a freshly linked netlist with the given working directory, and returns the
# commands that write_sdc then gives, sorted. Their order is not compared, because write_sdc
# lists the derates on library cells in no fixed order.
proc constraints_read {sdc folder written} {
  read_verilog $::env(CHECK_NETLIST)
  link_design lichen_eq
  cd $folder
  set failed [catch {read_sdc $sdc} message]
  cd $::root
  if {$failed} {
    return -code error $message
  }
  write_sdc -no_timestamp $written
  set input [open $written]
  set commands [split [string map [list "\\\n" " "] [string trim [read $input]]] "\n"]
  close $input
  return [lsort $commands]
}

# VIEW AWAY FROM THE REPOSITORY
if {[catch {constraints_read $view $away $away/view_written.sdc} result]} {
  puts "SDC LOAD FAIL: $name stops when read in $away: $result"
  exit 1
}
set view_commands $result

# REFERENCE AT THE TOP OF THE REPOSITORY
if {[catch {constraints_read $::env(CHECK_REFERENCE) $root $away/reference_written.sdc} result]} {
  puts "SDC LOAD FAIL: $::env(CHECK_REFERENCE) stops when read at the top of the repository: $result"
  exit 1
}
set reference_commands $result

# COMPARISON
set counts {}
foreach command {set_timing_derate set_input_delay set_output_delay set_max_delay} {
  lappend counts "[llength [lsearch -all -regexp $view_commands "^$command\\s"]] $command"
}
if {$view_commands ne $reference_commands} {
  set index 0
  while {$index < [llength $view_commands] && [lindex $view_commands $index] eq [lindex $reference_commands $index]} {
    incr index
  }
  puts "SDC LOAD FAIL: $name read in $away gives [llength $view_commands] commands, $::env(CHECK_REFERENCE) read at the top of the repository [llength $reference_commands]; at sorted command [expr {$index + 1}] \"[string range [lindex $view_commands $index] 0 99]\" against \"[string range [lindex $reference_commands $index] 0 99]\""
  exit 1
}
puts "SDC LOAD PASS: $name read in $away gives the [llength $view_commands] commands of $::env(CHECK_REFERENCE) read at the top of the repository ([join $counts {, }])"

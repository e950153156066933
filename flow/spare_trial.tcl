source flow/libraries.tcl
source flow/spares.tcl
set out $::env(TRIAL_OUT)
file mkdir $out
set group $::env(TRIAL_GROUP)

# FAULT
# For the frozen check's own test: the routed trial again, with one spare cell of the next
# group moved by two sites.
if {[info exists ::env(TRIAL_FAULT)]} {
  read_db $::env(TRIAL_FAULT)/trial.odb
  set block [ord::get_db_block]
  set moved [$block findInst [spare_name [expr {($group + 1) % $spare_groups}] xor]]
  $moved setPlacementStatus PLACED
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + 2 * round(0.054 * [$block getDbUnitsPerMicron])}] $y
  $moved setPlacementStatus FIRM
  write_db $out/trial.odb
  write_def $out/trial.def
  write_verilog $out/trial.v
  puts "fault: [$moved getName] moved by two sites"
  exit
}

read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING ON THE RELEASE'S WIRES
set_dont_use [get_lib_cells {*xp33*_ASAP7* HB* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD)/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/lichen_eq_func.sdc
set_propagated_clock [all_clocks]

# INCREMENTAL GLOBAL ROUTE
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# THE GROUP
set cells {}
set x_sum 0
set y_sum 0
foreach {kind master level} $spare_kinds {
  set inst [$block findInst [spare_name $group $kind]]
  if {$inst eq "NULL"} {
    error "spare cell [spare_name $group $kind] not found"
  }
  $inst setDoNotTouch 0
  lappend cells $kind $inst
  set box [$inst getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$x_sum / ([llength $cells] / 2)}]
set centre_y [expr {$y_sum / ([llength $cells] / 2)}]
set tie_nets {}
foreach level {low high} {
  set net [$block findNet [format "spare_%02d_%s" $group $level]]
  $net setDoNotTouch 0
  lappend tie_nets $net
}

# NETS WITHIN REACH
# Signal nets driven by a standard cell within 15 um of the group's centre, nearest first,
# whose worst setup slack leaves 150 ps for the extra load. Clock, scan, supply, port and
# spare nets stay out, and so do drivers with escaped names, which the timer spells
# differently.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  if {[regexp {^(spare_|scan_)} [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [is_spare [$driver getInst]]} continue
  if {[string first \\ [[$driver getInst] getName]] >= 0} continue
  set box [[$driver getInst] getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$distance > 15 * $dbu} continue
  lappend candidates [list $distance $net $driver]
}
set pool {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance net driver
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack < 150} continue
  lappend pool [list $net $slack [expr {$distance / double($dbu)}]]
}
set inputs 0
foreach {kind inst} $cells {
  if {$kind in {flop tielo tiehi}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
}
if {[llength $pool] < $inputs + 1} {
  error "only [llength $pool] nets within reach of spare group $group, [expr {$inputs + 1}] needed"
}

# CONNECTIONS
# Each gate input takes a net of its own, nearest first, so that every net gains one load.
# In the first trial on run r20's database the gates took their inputs in turn from eight
# nets, up to four loads a net; two of those nets, a NAND2xp5 and an OAI211xp5 output in
# series ahead of u_ctl.u_frame.dmp_mask[5], lost 108 ps between them and setup missed by
# 1.2 ps. The register's data input takes the nearest further net on which it meets setup
# and hold at both corners. Outputs stay open, so the block does the same as before.
set touched [dict create]
set log [open $out/trial_connections.txt w]
puts $log "# instance\tpin\tnet\tslack_ps\tdistance_um"
set turn 0
foreach {kind inst} $cells {
  if {$kind in {flop tielo tiehi}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lindex $pool $turn] net slack distance
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    puts $log [format "%s\t%s\t%s\t%.1f\t%.1f" [$inst getName] [[$iterm getMTerm] getName] [$net getName] $slack $distance]
    incr turn
  }
}
set flop [dict get $cells flop]
set data [$flop findITerm D]
set flop_pin [get_pins [$flop getName]/D]
set connected 0
foreach candidate [lrange $pool $turn end] {
  lassign $candidate net slack distance
  $data disconnect
  $data connect $net
  set setup [get_property $flop_pin slack_max]
  set hold [get_property $flop_pin slack_min]
  if {$setup ne "INF" && $hold ne "INF" && $setup > 50 && $hold > 20} {
    dict set touched [$net getName] $net
    puts $log [format "%s\tD\t%s\t%.1f\t%.1f\tsetup %.1f ps, hold %.1f ps at the register" [$flop getName] [$net getName] $slack $distance $setup $hold]
    set connected 1
    break
  }
}
close $log
if {!$connected} {
  error "no net within reach meets setup and hold at [$flop getName]/D"
}

# ROUTING
# The nets that gained a load lose their wires and are routed again, as are the tie nets,
# which lost theirs.
set freed {}
if {[file exists $out/trial_freed.txt]} {
  set file [open $out/trial_freed.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of trial_freed.txt not found"
    }
    lappend freed $name
    lappend tie_nets $net
  }
  close $file
}
foreach net [concat [dict values $touched] $tie_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/trial_congestion.rpt

# The incremental detailed route can stop with DRT-1231, a pin without an access point, on a
# net that the trial did not touch but whose wires the router had to move: on run r22's
# database the scan enable of u_eng.coef_write_data[81], 72 um from group 06, stopped the
# first attempt after ten minutes. Routing again in the same session rerouted the whole
# block (21,240 violations after the first pass), so the trial stops, names the net in
# trial_freed.txt, and the next session destroys that net's wires with the touched ones.
# The make recipe runs up to six sessions; any other stop ends the trial.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/trial_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
set routed [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $routed -> pin_name]} {
    error "trial route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "trial route stopped on $pin_name, whose instance is not in the database"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getName] in $freed || [dict exists $touched [$net getName]]} {
    error "trial route stopped on $pin_name, whose net was already routed again"
  }
  set file [open $out/trial_freed.txt a]
  puts $file [$net getName]
  close $file
  close [open $out/trial_retry w]
  error "trial route stopped: $pin_name has no access point; net [$net getName] is routed again in the next session"
}
check_antennas -report_file $out/trial_antenna.rpt
global_connect

write_db $out/trial.odb
write_def $out/trial.def
write_verilog $out/trial.v
puts "trial: [dict size $touched] nets connected to spare group $group, [llength $freed] more routed again after DRT-1231"

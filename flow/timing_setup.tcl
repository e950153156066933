# TIMING SET-UP SHARED BY THE STAGES FROM THE CLOCK TREE ON

# clock: ideal before the tree is built, propagated after it on placement parasitics, routed
# on global-route parasitics.
proc timing_setup {clock} {
  # The hold buffers are slow, and the stages that repair hold free them themselves. Kept out
  # of repair, the mapped xp5 and xp67 cells could be neither swapped nor sized up: at global
  # route that left -65 ps where -3 ps was reachable.
  set_dont_use [get_lib_cells {*xp33*_ASAP7* HB* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}]

  # Clock wires are estimated on M5, where the tree runs, instead of the platform's average.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The port budgets follow the registers' mean clock arrival once the tree exists, so the
  # constraints are read with the current parasitics in place.
  set ::clock_tree_built [expr {$clock ne "ideal"}]
  if {$clock eq "propagated"} {
    estimate_parasitics -placement
  } elseif {$clock eq "routed"} {
    estimate_parasitics -global_routing
  }
  read_sdc constraints/lichen_eq_func.sdc
  if {$clock ne "ideal"} {
    set_propagated_clock [all_clocks]
  }

  # The functional constraints hold scan_en low. The flow leaves it free, so that the shift
  # paths from each scan cell to the next get their hold repaired too; sign-off times shift in a
  # mode of its own.
  unset_case_analysis [get_ports scan_en]
}

# Slack and skew summary of a stage, with its worst paths.
proc timing_report {prefix} {
  set report [open $prefix.rpt w]
  foreach corner {slow fast} {
    puts $report [format "%s setup worst slack %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    puts $report [format "%s hold worst slack %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts $report [format "setup total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "hold total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $report [format "setup failing endpoints %d" [sta::endpoint_violation_count max]]
  puts $report [format "hold failing endpoints %d" [sta::endpoint_violation_count min]]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts $report [format "standard cells %d, area %.1f um2" $cells $area]
  close $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $prefix\_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix\_hold.rpt
  report_clock_skew > $prefix\_skew.rpt
}

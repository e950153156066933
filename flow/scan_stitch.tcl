source flow/libraries.tcl
read_db $::env(BUILD)/5_1_global_place.odb

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set ring_chain $::env(RING_CHAIN)

# CLOCK DOMAINS
# Before the tree, a register's clock pin reaches its port through clock gates only.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc next_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $sink
        }
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend nets [[lindex [lmap term [$sink getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
      } else {
        return {}
      }
    }
  }
  return $found
}

# SCAN UNITS
# A synchronizer's stages go into a chain together and in order, so in shift each stage still
# feeds only the next, and no chain ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set grouped {}
set units {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} continue
  set group [list $inst]
  set stage $inst
  while {[llength [set next [next_flops $stage]]] == 1 && [llength $group] < 3} {
    set stage [lindex $next 0]
    lappend group $stage
  }
  if {[llength $group] < 2} {
    error "synchronizer [$inst getName] feeds no single next stage"
  }
  foreach stage $group {
    dict set grouped $stage 1
  }
  lappend units $group
}
foreach inst $flops {
  if {![dict exists $grouped $inst]} {
    lappend units [list $inst]
  }
}

# ORDER BY LOCATION
# Units are sorted in a serpentine over horizontal bands of the core, so that each chain covers
# one compact stretch and neighbours in a chain are neighbours on the die.
set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach unit $units {
  set location [[lindex $unit 0] getLocation]
  set row [expr {[lindex $location 1] / $band}]
  set x [lindex $location 0]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $row $x $unit]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

set domain_units [dict create clk {} ring_clk {}]
foreach entry $ordered {
  set unit [lindex $entry 2]
  dict lappend domain_units [clock_port [lindex $unit 0]] $unit
}

# CHAINS
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set result {}
  set current {}
  set done 0
  foreach unit $units {
    lappend current {*}$unit
    incr done [llength $unit]
    if {$done >= [expr {double($total) * ([llength $result] + 1) / $count}] && [llength $result] < $count - 1} {
      lappend result $current
      set current {}
    }
  }
  lappend result $current
  return $result
}
set chain_lists [split_units [dict get $domain_units clk] [expr {$chains - 1}]]
set ring_list [concat {*}[dict get $domain_units ring_clk]]
set chain_lists [linsert $chain_lists $ring_chain $ring_list]

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data.
set listing [open $::env(BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    puts $listing "$chain [$inst getName] [clock_port $inst]"
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    odb::dbInst_destroy $driver
  }
}
close $listing

set report [open $::env(BUILD)/5_2_scan_stitch.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "chain $chain: [llength [lindex $chain_lists $chain]] flops"
}
close $report
write_db $::env(BUILD)/5_2_scan_stitch.odb

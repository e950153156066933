set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# SCAN PATHS
proc scan_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Flop whose SI the net reaches through buffers, with the net on that SI.
proc next_scan_cell {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[is_tree_buffer $inst]} {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return {}
}

# Whether everything below net is buffers that end at the port.
proc port_only {net port} {
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $port} {
      return 0
    }
    set found 1
  }
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if {![is_tree_buffer $inst] || [buffer_output $inst] eq "NULL" || ![port_only [buffer_output $inst] $port]} {
      return 0
    }
    set found 1
  }
  return $found
}

# Loads to move so that the port is driven from another net. A repair buffer can drive the
# port path and logic together, so the search goes on below non-inverting buffers that are
# shared.
proc port_loads {net port} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found $bterm
    }
  }
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if {![is_tree_buffer $inst] || [buffer_output $inst] eq "NULL"} continue
    if {[port_only [buffer_output $inst] $port]} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[port_loads [buffer_output $inst] $port]
    }
  }
  return $found
}

proc scan_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[llength [set next [next_scan_cell $net]]]} {
    set inst [lindex $next 0]
    if {[lsearch -exact $members $inst] >= 0} {
      error "scan chain $chain loops at [$inst getName]"
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $members] || ![llength [port_loads $net "scan_out\[$chain\]"]]} {
    error "scan chain $chain does not reach scan_out\[$chain\]"
  }
  return $members
}

# CLOCK PATHS
# Nets from the clock port down to the flop's clock pin, through the tree's buffers and the
# clock gates.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {$net ne "NULL" && [llength $path] < 100} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} {
      return $path
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_tree_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock leaf of [$inst getName] not traced to a clock port"
}

proc clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_changes {members} {
  set count 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    if {[clock_leaf [lindex $members $i]] ne [clock_leaf [lindex $members [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

proc scan_length {members} {
  set length 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [[lindex $members $i] getLocation] x y
    lassign [[lindex $members [expr {$i - 1}]] getLocation] px py
    incr length [expr {abs($x - $px) + abs($y - $py)}]
  }
  return $length
}

# Whether the QN of one flop reaches the D of another through buffers alone.
proc feeds_data {from to} {
  set pending [list [[$from findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $to && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[is_tree_buffer $inst]} {
        lappend pending [buffer_output $inst]
      }
    }
  }
  return 0
}

# TREE ORDER
# Units are visited depth first from the clock port. At each net the flops it clocks directly
# form one group, and the group and the subtrees below are taken nearest first from the last
# flop placed, so that the chain leaves a leaf only once and moves on to a close one.
proc hop_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc entry_point {unit} {
  return [[lindex $unit 0] getLocation]
}

proc visit_tree {net} {
  set items {}
  if {[dict exists $::units_on $net]} {
    lappend items [list group $net]
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lappend items [list tree $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind item
      if {$kind eq "tree"} {
        set sum [dict get $::subtree_sum $item]
        set point [lmap value [lrange $sum 0 1] {expr {$value / [lindex $sum 2]}}]
        set item_distance [hop_distance $::position $point]
      } else {
        set item_distance [tcl::mathfunc::min {*}[lmap unit [dict get $::units_on $item] {hop_distance $::position [entry_point $unit]}]]
      }
      if {$item_distance < $best_distance} {
        set best $i
        set best_distance $item_distance
      }
    }
    lassign [lindex $items $best] kind item
    set items [lreplace $items $best $best]
    if {$kind eq "tree"} {
      visit_tree $item
      continue
    }
    set group [dict get $::units_on $item]
    while {[llength $group]} {
      set next 0
      for {set i 1} {$i < [llength $group]} {incr i} {
        if {[hop_distance $::position [entry_point [lindex $group $i]]] < [hop_distance $::position [entry_point [lindex $group $next]]]} {
          set next $i
        }
      }
      set unit [lindex $group $next]
      set group [lreplace $group $next $next]
      lappend ::order $unit
      set ::position [[lindex $unit end] getLocation]
    }
  }
}

# CHAINS AS STITCHED
set stitched {}
set flop_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [scan_members $chain]
  foreach inst $members {
    if {[dict exists $flop_chain $inst]} {
      error "[$inst getName] is on scan chains [dict get $flop_chain $inst] and $chain"
    }
    dict set flop_chain $inst $chain
  }
  lappend stitched $members
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_chain $inst]} {
    error "[$inst getName] is on no scan chain"
  }
}

# SYNCHRONIZERS
# A first stage and the stages it feeds directly, up to three, move as one unit.
set synchronizers {}
set chain_units {}
foreach members $stitched {
  set units {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    set unit [list [lindex $members $i]]
    if {[string match *first_stage* [[lindex $unit 0] getName]]} {
      while {[llength $unit] < 3 && $i + 1 < [llength $members] && [feeds_data [lindex $unit end] [lindex $members $i+1]]} {
        lappend unit [lindex $members [incr i]]
      }
      if {[llength $unit] < 2} {
        error "synchronizer [[lindex $unit 0] getName] is not followed by its next stage on its chain"
      }
      lappend synchronizers $unit
    }
    lappend units $unit
  }
  lappend chain_units $units
}

# NEW ORDER
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set units_on {}
  set children {}
  set subtree_sum {}
  set ports {}
  foreach unit [lindex $chain_units $chain] {
    set path [clock_path [lindex $unit 0]]
    foreach inst [lrange $unit 1 end] {
      clock_path $inst
    }
    lappend ports [[lindex [[lindex $path 0] getBTerms] 0] getName]
    dict lappend units_on [lindex $path end] $unit
    lassign [entry_point $unit] x y
    for {set i 0} {$i < [llength $path]} {incr i} {
      set net [lindex $path $i]
      if {$i > 0 && ([dict exists $children [lindex $path $i-1]] == 0 || [lsearch -exact [dict get $children [lindex $path $i-1]] $net] < 0)} {
        dict lappend children [lindex $path $i-1] $net
      }
      set sum [expr {[dict exists $subtree_sum $net] ? [dict get $subtree_sum $net] : {0 0 0}}]
      dict set subtree_sum $net [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}] [expr {[lindex $sum 2] + 1}]]
    }
    set root [lindex $path 0]
  }
  if {[llength [lsort -unique $ports]] != 1} {
    error "scan chain $chain shifts on [join [lsort -unique $ports] {, }]"
  }
  set order {}
  set position [[lindex $stitched $chain 0] getLocation]
  visit_tree $root
  set members [concat {*}$order]
  if {[lsort $members] ne [lsort [lindex $stitched $chain]]} {
    error "scan chain $chain would change its members"
  }
  lappend ordered $members
}

# STITCHING
# The chain head keeps the net on the first SI (scan_in port buffer and any repair buffers),
# and the path to scan_out moves from the old last QN to the new one.
set released {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set old [lindex $stitched $chain]
  set members [lindex $ordered $chain]
  if {$members eq $old} continue
  set net [[[lindex $old 0] findITerm SI] getNet]
  set tail [[[lindex $old end] findITerm QN] getNet]
  set tail_loads [port_loads $tail "scan_out\[$chain\]"]
  foreach inst $old {
    lappend released [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  foreach load $tail_loads {
    $load disconnect
    $load connect $net
  }
  lappend released $tail
}

# Nets left without loads go, with the buffers that drove them.
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver ne "" && [is_tree_buffer $driver]} {
    lappend released [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# CHECKS
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [scan_members $chain]
  if {$members ne [lindex $ordered $chain]} {
    error "scan chain $chain does not trace as ordered"
  }
  if {[llength $members] != [llength [lindex $stitched $chain]] || [lsort $members] ne [lsort [lindex $stitched $chain]]} {
    error "scan chain $chain lost or gained members"
  }
}
foreach unit $synchronizers {
  set chain [dict get $flop_chain [lindex $unit 0]]
  set start [lsearch -exact [lindex $ordered $chain] [lindex $unit 0]]
  if {[lrange [lindex $ordered $chain] $start [expr {$start + [llength $unit] - 1}]] ne $unit} {
    error "synchronizer [[lindex $unit 0] getName] split or reordered on scan chain $chain"
  }
}

# LISTING AND REPORT
set listing [open $::env(BUILD)/scan_chains.txt w]
set lines [list "generated by flow/scan_order.tcl: hops between flops on different clock leaf nets"]
set totals {0 0 0 0 0}
set microns [expr {double([$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set old [lindex $stitched $chain]
  set members [lindex $ordered $chain]
  foreach inst $members {
    puts $listing "$chain [$inst getName] [[lindex [[lindex [clock_path $inst] 0] getBTerms] 0] getName]"
  }
  set counts [list [llength $members] [leaf_changes $old] [leaf_changes $members] [scan_length $old] [scan_length $members]]
  lappend lines [format "chain %2d: %3d flops, inter-leaf hops %3d before, %3d after, hop length %5.0f um before, %5.0f um after" \
    $chain {*}[lrange $counts 0 2] [expr {[lindex $counts 3] / $microns}] [expr {[lindex $counts 4] / $microns}]]
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
}
close $listing
lappend lines [format "total: %d flops, inter-leaf hops %d before, %d after, hop length %.0f um before, %.0f um after" \
  {*}[lrange $totals 0 2] [expr {[lindex $totals 3] / $microns}] [expr {[lindex $totals 4] / $microns}]]
set report [open $::env(BUILD)/6_1_scan_order.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

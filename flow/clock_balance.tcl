# CLOCK BALANCING ACROSS GATES
# The tree builder balances each gated branch on its own, and the branches of clk came out up
# to 150 ps apart at the slow corner while each branch held its registers within about 20 ps.
# These procs measure the mean clock arrival behind every clock gate and every macro clock
# pin, and delay the early ones by a chain of clock buffers ahead of the gate or the pin.

source /opt/signoff/sdc.tcl

# Instance that a clock pin's arrival is adjusted at: the nearest clock gate upstream, or the
# macro itself, or "" for a register on the free-running tree.
proc balance_point {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# {point {mean seconds, sinks}} for one clock at one corner.
proc arrival_by_point {clock corner} {
  set points {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {![dict exists $corners $corner]} continue
    dict lappend points [balance_point [sta::sta_to_db_inst [$pin instance]]] [dict get $corners $corner]
  }
  set result {}
  dict for {point values} $points {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $point [list [expr {$sum / [llength $values]}] [llength $values]]
  }
  return $result
}

# Puts count buffers of master in front of the clock pins of inst.
proc insert_clock_delay {inst_name count master} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp {^(CLK|clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set net [[lindex $pins 0] getNet]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set lib_master [[ord::get_db] findMaster $master]
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_delay_[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create $block $lib_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $input
  }
}

# Delays every gate more than tolerance earlier than the latest gate or the free-running
# registers, and every macro more than tolerance earlier than macro_lead ahead of that. Macros
# are left slightly early because their clock-to-output is long. The target is fixed from the first measurement; a first round sized
# with a long buffer delay stays short of it, and up to two more rounds, sized by the delay per
# buffer just measured, close the rest.
proc balance_clock {clock corner master tolerance macro_lead} {
  set ::clock_delay_count [expr {[info exists ::clock_delay_count] ? $::clock_delay_count : 0}]
  set block [ord::get_db_block]
  set step 30e-12
  set added {}
  set target ""
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [arrival_by_point $clock $corner]
    if {$target eq ""} {
      set target 0.0
      dict for {point entry} $arrivals {
        if {$point ne "" && [[[$block findInst $point] getMaster] isBlock]} continue
        set target [expr {max($target, [lindex $entry 0])}]
      }
      puts [format "target arrival %.1f ps" [expr {$target * 1e12}]]
    } else {
      set delays {}
      dict for {point count} $added {
        lappend delays [expr {([lindex [dict get $arrivals $point] 0] - [dict get $before $point]) / $count}]
      }
      set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      puts [format "measured %.1f ps a buffer" [expr {$step * 1e12}]]
    }
    set before {}
    set added {}
    dict for {point entry} $arrivals {
      if {$point eq ""} continue
      set mean [lindex $entry 0]
      set goal $target
      if {[[[$block findInst $point] getMaster] isBlock]} {
        set goal [expr {$target - $macro_lead}]
      }
      set count [expr {int(floor(($goal - $mean + $tolerance / 2) / $step))}]
      if {$goal - $mean <= $tolerance || $count < 1} continue
      insert_clock_delay $point $count $master
      dict set before $point $mean
      dict set added $point $count
      puts [format "round %d: %s %.1f ps early, %d buffers" $round $point [expr {($goal - $mean) * 1e12}] $count]
    }
    if {[dict size $added] == 0} break
  }
  global_connect
}

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set passed 0

proc verdict {name ok detail} {
  global failures passed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# OUTLINE
verdict outline [expr {abs($width / $height - 1.3) < 0.01}] [format "%.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]

# STARTING UTILIZATION
# Judged on the floorplan database, before placement adds any buffer, with the measurement of
# the utilization script.
set ::utilization_measure_only 1
source scripts/utilization.tcl
if {![info exists ::env(CHECK_START_DB)] || ![file exists $::env(CHECK_START_DB)]} {
  verdict utilization 0 "no floorplan database in CHECK_START_DB"
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START_DB)
  set figures [starting_utilization [[$start_db getChip] getBlock]]
  if {[llength [dict get $figures problems]]} {
    verdict utilization 0 "cannot be computed on [file tail $::env(CHECK_START_DB)], [join [dict get $figures problems] {, }]"
  } else {
    set utilization [dict get $figures utilization]
    verdict utilization [expr {$utilization <= $utilization_target}] \
      [format "%.1f%% of the core less the keep-out in %s (%g%% allowed)" $utilization [file tail $::env(CHECK_START_DB)] $utilization_target]
  }
}

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  lappend keepout [$blockage getBBox]
}
if {[llength $keepout] != 1} {
  verdict keepout 0 "[llength $keepout] placement blockages, one expected"
} else {
  set box [lindex $keepout 0]
  set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set size_ok [expr {abs([um [$box getDX]] - 20.0) < 0.01 && abs([um [$box getDY]] - 20.0) < 0.01}]
  set place_ok [expr {abs($center_x - $width / 2) < 0.5 && abs($center_y - 0.4 * $height) < 0.5}]
  verdict keepout_place [expr {$size_ok && $place_ok}] [format "%.2f x %.2f um centred at %.2f, %.2f" [um [$box getDX]] [um [$box getDY]] $center_x $center_y]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $box]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 2]"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
      lappend blocked [[$shape getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5} {expr {$layer in $blocked ? [continue] : $layer}}]
  verdict keepout_routing [expr {[llength $missing] == 0}] "routing blockages on [lsort $blocked], missing [llength $missing]: $missing"

  set metal {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level >= 1 && $level <= 5 && [overlaps $shape $box]} {
          lappend metal "[$net getName] [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  verdict keepout_metal [expr {[llength $metal] == 0}] "[llength $metal] supply shapes on M1-M5 inside"
}

# PIN SIDES
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  set want [expr {[string match smp_* $name] ? "west" : [string match llr_* $name] ? "east" : [$bterm getSigType] in {POWER GROUND} ? $side : "south"}]
  if {$side ne $want} {
    lappend wrong "$name $side"
  }
  incr counted
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$counted ports, [llength $wrong] on the wrong side [lrange $wrong 0 3]"

# MACROS
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {$macros == 9 && [llength $turned] == 0}] "$macros macros, [llength $turned] not in R0 or MY $turned"

# ROUTING LAYERS
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high "pin [$bterm getName] [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high "supply [$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high "wire [$net getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $high] == 0}] "[llength $high] shapes above M7 [lrange $high 0 2]"

# THRESHOLD FLAVOURS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$share <= 32.0}] [format "%d of %d cells SLVT, %.1f%% (32%% allowed)" $slvt $cells $share]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return undriven
  }
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      return undriven
    }
    set gate [$driver getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
    if {$net eq "NULL"} {
      return undriven
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    return undriven
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Repair may put buffers or inverters on a scan net, so the next scan input or the scan_out
# port is searched through them, breadth first.
proc chain_step {net chain} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set further {}
    foreach candidate $frontier {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list "" $candidate]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $candidate]
        }
      }
      foreach iterm [$candidate getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set frontier $further
  }
  return [list "" $net]
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set seen 0
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  while {$net ne "NULL"} {
    lassign [chain_step $net $chain] next net
    if {$next eq ""} break
    dict set domains [clock_port $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$length > $flops} break
  }
  incr seen $length
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$length == 0 || [$out getNet] ne $net} {
    lappend chain_faults "chain $chain does not reach scan_out"
  } elseif {[dict keys $domains] ne [list $want]} {
    lappend chain_faults "chain $chain clocks [dict keys $domains]"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
}
if {$seen != $flops} {
  lappend chain_faults "$seen of $flops scan flops on chains"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] "$flops scan flops in 16 chains, [llength $chain_faults] faults [lrange $chain_faults 0 2]"

puts "$passed passed, [llength $failures] failed"
if {![info exists ::check_keep_running] && [llength $failures]} {
  exit 1
}

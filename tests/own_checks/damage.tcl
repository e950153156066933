read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
set output $::env(DAMAGED)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan flops of a chain in order, from its scan_in port through SI and QN, past repair buffers.
proc chain_flops {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set next ""
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && $next eq ""} {incr depth} {
      set further {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend further [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set frontier $further
    }
    if {$next eq ""} {
      error "chain $chain ends after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc tie_low_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [[$inst findITerm L] getNet]
    }
  }
  error "no tie-low cell"
}

# DAMAGE
switch $fault {
  scan_cut {
    set flop [lindex [chain_flops 3 100] end]
    [$flop findITerm SI] disconnect
  }
  scan_tied {
    set flop [lindex [chain_flops 5 1] 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [tie_low_net]
  }
  scan_skip {
    lassign [lrange [chain_flops 9 51] end-1 end] skipped next
    set si [$next findITerm SI]
    $si disconnect
    $si connect [[$skipped findITerm SI] getNet]
  }
  reset_unknown {
    set driver [driver_of [[$block findBTerm llr_valid] getNet]]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  }
  slvt_over {
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      # spare cells are dont_touch and keep their master
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_R$} $name -> stem] && ![regexp {^(SDF|ICG|TAP|FILLER|DECAP)} $name] && [incr count] % 5 < 3} {
        set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
        }
      }
    }
  }
  keepout_lost {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
  }
  utilization_over {
    # One scan flop more for every ten standard cells, unplaced.
    set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [incr count] % 10 == 0} {
        odb::dbInst_create $block $flop extra_flop_$count
      }
    }
  }
  spares_lost {
    # The floorplan as it stood before spare cells: every spare cell and tie net removed.
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d\d_} [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^spare_\d\d_} [$net getName]] && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  clock_late {
    # Twelve hold buffers go in front of one flop's clock pin, at the flop.
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
      }
    }
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    lassign [$flop getLocation] x y
    for {set stage 0} {$stage < 12} {incr stage} {
      set buffer [odb::dbInst_create $block $master late_clock_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block late_clock_net_$stage]
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
  }
  clock_cut {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
  }
  ring_clock_lost {
    [$block findBTerm ring_clk] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}

if {[string match *.v $output]} {
  write_verilog $output
} else {
  write_db $output
}
puts "DAMAGED $fault"

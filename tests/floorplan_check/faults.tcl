read_db $::env(CHECK_DB)
unset ::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

# DAMAGE
set keepout [[lindex [$block getBlockages] 0] getBBox]
switch $fault {
  outline {
    set side [[$block getDieArea] xMax]
    $block setDieArea [odb::Rect square 0 0 $side $side]
  }
  utilization {
    # A copy of the floorplan, with unplaced scan flops added until it stands at 55%.
    set ::utilization_measure_only 1
    source scripts/utilization.tcl
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(CHECK_START_DB)
    set start_block [[$start_db getChip] getBlock]
    set figures [starting_utilization $start_block]
    set flop [$start_db findMaster SDFHx1_ASAP7_75t_R]
    set start_dbu [$start_block getDbUnitsPerMicron]
    set flop_area [expr {double([$flop getWidth]) * [$flop getHeight] / ($start_dbu * $start_dbu)}]
    set free_area [expr {[dict get $figures core_area] - [dict get $figures keepout_area]}]
    set extra [expr {int(ceil((55.0 - [dict get $figures utilization]) / 100 * $free_area / $flop_area))}]
    for {set count 0} {$count < $extra} {incr count} {
      odb::dbInst_create $start_block $flop extra_flop_$count
    }
    set damaged [file tempfile damaged_path /tmp/floorplan_fault.odb]
    close $damaged
    odb::write_db $start_db $damaged_path
    set ::env(CHECK_START_DB) $damaged_path
    puts [format "DAMAGED utilization: %d scan flops added, %.1f%%" $extra [dict get [starting_utilization $start_block] utilization]]
  }
  keepout_place {
    odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
    odb::dbBlockage_create $block 0 0 40000 40000
  }
  keepout_cells {
    [first_inst NAND2x1*] setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
  }
  keepout_routing {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  keepout_metal {
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M2] [$keepout xMin] [$keepout yMin] [$keepout xMax] [expr {[$keepout yMin] + 72}] STRIPE
  }
  pin_sides {
    set pin [lindex [[$block findBTerm {smp_data[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$block findBTerm {smp_data[0]}]]
    set top [[$block getDieArea] yMax]
    odb::dbBox_create $pin $layer 100000 [expr {$top - 48}] 100048 $top
    $pin setPlacementStatus PLACED
  }
  macro_orientation {
    set macro [first_inst fakeram7_64x256]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
  }
  routing_layers {
    set pin [odb::dbBPin_create [$block findBTerm clk]]
    odb::dbBox_create $pin [$tech findLayer M8] 0 0 800 800
  }
  slvt_share {
    # Spare cells are dont_touch, and ODB refuses to swap them.
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} continue
      if {[regexp {^(.*)_ASAP7_75t_R$} $name -> stem] && ![string match SDF* $name] && [incr count] % 3} {
        set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
        }
      }
    }
  }
  scan_chains {
    set flop [first_inst SDFH*]
    [$flop findITerm SI] disconnect
  }
}

# CHECK
set ::check_keep_running 1
source scripts/check_floorplan.tcl
if {[info exists damaged_path]} {
  file delete $damaged_path
}
if {$fault ni $failures} {
  puts "MISSED $fault"
  exit 1
}
puts "CAUGHT $fault"

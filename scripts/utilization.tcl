source flow/spares.tcl

# MEASUREMENT
# Returns the figures of a floorplan block as a dict, with the reasons it cannot be judged in
# problems. The floorplan check sources this file for the measurement alone.
proc starting_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]

  # Cell and macro area
  # Fillers and decaps only fill the gaps; taps count as cells.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} {
      incr spares
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  # Free core area
  # The keep-out is the placement blockage of the floorplan; its part inside the core is taken off.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set blockages [$block getBlockages]
  set keepout_area 0.0
  foreach blockage $blockages {
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set keepout_area [expr {$keepout_area + double($width) * $height / ($dbu * $dbu)}]
    }
  }

  set problems {}
  if {$core_area <= 0} {
    lappend problems "no core area"
  }
  if {$cells == 0} {
    lappend problems "no standard cells"
  }
  if {[llength $blockages] != 1} {
    lappend problems "[llength $blockages] placement blockages where the keep-out should be one"
  }

  # Spare cells
  # The spare groups count in the starting figure, so a floorplan without all of them is no
  # basis for it.
  set spares_expected [expr {$::spare_groups * [llength $::spare_kinds] / 3}]
  if {$spares != $spares_expected} {
    lappend problems "$spares spare cells where the floorplan should hold $spares_expected"
  }

  set figures [dict create core_area $core_area keepout_area $keepout_area cells $cells cell_area $cell_area \
    spares $spares macro_area $macro_area problems $problems]
  if {[llength $problems] == 0} {
    dict set figures utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
    dict set figures whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  }
  return $figures
}

# STARTING TARGET
set utilization_target 54.0
if {[info exists ::utilization_measure_only]} return

# FLOORPLAN DATABASE
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "UTILIZATION FAIL: no database in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set figures [starting_utilization [ord::get_db_block]]
if {[llength [dict get $figures problems]]} {
  puts "UTILIZATION FAIL: cannot be computed, [join [dict get $figures problems] {, }]"
  exit 1
}
dict with figures {
  puts [format "core %.1f um2, keep-out %.1f um2, standard cells %d with %.1f um2 (%d spare cells), macros %.1f um2" $core_area $keepout_area $cells $cell_area $spares $macro_area]
  puts [format "whole core %.1f%%" $whole]
}

# The database is the floorplan, before placement adds any buffer.
set utilization [dict get $figures utilization]
set verdict [expr {$utilization <= $utilization_target ? "PASS" : "FAIL"}]
puts [format "UTILIZATION %s: %.1f%% of the core less the keep-out, target %g%%" $verdict $utilization $utilization_target]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

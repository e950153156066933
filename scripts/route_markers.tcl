proc fail {message} {
  puts "ROUTE MARKERS FAIL: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  fail "no database in CHECK_DB"
}
if {[file size $::env(CHECK_DB)] == 0} {
  fail "$::env(CHECK_DB) is empty"
}
if {![info exists ::env(MARKERS)] || ![file isfile $::env(MARKERS)]} {
  fail "no marker report in MARKERS"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq "" || [llength [$block getInsts]] == 0} {
  fail "$::env(CHECK_DB) holds no placed block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GEOMETRY
# Boxes are lists {xmin ymin xmax ymax} in database units.
proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc bloat {box distance} {
  lassign $box xmin ymin xmax ymax
  list [expr {$xmin - $distance}] [expr {$ymin - $distance}] [expr {$xmax + $distance}] [expr {$ymax + $distance}]
}

proc overlaps {box other} {
  lassign $box xmin ymin xmax ymax
  lassign $other left bottom right top
  expr {$xmin <= $right && $xmax >= $left && $ymin <= $top && $ymax >= $bottom}
}

# A box is near an outline when, grown by the distance, it reaches the outline from either side.
proc near_outline {box outline distance} {
  set grown [bloat $box $distance]
  lassign $grown xmin ymin xmax ymax
  lassign $outline left bottom right top
  set inside [expr {$xmin > $left && $xmax < $right && $ymin > $bottom && $ymax < $top}]
  expr {[overlaps $grown $outline] && !$inside}
}

set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  fail "[llength $blockages] placement blockages where the keep-out should be one"
}
set keepout [box_of [[lindex $blockages 0] getBBox]]
set keepout_margin [expr {2 * $dbu}]
set macro_margin [expr {3 * $dbu}]

# MACRO PIN SIDES
# The pin side is the instance side that every signal pin touches, taken from the placed pin
# shapes of the master, so it holds for any orientation.
set macros {}
set pin_edges {}
set pin_sides {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [box_of [$inst getBBox]]
  lassign $outline left bottom right top
  lappend macros $outline
  set sides {west east south north}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    lassign [box_of [$iterm getBBox]] xmin ymin xmax ymax
    set touched {}
    if {$xmin == $left} {lappend touched west}
    if {$xmax == $right} {lappend touched east}
    if {$ymin == $bottom} {lappend touched south}
    if {$ymax == $top} {lappend touched north}
    set sides [lmap side $sides {if {$side ni $touched} continue; set side}]
  }
  if {$pins == 0 || [llength $sides] != 1} {
    fail "no single pin side on [$inst getName] ([$inst getOrient], sides touched by every pin: $sides)"
  }
  switch [lindex $sides 0] {
    west {set edge [list $left $bottom $left $top]}
    east {set edge [list $right $bottom $right $top]}
    south {set edge [list $left $bottom $right $bottom]}
    north {set edge [list $left $top $right $top]}
  }
  lappend pin_edges [bloat $edge $macro_margin]
  lappend pin_sides [format "%-40s %-4s %s" [$inst getName] [$inst getOrient] [lindex $sides 0]]
}
if {[llength $macros] == 0} {
  fail "no macros in $::env(CHECK_DB)"
}

# BANK CHANNEL
foreach bank {a b} {
  set inst [$block findInst u_bfly.u_coef.u_bank_$bank.u_macro]
  if {$inst eq "NULL"} {
    fail "no instance u_bfly.u_coef.u_bank_$bank.u_macro"
  }
  set bank_box($bank) [box_of [$inst getBBox]]
}
lassign $bank_box(a) a_left a_bottom a_right a_top
lassign $bank_box(b) b_left b_bottom b_right b_top
set channel [list [expr {min($a_right, $b_right)}] [expr {max($a_bottom, $b_bottom)}] \
  [expr {max($a_left, $b_left)}] [expr {min($a_top, $b_top)}]]
lassign $channel left bottom right top
if {$right <= $left || $top <= $bottom} {
  fail "the coefficient banks leave no channel between them"
}

# REGIONS
# First match wins, in this order. Macro interiors beyond the edge bands, the keep-out centre
# and the core margin fall to the standard-cell rows.
set regions {"keep-out edge" "macro pin edge" "bank channel" "other macro edge" "standard-cell rows"}

proc region_of {box} {
  global keepout keepout_margin pin_edges channel macros macro_margin
  if {[near_outline $box $keepout $keepout_margin]} {
    return "keep-out edge"
  }
  foreach edge $pin_edges {
    if {[overlaps $box $edge]} {
      return "macro pin edge"
    }
  }
  if {[overlaps $box $channel]} {
    return "bank channel"
  }
  foreach outline $macros {
    if {[near_outline $box $outline $macro_margin]} {
      return "other macro edge"
    }
  }
  return "standard-cell rows"
}

# REGION AREAS
# The die is cut at every region boundary, and each piece takes the region of its centre.
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
set outlines [list [bloat $keepout $keepout_margin] [bloat $keepout -$keepout_margin] $channel {*}$pin_edges]
foreach outline $macros {
  lappend outlines [bloat $outline $macro_margin] [bloat $outline -$macro_margin]
}
foreach outline $outlines {
  lassign $outline xmin ymin xmax ymax
  lappend xs $xmin $xmax
  lappend ys $ymin $ymax
}
set xs [lmap x [lsort -integer -unique $xs] {if {$x < [$die xMin] || $x > [$die xMax]} continue; set x}]
set ys [lmap y [lsort -integer -unique $ys] {if {$y < [$die yMin] || $y > [$die yMax]} continue; set y}]
foreach region $regions {
  set area($region) 0.0
}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set region [region_of [list $x $y $x $y]]
    set area($region) [expr {$area($region) + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  }
}

# CELLS UNDER MARKERS
# Standard cells are indexed by row and 2 um bin, so each marker's centre finds the cell under
# it. Fillers and decaps count as no cell.
set bin [expr {2 * $dbu}]
set cell_classes {"xp sizes" "scan flops" "buffers" "other logic" "taps" "no cell"}
foreach class $cell_classes {
  set class_area($class) 0.0
}
proc cell_class {name} {
  if {[regexp {^(FILLER|DECAP)} $name]} {return "no cell"}
  if {[string match TAPCELL* $name]} {return taps}
  if {[string match SDF* $name]} {return "scan flops"}
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {return buffers}
  if {[string match *xp* $name]} {return "xp sizes"}
  return "other logic"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set class [cell_class [$master getName]]
  lassign [box_of [$inst getBBox]] xmin ymin xmax ymax
  set class_area($class) [expr {$class_area($class) + double($xmax - $xmin) * ($ymax - $ymin) / ($dbu * $dbu)}]
  for {set x [expr {$xmin / $bin}]} {$x <= $xmax / $bin} {incr x} {
    lappend cell_index($ymin,$x) [list $xmin $xmax $ymax $class]
  }
}
set row_bottoms [lsort -integer -unique [lmap key [array names cell_index] {lindex [split $key ,] 0}]]

proc class_at {x y} {
  global cell_index row_bottoms bin
  foreach bottom $row_bottoms {
    if {$bottom > $y} break
    if {![info exists cell_index($bottom,[expr {$x / $bin}])]} continue
    foreach entry $cell_index($bottom,[expr {$x / $bin}]) {
      lassign $entry xmin xmax top class
      if {$x >= $xmin && $x < $xmax && $y < $top} {
        return $class
      }
    }
  }
  return "no cell"
}

# MARKER REPORT
# Each marker is a type line, a source line, an optional comment line and a box line.
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set box_pattern "^\\s*bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)\\s*$"
set stream [open $::env(MARKERS)]
set line_number 0
set expect type
set markers {}
while {[gets $stream line] >= 0} {
  incr line_number
  switch $expect {
    type {
      if {[regexp {^\s*violation type: (.+?)\s*$} $line -> type]} {
        set expect srcs
        continue
      }
    }
    srcs {
      if {[regexp {^\s*srcs:} $line]} {
        set expect bbox
        continue
      }
    }
    bbox {
      if {[regexp {^\s*comment:} $line]} {
        continue
      }
      if {[regexp $box_pattern $line -> xmin ymin xmax ymax layer]} {
        set box [lmap value [list $xmin $ymin $xmax $ymax] {expr {round($value * $dbu)}}]
        lassign $box x0 y0 x1 y1
        lappend markers [list $type $layer [region_of $box] [class_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
        set expect type
        continue
      }
    }
  }
  close $stream
  fail "$::env(MARKERS) line $line_number cannot be parsed after [llength $markers] markers: $line"
}
close $stream
if {$expect ne "type"} {
  fail "$::env(MARKERS) ends inside a marker after [llength $markers] markers"
}

# COUNTS
set types {}
set layers {}
foreach region $regions {
  set count($region) 0
}
foreach class $cell_classes {
  set under($class) 0
}
foreach marker $markers {
  lassign $marker type layer region class
  incr count($region)
  incr under($class)
  incr by_type($region,$type)
  incr by_layer($region,$layer)
  lappend types $type
  lappend layers $layer
}
set types [lsort -unique $types]
set layers [lsort -dictionary -unique $layers]
set total [llength $markers]

# REPORT
proc cross_table {title keys counts} {
  global regions
  upvar $counts table
  set width [tcl::mathfunc::max 18 {*}[lmap key $keys {string length $key}]]
  puts ""
  set header [format "%-*s" $width $title]
  foreach region $regions {
    append header [format " %18s" $region]
  }
  puts $header
  foreach key $keys {
    set row [format "%-*s" $width $key]
    foreach region $regions {
      set value 0
      if {[info exists table($region,$key)]} {
        set value $table($region,$key)
      }
      append row [format " %18d" $value]
    }
    puts $row
  }
}

puts "Route marker regions, generated by scripts/route_markers.tcl"
puts "database $::env(CHECK_DB)"
puts "markers  $::env(MARKERS)"
# The router's report keeps at most 10000 markers of each violation type, so a count below the
# log's can be that cut-off rather than a parse loss.
puts "markers parsed $total, to compare with Number of violations (DRT-0199) of the same iteration"
puts ""
puts "macro pin sides"
foreach side $pin_sides {
  puts "  $side"
}

puts ""
puts [format "%-18s %8s %7s" region markers share]
foreach region $regions {
  set share [expr {$total ? 100.0 * $count($region) / $total : 0.0}]
  puts [format "%-18s %8d %6.1f%%" $region $count($region) $share]
}
puts [format "%-18s %8d" total $total]

cross_table "violation type" $types by_type
cross_table layer $layers by_layer

puts ""
puts [format "%-18s %10s %8s %12s" region "area um2" markers "per um2"]
foreach region $regions {
  set density [expr {$area($region) > 0 ? $count($region) / $area($region) : 0.0}]
  puts [format "%-18s %10.1f %8d %12.4f" $region $area($region) $count($region) $density]
}
puts [format "%-18s %10.1f" die [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]

puts ""
puts [format "%-18s %10s %8s %12s" "cell under centre" "area um2" markers "per um2"]
foreach class $cell_classes {
  set density [expr {$class_area($class) > 0 ? $under($class) / $class_area($class) : 0.0}]
  puts [format "%-18s %10.1f %8d %12.4f" $class $class_area($class) $under($class) $density]
}

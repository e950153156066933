if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "SLVT SHARE FAIL: no database in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 32.0

# CELL COUNT
# Taps, fillers and decaps carry no logic and are left out, as are the macros.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT SHARE FAIL: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT SHARE %s: %d of %d standard cells SLVT, %.2f%% (limit %.0f%%)" $verdict $slvt $cells $share $limit]
if {$verdict eq "FAIL"} {
  exit 1
}

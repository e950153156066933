source flow/libraries.tcl
read_verilog $::env(BUILD)/synth.v
link_design lichen_eq

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

# SCAN FLOPS
# OpenROAD's scan_replace fails on this kit, so each DFFHQN is rebuilt as its SDFH twin under
# the same name. Both have only QN, so the functional connections carry over pin for pin.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_R$} $master -> strength]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_R]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr replaced
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
set report [open $::env(BUILD)/2_scan.rpt w]
puts $report "scan flops: $replaced"
puts $report "plain flops left: $left"
close $report
if {$left > 0} {
  error "$left flops have no scan twin"
}

write_db $::env(BUILD)/2_scan.odb
write_verilog $::env(BUILD)/2_scan.v

source flow/libraries.tcl
source flow/timing_setup.tcl
read_db $::env(BUILD)/7_1_global_route.odb
timing_setup propagated

# FILL
# Filler and decoupling cells close every row before the router runs, so that their shapes are
# routed around rather than added under finished wires.
# Each threshold flavour needs fillers of its own implant.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on M2 to M7 (set_routing_layers in the timing set-up); M8 and M9 belong to the
# chip grid. The keep-out's M1 to M5 obstruction is in the database, so the router leaves it
# clear.
# Every iteration's markers are written, the first pass to 7_2_route_drc.rpt-0.rpt, because
# the -drc_report_iter_step option never reports the first pass.
set_debug_level DRT report 1
detailed_route -output_drc $::env(BUILD)/7_2_route_drc.rpt -output_maze $::env(BUILD)/7_2_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(BUILD)/7_2_antenna.rpt

write_db $::env(BUILD)/7_2_detail_route.odb

source flow/libraries.tcl
source flow/timing_setup.tcl
read_db $::env(BUILD)/7_1_global_route.odb
timing_setup propagated

# FILL
# Filler and decoupling cells close every row before the router runs, so that their shapes are
# routed around rather than added under finished wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on M2 to M7; M8 and M9 belong to the chip grid. The keep-out's M1 to M5
# obstruction is in the database, so the router leaves it clear.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(BUILD)/7_2_route_drc.rpt -output_maze $::env(BUILD)/7_2_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(BUILD)/7_2_antenna.rpt

write_db $::env(BUILD)/7_2_detail_route.odb

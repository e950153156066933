source flow/libraries.tcl
source flow/timing_setup.tcl
source flow/clock_balance.tcl
read_db $::env(BUILD)/5_3_detail_place.odb
timing_setup ideal

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# BUFx12 at the root and the larger buffers in the trunk, with a buffer at least every 40 um
# of trunk. Wires are estimated on M5, where the trunk runs. The builder puts the clock gates
# and the macros on a tree of their own, and by default groups up to four of them within
# 94 um under one leaf buffer: those leaf nets ran 100 um and more, and clocked one coefficient
# bank 60 ps late and the two pins of one register file 100 ps apart. Each gate or macro now
# gets a leaf buffer beside it. Register leaves are held to 16 sinks within 25 um.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -distance_between_buffers 40 -repair_clock_nets \
  -macro_clustering_size 2 -macro_clustering_max_diameter 10 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25

# FAR SINKS
# The builder can join a lone register to a leaf far away: in run r16 the LLR valid flop hung
# 80 um from its leaf buffer and saw 92 ps of clock slew at TT, against 60. A register more
# than 40 um from its leaf buffer moves to a copy of that buffer, driven from the same net
# and placed halfway, so that its arrival stays level with the leaf's (on r16's placement:
# 22 ps of slew at SS on estimates instead of 81, 53 with the copy beside the leaf buffer).
# A buffer beside the flop instead made it 69 ps late.
set block [ord::get_db_block]
set far_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set far_sinks 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_far_$far_sinks]
    $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_far_net_$far_sinks]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    incr far_sinks
  }
}
puts "far clock sinks moved to a buffer of their own: $far_sinks"

# BALANCE ACROSS GATES AND LEAVES
timing_setup propagated
balance_clock clk slow BUFx6f_ASAP7_75t_R 10e-12 10e-12
detailed_placement

# SCAN ORDER ALONG THE TREE
source flow/scan_order.tcl

# TIMING REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now: the
# constraints are read again with the tree built, then setup and hold are repaired at both
# corners. The hold buffers are allowed only here and later.
timing_setup propagated
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
timing_report $::env(BUILD)/6_1_cts
write_db $::env(BUILD)/6_1_cts.odb

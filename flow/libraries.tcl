# KIT WARNINGS
# The kit Liberty has timing groups on output ports, its fast RVT library lacks a few XOR arcs of
# the slow one, and each macro library is read for both corners.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# PHYSICAL VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# TIMING VIEWS
# Both corners are loaded: setup is repaired at the slow one and hold at both.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# CELLS KEPT OUT OF REPAIR
# The weak xp cells and the hold buffers are slow: a cloned HB4xp67 alone took 138 ps of a
# placed path. Hold repair after the clock tree is the only place for the HB cells.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* HB* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}]

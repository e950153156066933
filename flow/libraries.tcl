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

# KIT WARNINGS
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# ONE CORNER
# Each timing view is written in a session with only its own corner loaded: with both, the fast
# view took the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb

# CONSTRAINTS
# The view leaves out the ports' driving cells, which write_timing_model would otherwise count
# into every arc; the integrating level supplies its own drivers.
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/lichen_eq_func.sdc
read_spef $::env(BUILD)/final.spef

# VIEWS
file mkdir $::env(BUILD)/views
write_timing_model -library_name lichen_eq_$corner $::env(BUILD)/views/lichen_eq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/lichen_eq.lef
}

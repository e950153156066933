yosys -import

set out $::env(OUT_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}
set macro_liberty {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_liberty -liberty $lib
}

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)

# RTL
# Assertions stay in the simulation only. Macros and kit cells come from their Liberty.
set blackboxes {}
foreach macro $::env(MACROS) {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top lichen_eq \
  -I $::env(RTL_INC) {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top lichen_eq

# UNIT HIERARCHY
# The units stay separate modules until the cells are counted, and everything below them is
# flattened into them.
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 $unit\$*
}

# KEPT REGISTERS
# A register marked keep in the RTL is a deliberate copy that splits a fanout. Its flops carry
# the attribute too, or the first merge of equal cells would fold the copies together again.
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$dff %i

# FLOP ARRAYS
# Register arrays are mapped to flops before coarse synthesis, so each flop keeps its
# element's name (x_delay[3][16]). Mapped later, after memory_share has joined the read ports
# into one wide port, the flops took flat names (x_delay[0][100]) that equivalence can't match.
memory_collect
memory_map

# COARSE SYNTHESIS
# Booth multipliers and Kogge-Stone carry chains: ripple adders and plain array multipliers
# missed the clock by about 0.35 ns more in the engine's complex multiplier.
synth -top lichen_eq -flatten -noabc -booth -run :fine

# GENERIC MAPPING
synth -top lichen_eq -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete {t:$print}

# REGISTER NAMES
# Each flop is named after the bit that it drives, so equivalence can match registers.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# LOGIC
# ABC sees every output loaded with SYNTH_LOAD fF.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load $::env(SYNTH_LOAD)"
close $constraints
abc -D $::env(SYNTH_CLOCK_PS) {*}$liberty {*}$dont_use -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# CELL NAMES
# Mapped cells get names inside their unit, so that flattening prefixes them with the unit's
# instance (u_eng.cell_12) and area and power can be split by unit.
yosys rename -enumerate -pattern cell_% t:*_ASAP7_75t_*

# UNIT REPORT
tee -o $out/synth_units.txt stat -top lichen_eq {*}$liberty {*}$macro_liberty

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty {*}$macro_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

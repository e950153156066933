`verilator_config
lint_off -rule UNUSEDPARAM -file "*leq_pkg.sv"
lint_off -rule DECLFILENAME -file "*icg_cell.sv"

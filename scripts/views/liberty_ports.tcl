read_liberty -max $::env(CHECK_LATE)
read_liberty -min $::env(CHECK_EARLY)
read_verilog $::env(CHECK_WRAPPER)
link_design lichen_eq_top
read_sdc $::env(CHECK_BUDGETS)
foreach port [get_ports *] {
  puts [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}

# Threshold swaps on the extracted wires of the repaired top's route
#
# Reads the database that top_eco_routed.tcl routed and the wires that it extracted from
# it, swaps the cells of the setup paths that miss (top_swap.tcl), and writes the result
# as 5_6_eco_swap.odb, which then stands in for the flow's 5_route.odb. No wire moves and
# nothing is extracted here, so the router's patches stay in the database. The log ends
# with "top_eco_swap: done" only when every step ran.

source $::env(SCRIPTS_DIR)/load.tcl
set swap_start [clock seconds]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/5_eco_routed.spef
if { ![file exists $spef] } {
  puts "top_eco_swap: no extracted wires of the repaired top's route at $spef"
  exit 1
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]

proc swap_report { label } {
  puts "top_eco_swap: $label, [expr { ([clock seconds] - $::swap_start) / 60 }] min in"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top_eco_swap: %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %6.1f ps TNS %8.1f ps" \
      $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  unset_case_analysis [get_ports scan_en]
  puts [format "top_eco_swap: hold WNS with scan_en free %6.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "top_eco_swap: slew violators %d, capacitance violators %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

swap_report "before, extracted parasitics of the route, functional mode"
source [file join [file dirname [file normalize [info script]]] top_swap.tcl]
swap_rounds top_eco_swap
swap_report "after the threshold swaps"

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_swap.odb
# scan_en stays free in the written constraints, as the flow leaves it
unset_case_analysis [get_ports scan_en]
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_swap.sdc
puts "top_eco_swap: done in [expr { ([clock seconds] - $swap_start) / 60 }] min"

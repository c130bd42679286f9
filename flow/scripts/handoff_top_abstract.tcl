# one corner per session, as for the slice's views
foreach name {TOP_ODB TOP_SPEF TOP_SDC TOP_LIBS ABSTRACT_CORNER ABSTRACT_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff_top_abstract: $name is not set"
  }
}
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "shp_top" } {
  error "handoff_top_abstract: $::env(TOP_ODB) holds [$block getName], not shp_top"
}

# The SDC picks its reference registers by their clock arrival, so the routed wires are
# read before it and the tree is propagated while it is read, as in sign-off.
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
report_clock_latency -clock clk -digits 1

set view $::env(ABSTRACT_DIR)/shp_top_$corner.lib
write_timing_model -library_name shp_top_$corner -cell_name shp_top $view
source [file join [file dirname [file normalize [info script]]] view_input_checks.tcl]
view_input_checks $view handoff_top_abstract
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/shp_top.lef
}

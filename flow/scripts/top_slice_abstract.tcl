# one corner per session: with several corners loaded, write_timing_model gives
# every view the slow clock-to-output, which hides hold at the top
foreach name {SLICE_ODB SLICE_SDC SLICE_LIBS ABSTRACT_CORNER ABSTRACT_DIR PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "top_slice_abstract: $name is not set"
  }
}
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)

foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "shp_slice" } {
  error "top_slice_abstract: $::env(SLICE_ODB) holds [$block getName], not shp_slice"
}

# The view must not carry the clock port's driving cell into every arc, nor the
# budget loads into the pin capacitance, since the top times its own drivers and
# wires. The slice constraints are read with both commands turned into no-ops.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command { args } [list puts "top_slice_abstract: $command skipped"]
}
# A slice with its clock tree is timed with the tree propagated, so that the arcs and
# the clock tree paths of the view count from the clk pin, as the top's tree needs.
set tree 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
read_sdc $::env(SLICE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne "" } {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if { $tree } {
  set_propagated_clock [all_clocks]
  report_clock_latency -clock clk -digits 1
} else {
  puts "top_slice_abstract: no clock tree in [file tail $::env(SLICE_ODB)], the clock stays ideal"
}

set view $::env(ABSTRACT_DIR)/shp_slice_$corner.lib
write_timing_model -library_name shp_slice_$corner -cell_name shp_slice $view

source [file join [file dirname [file normalize [info script]]] view_input_checks.tcl]
view_input_checks $view top_slice_abstract
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/shp_slice.lef
}

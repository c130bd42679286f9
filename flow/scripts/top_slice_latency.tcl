foreach name {SLICE_ODB SLICE_SDC SLICE_LIBS LATENCY_CORNER LATENCY_FILE PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "top_slice_latency: $name is not set"
  }
}

foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

set tree 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree 1
    break
  }
}
if { !$tree } {
  set file [open $::env(LATENCY_FILE) w]
  puts $file 0.0
  close $file
  puts "top_slice_latency: no clock tree in [file tail $::env(SLICE_ODB)], latency 0"
  exit
}

# as for the views, without the clock port's driving cell and the budget loads
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command { args } { }
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { ![info exists ::env(SLICE_SPEF)] || ![file isfile $::env(SLICE_SPEF)] } {
  error "top_slice_latency: the slice with its tree has no SPEF"
}
read_spef $::env(SLICE_SPEF)
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# The slice's budgets count from the mean arrival at its registers, so the top balances
# against that mean. The views' clock tree paths run to the SRAMs' clock pins as well,
# and their longest (511 ps at SS on the slice of the 24 um table channel) is no measure
# of the registers.
set mean [mean_clock_arrival clk]
set file [open $::env(LATENCY_FILE) w]
puts $file [format %.1f $mean]
close $file
puts [format "top_slice_latency: %s, mean clock arrival at the slice's registers %.1f ps" \
  $::env(LATENCY_CORNER) $mean]

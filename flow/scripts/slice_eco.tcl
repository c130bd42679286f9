source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Placement estimates first, so that the repair estimates the nets it changes, and the
# extracted wires over them for every other net.
proc eco_parasitics { spef } {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report { label } {
  puts "slice_eco: $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The routed wires are extracted in a session of their own ahead of this one
# (slice_eco_extract.tcl).
eco_parasitics [file join $::env(RESULTS_DIR) 5_eco_before.spef]

# cells as routed
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] slice_route_grt.tcl]
global_route -start_incremental


set_case_analysis 0 [get_ports scan_en]
eco_report "before, extracted parasitics, functional mode"

# The whole detailed route at the end of the ECO moves wires that the repairs read. On
# release 1.0 it took setup from -17.5 ps after the repair to -47.3 ps, and hold at an
# SRAM input from the margin of 10 ps to -1.5 ps at FF, so the ECO repairs setup to a
# margin of 20 ps and the SRAM inputs' hold to 20 ps.
set ::eco_setup_margin 20.0
set ::slice_sram_hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 10 }]
source [file join [file dirname [file normalize [info script]]] slice_eco_clock.tcl]

# Slew and capacitance are repaired on the extracted wires with the margins that the
# global route repair could not carry. Setup is repaired with scan_en low, hold with it
# free so that the shift paths into SI are covered.
# The route after this repair moves the wires of the nets it changes. With a slew margin
# of 10% the routed slice of commit 309e1e2 kept 102 pins over the limit at SS (0.61 ns
# at worst, on nets whose new wires ran round the SRAM columns), so the margin is 30%.
repair_design -slew_margin 30 -cap_margin 10
# Buffers taken out by the setup repair stopped the incremental route with GRT-0703 (no
# segment at the pin), so the repair sizes, swaps and buffers only.
repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup,swap,buffer"
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [file normalize [info script]]] slice_sram_hold.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# inputs of the registers on the ECO's clock buffers
# Their clock nets are new and stand on placement estimates until the route, which took
# the drain queue registers behind the clock sink buffers of release 1.0's slice from the
# margin of 10 ps to -9.5 ps at FF. Their data and scan inputs get delay buffers to a
# margin of 30 ps, as far as their setup slack allows.
set moved_inputs {}
foreach clock_pin $::eco_clock_moved {
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if { [regexp {/(D|SI)$} [get_full_name $pin]] } {
      lappend moved_inputs $pin
    }
  }
}
set moved_hold_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set plan {}
  foreach pin $moved_inputs {
    set hold [get_property $pin slack_min]
    if { ![string is double -strict $hold] || $hold >= 30.0 } {
      continue
    }
    set count [expr { int(ceil((30.0 - $hold) / 10.0)) }]
    set setup [get_property $pin slack_max]
    if { [string is double -strict $setup] } {
      set count [expr { min($count, max(0, int(floor(($setup - 20.0) / 20.0)))) }]
    }
    if { $count > 0 } {
      lappend plan $pin $count
    }
  }
  foreach { pin count } $plan {
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_name eco_clock_hold -net_name eco_clock_hold_net
    }
    incr moved_hold_buffers $count
  }
  if { ![llength $plan] } {
    break
  }
}
puts "slice_eco: $moved_hold_buffers delay buffers at the inputs of [llength $::eco_clock_moved] registers on new clock buffers"

# The outputs get 15 ps more hold margin than the rest. Sign-off read the outputs of
# the slice of commit 309e1e2 13 ps worse than this repair did (-9.1 ps at FF against
# +3.9 ps), and a margin that large on every path would add buffers across the slice.
# Hold into the registers and SRAMs is set false for this repair alone and given back
# afterwards with the same lists.
set macros [get_cells * -filter "ref_name =~ fake*"]
set inside [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]]
# Taking the exception back also takes the constraint file's own hold exceptions that it
# overlaps (rst_n into the reset register's SETN in the slice of commit 3322f28), so those
# are applied again from a copy written before, and the two copies must then agree.
proc sdc_exceptions { file_name } {
  set file [open $file_name]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text " " text
  set commands {}
  foreach line [split $text "\n"] {
    if { [regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line] } {
      lappend commands $line
    }
  }
  return $commands
}
set exceptions_before $::env(RESULTS_DIR)/5_eco_exceptions_before.sdc
set exceptions_after $::env(RESULTS_DIR)/5_eco_exceptions_after.sdc
write_sdc -no_timestamp $exceptions_before
set_false_path -hold -to $inside
puts [format "slice_eco: worst output hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 15 }]
unset_path_exceptions -hold -to $inside
foreach command [sdc_exceptions $exceptions_before] {
  eval $command
}
write_sdc -no_timestamp $exceptions_after
if { [lsort [sdc_exceptions $exceptions_before]] ne [lsort [sdc_exceptions $exceptions_after]] } {
  error "slice_eco: the exceptions after the output hold repair differ from those before it"
}
set_case_analysis 0 [get_ports scan_en]

# slew and capacitance of the nets that the hold repairs lengthened
repair_design -slew_margin 30 -cap_margin 10

# loads over the limit on the routed wires
# The resizer plans its buffers on straight Steiner wires, so it leaves nets whose routed
# wire runs round an SRAM, and it may not size the SDF flops that drive many of them. A
# slow driver gets a buffer at its side for the loads over 85% of the limit, and a fast
# driver on a slow wire gets it beside the load nearest their centre.
set slew_threshold [expr { 0.85 * [sta::max_slew_check_limit] }]
set slow_loads {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_threshold } {
    dict lappend slow_loads [get_nets -of_objects $pin] $pin
  }
}

proc pin_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set slew_buffers 0
dict for { net loads } $slow_loads {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    puts "slice_eco: [llength $loads] slow loads on [get_full_name $net], which no single cell drives, left as they are"
    continue
  }
  set driver_slew [get_property $driver slew_max]
  set worst 0
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    set worst [expr { max($worst, [get_property $load slew_max]) }]
    lassign [pin_location $load] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  if { $driver_slew >= 0.5 * $worst } {
    set side driver
    set location [pin_location $driver]
    set buffer_cell BUFx12f_ASAP7_75t_R
  } else {
    set side loads
    set x_centre [expr { $x_sum / [llength $loads] }]
    set y_centre [expr { $y_sum / [llength $loads] }]
    set nearest ""
    foreach load $loads {
      lassign [pin_location $load] x y
      set distance [expr { abs($x - $x_centre) + abs($y - $y_centre) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set location [list $x $y]
      }
    }
    set buffer_cell BUFx6f_ASAP7_75t_R
  }
  puts [format "slice_eco: %s by the %s of %s, %d loads up to %.1f ps, driver %.1f ps" \
    $buffer_cell $side [get_full_name $net] [llength $loads] $worst $driver_slew]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location -buffer_name slew_buffer
  incr slew_buffers
}
puts "slice_eco: $slew_buffers buffers for loads over [format %.0f $slew_threshold] ps"

# hold of the paths that the slew buffers made faster
# The slew buffers go in after the hold repairs, and on release 1.0's slice the worst
# hold after legalization was -17.2 ps with them.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
eco_report "repaired, changed nets on placement estimates, functional mode"

# Only new and resized cells move in legalization.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed_master($name)] || $routed_master($name) ne [[$inst getMaster] getName] } {
    lappend moved $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "slice_eco: [llength $moved] cells new or resized"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement
eco_report "after legalization, changed nets on placement estimates, functional mode"

# Every signal wire is taken off and the slice is routed again on its guides. A route of
# the changed nets alone stopped on DRT-1231 at flops that the ECO left alone, and two
# restarts in the same session left 152 violations (slice of commit e158385), while its
# passes took as long as those of a whole route.
set signal_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr signal_wires
  }
}
puts "slice_eco: wires taken off $signal_wires nets"
set_case_analysis 0 [get_ports scan_en]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the router's patches
# (16,427 M2 minimum-area misses in a sign-off run of a database written after it).
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
# scan_en stays free in the written constraints, as the flow leaves it
unset_case_analysis [get_ports scan_en]
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set_case_analysis 0 [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_eco_after.spef]
write_spef $spef
eco_parasitics $spef
eco_report "after, extracted parasitics, functional mode"

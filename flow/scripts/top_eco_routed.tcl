# Repair of the routed top on its extracted wires
#
# The ECO (top_eco.tcl) repairs on placement estimates of the nets that it changes and
# then routes every signal net again, so that sign-off reads wires that no repair has
# seen. This session reads the ECO's routed database with the wires that the ECO
# extracted from it, and mends what those wires miss:
# - setup at SS, by swapping the cells of the failing paths to their SLVT twins
#   (top_swap.tcl), which keep their place and pins;
# - clock slew, by moving a leaf buffer that stands far from its sinks to their centre;
# - data slew, by a buffer half way between a fast driver and a load at the end of a long
#   wire.
# The top is then routed again on its guides, and the swap session (top_eco_swap.tcl)
# swaps again on the extracted wires of that route. This session writes
# 5_5_eco_routed.odb and its extracted wires, and its log ends with
# "top_eco_routed: done" only when every step ran.

source $::env(SCRIPTS_DIR)/load.tcl
set routed_start [clock seconds]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Placement estimates first, so that the nets this stage changes are estimated, and the
# extracted wires over them for every other net. The SDC is read once the wires are in,
# as in the ECO, and the SPEF once more after it for the loads that the SDC sets.
proc routed_parasitics { spef } {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set spef $::env(RESULTS_DIR)/5_eco_after.spef
if { ![file exists $spef] } {
  puts "top_eco_routed: no extracted wires of the ECO's route at $spef"
  exit 1
}
routed_parasitics $spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]

proc routed_report { label } {
  puts "top_eco_routed: $label, [expr { ([clock seconds] - $::routed_start) / 60 }] min in"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top_eco_routed: %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %6.1f ps TNS %8.1f ps" \
      $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  # hold with scan_en free, so that the shift paths into SI count too
  unset_case_analysis [get_ports scan_en]
  puts [format "top_eco_routed: hold WNS with scan_en free %6.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_case_analysis 0 [get_ports scan_en]
  set clock_worst 0
  set clock_pin ""
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $clock_worst } {
      set clock_worst $slew
      set clock_pin [get_full_name $pin]
    }
  }
  puts [format "top_eco_routed: worst register clock pin slew %.1f ps at %s" $clock_worst $clock_pin]
  puts [format "top_eco_routed: slew violators %d, capacitance violators %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

proc routed_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc routed_centre { pins } {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    lassign [routed_location $pin] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  return [list [expr { $x_sum / [llength $pins] }] [expr { $y_sum / [llength $pins] }]]
}

routed_report "before, extracted parasitics of the ECO's route, functional mode"

# Setup: threshold swaps on the ECO's wires (top_swap.tcl)
source [file join [file dirname [file normalize [info script]]] top_swap.tcl]
swap_rounds top_eco_routed
routed_report "after the threshold swaps"

# cells as routed after the swaps, whose places and masters the later steps compare with
array set routed_cell {}
foreach inst [$block getInsts] {
  set routed_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
# Clock nets that this stage routes again run on M4 to M7, for which the platform's layer
# values give 12 to 20 ohm/um against 36 to 46 ohm/um on M2 and M3. The setting reaches
# only the nets that the incremental route takes up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# The swaps and the fill's removal leave nets marked for estimation, and insert_buffer
# stops on such a state (EST-0104), so the parasitics are set up again: estimates, and
# the extracted wires over them, which the swaps did not move.
routed_parasitics $spef

# Data slew
# These buffers go in ahead of the clock moves, since insert_buffer stops with EST-0104
# (inconsistent parasitics state) once a cell has been moved by hand.
# A load at the end of a long wire from a fast driver reads a slow edge. On the top of
# commit adbf722 the input of one of the ECO's own slew buffers on the cfg_enable
# broadcast stood 181 um east of its driver and read 415 ps at SS (at most 320). Loads
# over 85% of the limit on a net whose driver's own slew is under half theirs get a
# buffer half way between the driver and their centre.
unset_case_analysis [get_ports scan_en]
set slew_threshold [expr { 0.85 * [sta::max_slew_check_limit] }]
set slow_loads {}
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] eq "input" && ![sta::is_clock $pin] } {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $slew_threshold } {
      set net_object [get_nets -of_objects $pin]
      dict set slow_nets [get_full_name $net_object] $net_object
      dict lappend slow_loads [get_full_name $net_object] $pin
    }
  }
}
set slew_buffers 0
dict for { net loads } $slow_loads {
  set driver [get_pins -of_objects [dict get $slow_nets $net] -filter "direction == output"]
  set worst [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
  if { [llength $driver] != 1 } {
    puts [format "top_eco_routed: %d loads on %s up to %.1f ps, which no single cell drives, left as they are" \
      [llength $loads] $net $worst]
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if { $driver_slew >= 0.5 * $worst } {
    puts [format "top_eco_routed: %d loads on %s up to %.1f ps with a slow driver (%.1f ps), left to the ECO" \
      [llength $loads] $net $worst $driver_slew]
    continue
  }
  lassign [routed_centre $loads] x y
  lassign [routed_location $driver] x_driver y_driver
  set location [list [expr { ($x + $x_driver) / 2 }] [expr { ($y + $y_driver) / 2 }]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
    -location $location -buffer_name routed_slew_buffer -net_name routed_slew_net
  puts [format "top_eco_routed: BUFx12f half way on %s, %d loads up to %.1f ps, driver %.1f ps, at (%.1f, %.1f)" \
    $net [llength $loads] $worst $driver_slew {*}$location]
  incr slew_buffers
}
puts "top_eco_routed: $slew_buffers buffers for data loads over [format %.0f $slew_threshold] ps"
set_case_analysis 0 [get_ports scan_en]

# Clock slew
# A leaf buffer of the tree that stands far from its sinks drives them over a long wire.
# On the top of commit adbf722 the leaf buffer of one ingress row clock stood at the west
# edge beside the row's three other leaf buffers, 55 um north of its 11 sinks, and those
# sinks read 94.5 ps at TT in sign-off (at most 60) on 16.3 fF and 3.3 kohm of wire on M2
# and M3. Each leaf net with register clock pins over 54 ps at SS (90% of the limit) has
# its driver moved to the centre of its sinks when it stands more than 10 um from it, so
# that the long wire runs ahead of the buffer, on M4 and above, and the buffer drives its
# sinks over a short one. A driver that stands by its sinks gets a buffer beside the
# slow pins instead, as in the slice's ECO.
set routed_clock_threshold 54.0
set slow_sinks {}
set slow_clock_nets {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if { [string is double -strict $slew] && $slew > $routed_clock_threshold } {
    set net_object [get_nets -of_objects $pin]
    dict set slow_clock_nets [get_full_name $net_object] $net_object
    dict lappend slow_sinks [get_full_name $net_object] $pin
  }
}
set clock_moves 0
set clock_buffers 0
dict for { net pins } $slow_sinks {
  set net_object [dict get $slow_clock_nets $net]
  set driver [get_pins -of_objects $net_object -filter "direction == output"]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
  if { [llength $driver] != 1 } {
    puts "top_eco_routed: clock net $net has [llength $driver] drivers"
    exit 1
  }
  set loads [get_pins -of_objects $net_object -filter "direction == input"]
  lassign [routed_centre $loads] x y
  lassign [routed_location $driver] x_driver y_driver
  set distance [expr { abs($x - $x_driver) + abs($y - $y_driver) }]
  set dbinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if { $distance > 10.0 && [regexp {^BUF} [[$dbinst getMaster] getName]] } {
    set master [$dbinst getMaster]
    $dbinst setLocation [expr { [ord::microns_to_dbu $x] - [$master getWidth] / 2 }] \
      [expr { [ord::microns_to_dbu $y] - [$master getHeight] / 2 }]
    $dbinst setPlacementStatus PLACED
    puts [format "top_eco_routed: clock driver %s moved %.1f um to the centre of its %d loads (%.1f, %.1f),\
      %d sinks up to %.1f ps" [$dbinst getName] $distance [llength $loads] $x $y [llength $pins] $worst]
    incr clock_moves
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [routed_centre $pins] -buffer_name clock_sink_buffer -net_name clock_sink_net
    puts [format "top_eco_routed: clock sink buffer on %s for %d pins up to %.1f ps" $net [llength $pins] $worst]
    incr clock_buffers
  }
}
puts "top_eco_routed: $clock_moves clock drivers moved, $clock_buffers clock sink buffers,\
  for register clock pins over $routed_clock_threshold ps at SS"

# Only the moved and new cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed_cell($name)] || [lindex $routed_cell($name) 1] ne [$inst getLocation] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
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
# the nets of every cell that is new or stands elsewhere than as routed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed_cell($name)] || [lindex $routed_cell($name) 1] ne [$inst getLocation] } {
    lappend changed $inst
  }
}
set changed_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "top_eco_routed: [llength $changed] cells new or moved, on [dict size $changed_nets] nets"
routed_report "after the clock and slew changes, new nets on placement estimates and moved cells' nets on their old wires"

# hold at the moved clock sinks and the new buffers' loads
unset_case_analysis [get_ports scan_en]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]
if { $hold_worst < 0 } {
  puts [format "top_eco_routed: hold misses by %.1f ps after the changes, which this stage does not repair" $hold_worst]
  exit 1
}

if { [info exists ::env(ROUTED_DRY_RUN)] && $::env(ROUTED_DRY_RUN) } {
  puts "top_eco_routed: dry run ends before the route"
  exit 0
}

# Every signal wire is taken off and the whole top is routed again on the guides in the
# database, which the incremental global route renews only for the changed nets, as in
# the ECO. A detailed route of the changed nets alone on the ECO's routed database began
# with 712 spacing violations on M1 and M2 that its first two passes did not clear, and
# stopped at the start of its third pass on DRT-1231 at the scan enable pin of a
# register that no step had touched (runs record Top repair on the ECO's routed wires).
# The threshold swaps do not move a wire, so the same guides give the same route where
# nothing changed, and the swap session that follows (top_eco_swap.tcl) reads the new
# wires.
set signal_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr signal_wires
  }
}
puts "top_eco_routed: wires taken off $signal_wires nets"
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_routed.rpt
set drc_report $::env(REPORTS_DIR)/5_5_eco_routed_drc.rpt
detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
unset_case_analysis [get_ports scan_en]
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_routed.sdc
set_case_analysis 0 [get_ports scan_en]

set drc_count 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $file]]
  close $file
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_routed.spef
write_spef $spef
routed_parasitics $spef
set_case_analysis 0 [get_ports scan_en]
routed_report "after, extracted parasitics, functional mode"
foreach { net } [dict keys $changed_nets] {
  puts "top_eco_routed: changed net $net"
}
puts "top_eco_routed: detailed route violations $drc_count"
puts "top_eco_routed: done in [expr { ([clock seconds] - $routed_start) / 60 }] min"

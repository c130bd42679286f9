source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]

# The project's SDC is read in place of the route stage's copy, whose port delays keep
# the reference register chosen after the clock tree. Sign-off reads the SDC afresh and
# counts the port budgets from the mean arrival of the routed tree, so the SDC is read
# only once the routed parasitics are in. A reference pin, once set, cannot be replaced.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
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
  puts "top_eco: $label, [expr { ([clock seconds] - $::eco_start) / 60 }] min in"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top_eco: %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %6.1f ps TNS %8.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts [format "top_eco: slew violators %d, capacitance violators %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

# The routed wires are extracted in a session of their own ahead of this one. An
# extraction in this session left the detailed router with 715,605 violations a tenth of
# the way into its first pass on the top of commit 6d355f0, against 4,568 for the same
# changes without it, since the extraction drops the router's patches from the database.
set spef $::env(RESULTS_DIR)/5_eco_before.spef
eco_parasitics $spef
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(TOP_SDC)
# the loads that the SDC sets count only once the SPEF is read again
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
eco_report "before, extracted parasitics, functional mode"

# cells as routed
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Slew and capacitance with scan_en free, since a constant net gets no slew. The hold
# buffers of the global route stage went in after its slew repair, and the routes
# after it put some of them over 130 um from their drivers.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10

# setup, with scan_en low as in the functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer,clone"
puts [format "top_eco: setup repaired, worst setup %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Hold margins by start of path
# Paths from the inputs and from the slices get more margin than the rest, since
# sign-off missed hold on them on earlier routed tops (ring_in at -12.6 ps on commit
# 7963dc0, the slices' outputs at -76.0 ps on commit 36cb32d). Each endpoint short of
# its margin gets delay buffers sized from its slack, in rounds, as at global route. An
# endpoint takes only as many buffers as its setup slack allows.
proc port_hold_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

proc eco_hold_rounds { endpoints margin } {
  set step 10.0
  set setup_margin 20.0
  set setup_step 20.0
  set buffers 0
  for { set round 0 } { $round < 4 } { incr round } {
    set plan {}
    set short 0
    set held 0
    foreach name $endpoints {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if { ![string is double -strict $hold] || $hold >= $margin } {
        continue
      }
      incr short
      set count [expr { int(ceil(($margin - $hold) / $step)) }]
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] } {
        set room [expr { max(0, int(floor(($setup - $setup_margin) / $setup_step))) }]
        if { $room < $count } {
          set count $room
          incr held
        }
      }
      if { $count > 0 } {
        lappend plan $name $count
      }
    }
    foreach { name count } $plan {
      set pin [get_pins $name]
      for { set i 0 } { $i < $count } { incr i } {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
          -buffer_name eco_hold -net_name eco_hold_wire
      }
      incr buffers $count
    }
    puts "top_eco: hold margin $margin ps, round $round, $short of [llength $endpoints] endpoints short,\
      $held held back by setup, $buffers buffers"
    if { ![llength $plan] } {
      break
    }
  }
  return $buffers
}

unset_case_analysis [get_ports scan_en]
set port_endpoints {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    lappend port_endpoints {*}[port_hold_loads $net]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend port_endpoints {*}[port_hold_loads $net]
    }
  }
}
set eco_hold_buffers [eco_hold_rounds [lsort -unique $port_endpoints] 15.0]

# every endpoint, the scan paths into SI included
repair_timing -hold -hold_margin 5 -setup_margin 10
set_case_analysis 0 [get_ports scan_en]
puts [format "top_eco: hold repaired, %d port and slice buffers, worst setup %.1f ps, worst hold %.1f ps" \
  $eco_hold_buffers [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# slew and capacitance of the nets that the hold buffers lengthened
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10

# loads over the limit on the routed wires
# The resizer plans its buffers on straight Steiner wires, so it leaves nets whose routed
# wire detours, and it sees no limit at the slices' inputs, whose views carry none. A slow
# driver gets a buffer at its side for the loads over 85% of the limit, and a fast driver
# on a slow wire gets it beside the load nearest their centre.
# Pins of the clock network are left to the tree, since a buffer there moves the latency
# that the tree stage balanced.
set slew_threshold [expr { 0.85 * [sta::max_slew_check_limit] }]
set slow_loads {}
set clock_loads 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_threshold } {
    if { [sta::is_clock $pin] } {
      incr clock_loads
    } else {
      dict lappend slow_loads [get_nets -of_objects $pin] $pin
    }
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
    puts "top_eco: [llength $loads] slow loads on [get_full_name $net], which no single cell drives, left as they are"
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
  puts [format "top_eco: %s by the %s of %s, %d loads up to %.1f ps, driver %.1f ps" \
    $buffer_cell $side [get_full_name $net] [llength $loads] $worst $driver_slew]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location -buffer_name slew_buffer
  incr slew_buffers
}
puts "top_eco: $slew_buffers buffers for loads over [format %.0f $slew_threshold] ps,\
  $clock_loads clock pins over it left to the tree"
set_case_analysis 0 [get_ports scan_en]

# The first setup repair stops short on the dealer's slot registers of slot 2, which
# see clk 49 ps before the dealer registers that start their paths at SS, net of the
# reconvergence pessimism. A second one from its result gained 5.0 ps there on the top
# of commit 6d355f0.
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer,clone"
puts [format "top_eco: setup repaired again, worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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
puts "top_eco: [llength $moved] cells new or resized"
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

eco_report "after legalization, changed nets on placement estimates"

# Every signal wire is taken off and the whole top is routed again on the guides in the
# database, which the incremental global route renews only for the nets that changed. A
# route of the changed nets alone stopped on DRT-1231 at pins of nets that the ECO left
# alone (top of commit 6d355f0), and each of its passes took as long as one of a whole
# route.
set signal_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr signal_wires
  }
}
puts "top_eco: wires taken off $signal_wires nets"
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
# scan_en stays free in the written constraints, as the flow leaves it
unset_case_analysis [get_ports scan_en]
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
set_case_analysis 0 [get_ports scan_en]

set drc_count 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $file]]
  close $file
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_after.spef
write_spef $spef
eco_parasitics $spef
set_case_analysis 0 [get_ports scan_en]
eco_report "after, extracted parasitics, functional mode"
puts "top_eco: detailed route violations $drc_count"
puts "top_eco: done in [expr { ([clock seconds] - $eco_start) / 60 }] min"

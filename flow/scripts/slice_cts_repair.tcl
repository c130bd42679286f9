# Timing repair after the clock tree, in place of the flow's own. The port budgets count
# from the mean clock arrival at the registers, which exists only now, while the SDC of
# the flow holds the figures of the ideal clock and charges the insertion delay to every
# port. The project's SDC is read again with the tree built, so that each port delay
# takes its register nearest the mean arrival as reference.
set ::clock_tree_built 1

# SRAM clock pins on buffers of their own
# Each pin gets a buffer next to it, fed from the net that feeds the nearest register
# leaf below the pin's own root. Hung on that leaf directly, the output SRAMs' pins were
# 35 to 43 um from its driver and arrived late enough with global-route wires to miss
# hold by 317 ps at their write data.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SLICE_MACRO_HALO)]
set index 0
foreach entry $::slice_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nets [list [$block findNet $root_name]]
  set best ""
  set best_distance 0
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_flops 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        set next [[[$load getInst] findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      } elseif { [string match *DF* [$master getName]] } {
        set drives_flops 1
      }
    }
    if { !$drives_flops } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
          set leaf_driver [$driver getInst]
        }
      }
    }
  }
  if { $best eq "" } {
    error "slice_cts_repair: no register leaf below $root_name for $inst_name/$pin_name"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  if { $feed eq "NULL" } {
    error "slice_cts_repair: leaf driver [$leaf_driver getName] has no input net"
  }

  # buffer just outside the macro's halo, on the pin's side
  set master [$leaf_driver getMaster]
  set bbox [$macro getBBox]
  if { $pin_x - [$bbox xMin] < [$bbox xMax] - $pin_x } {
    set x [expr { [$bbox xMin] - $halo - [$master getWidth] }]
  } else {
    set x [expr { [$bbox xMax] + $halo }]
  }
  set y [expr { min($pin_y, [$bbox yMax] - [$master getHeight]) }]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "slice_cts_repair: %s/%s on %s (%s) from %s, beside the leaf %s %.1f um away" $inst_name $pin_name \
    [$buffer getName] [$master getName] [$feed getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with scan_en low, as in the functional mode, so that its tree to
# the clock gates' SE pins is not taken as a path of the 943 ps clock. Hold is
# repaired with scan_en free, so that the shift paths into SI are repaired too.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# the stages after this one time the functional mode
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# supplies of the cells that repair added
global_connect

estimate_parasitics -placement
puts "slice timing after the clock tree, project SDC, estimated parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

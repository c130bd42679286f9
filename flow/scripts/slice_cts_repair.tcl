# Timing repair after the clock tree, in place of the flow's own. The port budgets count
# from the mean clock arrival at the registers, which exists only now, while the SDC of
# the flow holds the figures of the ideal clock and charges the insertion delay to every
# port. The project's SDC is read again with the tree built, so that each port delay
# takes its register nearest the mean arrival as reference.
set ::clock_tree_built 1

# SRAM clock pins onto the nearest leaf of the register tree below their own net
set block [ord::get_db_block]
foreach entry $::slice_sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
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
        }
      }
    }
  }
  if { $best eq "" } {
    error "slice_cts_repair: no register leaf below $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "slice_cts_repair: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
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

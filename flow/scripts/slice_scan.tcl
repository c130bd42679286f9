set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "slice_scan: port scan_en has no net"
}

# SI tied low until the chains are stitched after global placement
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_port] connect $tie_net

# DFFHQNx* to SDFHx* of the same drive and threshold
# swapMaster refuses masters with more pins, so each flop is made anew under its own name.
# The preset reset register (DFFASRHQN) stays outside the chains.
set swapped {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> drive]} continue
  set scan_master [$db findMaster SDFH$drive]
  if {$scan_master eq "NULL"} {
    error "slice_scan: no SDFH$drive for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  dict incr swapped [$scan_master getName]
}

# one tie cell for each SI, as the floorplan does for the netlist's own ties
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

# nothing but scan flops, clock gates and the reset register may hold state
set reset_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    if {![string match u_reset_stage/* [$inst getName]]} {
      error "slice_scan: [$inst getName] is a $master_name outside the reset register"
    }
    incr reset_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "slice_scan: [$inst getName] is a $master_name, which has no place in the scan plan"
  }
}
if {$reset_flops != 1} {
  error "slice_scan: $reset_flops reset register flops, not 1"
}
dict for {master count} $swapped {
  puts "slice scan: $count flops now $master, SE on scan_en, SI tied low"
}
puts "slice scan: reset register left out of the chains"

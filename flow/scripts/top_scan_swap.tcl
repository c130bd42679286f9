# Run alone on the synthesized database, before any SDC is read: each flop is
# created again under its own name, and a constraint read earlier would keep the
# deleted instance. The SDC is read later by name and finds the scan flops.
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net eq "NULL" } {
  error "top_scan_swap: port scan_en has no net"
}

# SI is tied low until the top's chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] top_scan_tie_low]
set tie_net [odb::dbNet_create $block top_scan_tie_low]
[$tie findITerm $tie_port] connect $tie_net

# DFFHQNx* to SDFHx* of the same drive and threshold
# swapMaster refuses a master with more pins. The reset synchronizers and the column
# stages (DFFASRHQN) stay outside the chains.
set swapped {}
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQN(x\d+_ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> variant] } {
    continue
  }
  set scan_master [$db findMaster SDFH$variant]
  if { $scan_master eq "NULL" } {
    error "top_scan_swap: no SDFH$variant for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_old"
  set flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net
  [$flop findITerm SI] connect $tie_net
  dict incr swapped [$scan_master getName]
}

# one tie cell per SI, as the floorplan does for the netlist's own ties
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

# state only in scan flops, clock gates and the preset flops of shp_reset
set reset_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFFASRHQN* $master_name] } {
    if { ![string match u_reset.*sync* [$inst getName]] && ![string match u_reset.g_column*.u_stage.* [$inst getName]] } {
      error "top_scan_swap: [$inst getName] is a $master_name outside the reset synchronizers and column stages"
    }
    incr reset_flops
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    error "top_scan_swap: [$inst getName] is a $master_name, which no scan chain can take"
  }
}
dict for {master count} $swapped {
  puts "top_scan_swap: $count flops now $master, SE on scan_en, SI tied low"
}
puts "top_scan_swap: $reset_flops reset flops left out of the chains"
write_db $::env(TOP_LAYOUT)

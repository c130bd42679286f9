# Four scan chains stitched by location on the placed slice, ahead of the clock tree so
# that hold repair sees the shift paths. The flops are taken in a serpentine over bands
# of the rows and cut into four chains of equal length. SI of each flop takes QN of the
# one before it, so the shift data is inverted at every stage.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set band [ord::microns_to_dbu 4.32]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend flops [list $row $key $inst]
  }
}
if { [llength $flops] < $chains } {
  error "slice_scan_chains: only [llength $flops] scan flops"
}
# lsort is stable, so sorting by x and then by band leaves x in order within a band
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# the tie cell on a net and the net itself go once nothing else uses them
proc release_tie { net } {
  if { $net eq "NULL" } {
    return
  }
  set others {}
  foreach iterm [$net getITerms] {
    if { ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend others $iterm
    }
  }
  if { [llength $others] || [llength [$net getBTerms]] } {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc connect_si { flop net } {
  set si [$flop findITerm SI]
  set old [$si getNet]
  $si disconnect
  $si connect $net
  release_tie $old
}

set total [llength $flops]
set record [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $total / $chains }]
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if { $in_term eq "NULL" || $out_term eq "NULL" } {
    error "slice_scan_chains: no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set in_net [$in_term getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }

  # scan_in reaches the chain's first flop through a buffer at the pin
  set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set in_buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  lassign [$in_term getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  $in_buffer setLocation $pin_x [expr { max($pin_y, [$core yMin]) }]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $in_buffered
  connect_si [lindex $flops $first] $in_buffered

  for { set i [expr { $first + 1 }] } { $i <= $last } { incr i } {
    set previous [lindex $flops [expr { $i - 1 }]]
    set qn_net [[$previous findITerm QN] getNet]
    if { $qn_net eq "NULL" } {
      set qn_net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
      [$previous findITerm QN] connect $qn_net
    }
    connect_si [lindex $flops $i] $qn_net
  }

  # the chain's last QN reaches scan_out through a buffer, in place of the tie cell
  set tail [lindex $flops $last]
  set tail_net [[$tail findITerm QN] getNet]
  if { $tail_net eq "NULL" } {
    set tail_net [odb::dbNet_create $block "[$tail getName]_scan_qn"]
    [$tail findITerm QN] connect $tail_net
  }
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  if { [llength [$out_net getITerms]] } {
    error "slice_scan_chains: scan_out\[$chain\] is driven by more than its tie cell"
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
  lassign [$tail getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tail_net
  [$buffer findITerm Y] connect $out_net
  puts [format "slice_scan_chains: chain %d, %d flops, %s to %s" $chain [expr { $last - $first + 1 }] \
    [[lindex $flops $first] getName] [$tail getName]]
  puts $record "$chain [expr { $last - $first + 1 }]"
}
close $record
global_connect

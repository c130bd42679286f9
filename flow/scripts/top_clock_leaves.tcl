# Leaf buffers to their sinks
# The tree builder places a buffer at its branch point, and a point over a slice is
# legalized into the nearest channel, so a leaf can drive its registers in the spine
# from a channel over 100 um away (142 clock pins over the slew limit at TT on the top of
# commit 2af1cf2). Every buffer that drives registers alone moves to the centre of its
# registers, and the parent net takes the long wire.
set leaf_block [ord::get_db_block]
set leaf_moves 0
set leaf_saved 0
foreach inst [$leaf_block getInsts] {
  if { ![string match clkbuf* [$inst getName]] || [$inst isFixed] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [[$load getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK" } {
      set registers_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { !$registers_only || [llength $xs] == 0 } {
    continue
  }
  set centre_x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set centre_y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  lassign [$output getAvgXY] found old_x old_y
  set before 0
  set after 0
  foreach x $xs y $ys {
    set before [expr { max($before, abs($x - $old_x) + abs($y - $old_y)) }]
    set after [expr { max($after, abs($x - $centre_x) + abs($y - $centre_y)) }]
  }
  if { $before - $after < [ord::microns_to_dbu 10] } {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr { $centre_x - [$master getWidth] / 2 }] [expr { $centre_y - [$master getHeight] / 2 }]
  incr leaf_moves
  set leaf_saved [expr { max($leaf_saved, $before - $after) }]
}
puts [format "top_clock_leaves: %d leaf buffers moved to their registers, up to %.1f um nearer" \
  $leaf_moves [ord::dbu_to_microns $leaf_saved]]

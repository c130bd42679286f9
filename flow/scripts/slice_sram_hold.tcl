# Hold at the SRAM inputs, on branches of their own
# Every SRAM input needs 50 ps of hold at every corner. The resizer's hold repair puts
# its delay at the first driver along the path whose loads miss hold, mostly the
# launching register or a gate that also feeds other endpoints, so that the delay
# lengthens their setup paths too. On the clean rebuild of commit 7963dc0, 4,239 of 6,815
# hold buffers at the tree served SRAM pins, 2,224 of them on shared logic (runs record
# Slice clock branches, hold at the SRAM inputs and scan order by leaf). Each SRAM input
# that misses hold therefore gets a buffer of its own beside the pin (sram_holdN) where its
# net has other loads, and the repair then runs with every other net held, so that it can
# only lengthen the nets between those buffers and the pins.
set block [ord::get_db_block]
set hold_cell BUFx2_ASAP7_75t_R
# The ECO asks for more (slice_eco.tcl).
set hold_margin [expr { [info exists ::slice_sram_hold_margin] ? $::slice_sram_hold_margin : $::env(HOLD_SLACK_MARGIN) }]

set branch_nets {}
set branches 0
set serial 0
set missing 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $hold_margin } {
      continue
    }
    incr missing
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 1 || [llength [$net getBTerms]] } {
      lassign [$iterm getAvgXY] found x y
      set outward [expr { $x - [$box xMin] < [$box xMax] - $x ? -1 : 1 }]
      set x [expr { $x + $outward * [ord::microns_to_dbu 2.5] }]
      # the ECO runs this again, after the tree stage's own
      while { [$block findInst sram_hold$serial] ne "NULL" } {
        incr serial
      }
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_hold$serial -net_name sram_hold_net$serial
      incr branches
      set net [$iterm getNet]
    }
    dict set branch_nets [$net getName] $net
  }
}
puts "slice_sram_hold: $missing SRAM inputs miss hold by the margin, $branches given a branch of their own"

# only the branch nets are open to the repair
set held {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && ![dict exists $branch_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set flow_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $hold_margin
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $flow_hold_margin
foreach net $held {
  $net setDoNotTouch 0
}

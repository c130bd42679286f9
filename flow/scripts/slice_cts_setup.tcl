# The tree builder puts the SRAM clock pins on a macro tree of their own, which with
# global-route wires arrived up to 340 ps after the registers (runs record Slice clock
# tree, routing and first sign-off run). The pins are taken off the clock net here and
# hung on the register tree's nearest leaf after it is built.
set block [ord::get_db_block]
set ::slice_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    lappend ::slice_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "slice_cts_setup: [llength $::slice_sram_clock_pins] SRAM clock pins taken off the tree"
if { [llength $::slice_sram_clock_pins] != 12 } {
  error "slice_cts_setup: expected 12 SRAM clock pins"
}

# scan ties off ahead of the tree
# The chains are stitched after the tree is built, by leaf. Cells deleted after the tree
# builder leave the resizer's list of drivers stale, and its next repair crashed in
# RepairDesign::repairDriver (signal 11), so the tie cells that hold SI low and drive
# scan_out go here, and SI and scan_out stay undriven until the chains are stitched.
set scan_ties 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "NULL" || $output eq "" } {
    continue
  }
  set scan_only 1
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "SI"
         || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]) } {
      set scan_only 0
    }
  }
  foreach bterm [$output getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      set scan_only 0
    }
  }
  if { !$scan_only } {
    continue
  }
  odb::dbInst_destroy $inst
  if { ![llength [$output getBTerms]] } {
    odb::dbNet_destroy $output
  }
  incr scan_ties
}
puts "slice_cts_setup: $scan_ties scan tie cells taken off"

# clock gates sized for their trees
# The RTL instantiates ICGx1. Driving its tree's first buffers, the scatter's delay-line
# gate gave 143 ps of slew and 85 ps of delay at SS, which made that domain late against
# the lane that it feeds (sign-off of commit e158385), and a late gate can be fed from no
# higher than the root. Every gate takes ICGx4 before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "slice_cts_setup: $gates clock gates sized to ICGx4"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# tree built for M5 wires, the layer that carries the clock after global route
set_wire_rc -clock -layer M5

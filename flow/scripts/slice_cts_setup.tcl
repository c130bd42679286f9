source [file join [file dirname [info script]] slice_scan_chains.tcl]

# The tree builder puts the SRAM clock pins on a macro tree of their own, which with
# global-route wires arrived up to 340 ps after the registers. The pins are taken off
# the clock net here and hung on the register tree's nearest leaf after it is built.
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

# tree built for M5 wires, the layer that carries the clock after global route
set_wire_rc -clock -layer M5

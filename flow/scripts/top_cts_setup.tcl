# Scan chains and the settings of the tree builder, as PRE_CTS_TCL.
source $::env(TOP_SCRIPTS_DIR)/top_scan_chains.tcl

# tree wires timed as M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# slice clock latency, which the tree builder reads from the slice's clk pin
source $::env(TOP_SCRIPTS_DIR)/top_clock_latency.tcl
set cts_args {-sink_clustering_enable -repair_clock_nets
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}}
lappend cts_args -no_insertion_delay
puts "top_cts_setup: $::top_slice_latency_note"

# Slices with a latency of their own leave the tree, which the top's registers and
# clock gates get alone. They hang on a buffer of their own, whose tree is built with
# the rest, and which is moved to the clk port once the tree is built. The buffer is
# not among the tree builder's cells, which would take the net as built already.
set ::top_slice_clock_pins {}
if { [dict get $::top_slice_latency slow] > 0 } {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  set pin_box [$clock_port getBBox]
  set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx10_ASAP7_75t_L] clk_slice_root]
  $slice_root setLocation [expr { max([$pin_box xMin], [[$block getCoreArea] xMin]) }] \
    [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $slice_root setPlacementStatus PLACED
  set slice_net [odb::dbNet_create $block clk_slices]
  $slice_net setSigType CLOCK
  [$slice_root findITerm A] connect [$clock_port getNet]
  [$slice_root findITerm Y] connect $slice_net
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      [$inst findITerm clk] disconnect
      [$inst findITerm clk] connect $slice_net
      lappend ::top_slice_clock_pins "[$inst getName]/clk"
    }
  }
  global_connect
}
set ::env(CTS_ARGS) $cts_args

# The flow reads the SPEF once for both corners. It is read again for each corner, so
# that hold at the fast corner is timed on its own annotation.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::top_stage final
source $::env(TOP_SCRIPTS_DIR)/top_timing.tcl

# timing on global-route parasitics after the flow's repair
set ::top_stage grt
source $::env(TOP_SCRIPTS_DIR)/top_timing.tcl

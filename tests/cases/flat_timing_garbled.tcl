# Sourced by scripts/flat_timing.tcl after the SDC (make flat-timing-bad): a slack line
# that scripts/flat_timing.py can't read.
puts "worst slack max n/a"

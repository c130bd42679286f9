# Utilization of one placed or routed level. UTIL_LAYOUT names the database, UTIL_HALO the
# macro halo in um, UTIL_TARGET and UTIL_BAND the target and its tolerance in points, on the
# specification's basis of standard cells and macros over the core.

proc fail {message} {
  puts "FAIL utilization $message"
  exit 1
}

foreach name {UTIL_LAYOUT UTIL_HALO UTIL_BAND} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(UTIL_LAYOUT)]} {
  fail "no layout $::env(UTIL_LAYOUT)"
}
read_db $::env(UTIL_LAYOUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(UTIL_LAYOUT) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells and macros
# Fill and decap cells (CORE SPACER) only take up what is left, so they are not counted.
set cell_area 0.0
set macro_area 0.0
set spacer_area 0.0
set cells 0
set boxes {}
set halo [expr {round($::env(UTIL_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells} {
  fail "$::env(UTIL_LAYOUT) has no standard cells"
}

# macros with their halos, as a union
set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    foreach box $boxes {
      lassign $box left bottom right top
      if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
        set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set blocked [expr {$blocked / $dbu / $dbu}]
set free_area [expr {$core_area - $blocked}]

set free [expr {100.0 * $cell_area / $free_area}]
set overall [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s, core %.0f um2, macros %.0f um2 (%.0f um2 with %s um halos), free %.0f um2" \
  [$block getName] $core_area $macro_area $blocked $::env(UTIL_HALO) $free_area]
puts [format "utilization: %d cells of %.0f um2 (fill and decap %.0f um2 not counted)" $cells $cell_area $spacer_area]
puts [format "utilization: cells over free area %.1f%%, cells and macros over core %.1f%%" $free $overall]

if {![info exists ::env(UTIL_TARGET)] || $::env(UTIL_TARGET) eq ""} {
  fail "no target for [$block getName]: [format %.1f%% $overall] of cells and macros over the core"
}
set target $::env(UTIL_TARGET)
set band $::env(UTIL_BAND)
set detail [format "%s: %.1f%% of cells and macros over the core, target %s%% +/- %s (%.1f%% of the free area)" \
  [$block getName] $overall $target $band $free]
if {abs($overall - $target) > $band} {
  fail $detail
}
puts "PASS utilization $detail"

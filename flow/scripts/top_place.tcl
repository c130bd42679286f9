# Station flops are fenced under their columns and found through the netlist, so RTL
# names do not matter. Each band is an exclusive fence, and control flops left out of the
# bands are placed by timing.
global station_block slices
set station_block [ord::get_db_block]
set block $station_block

set ring_band 3.24
set station_band 5.4

proc is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the flop behind a net, through buffers and inverters
proc flop_driving { net } {
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set inst [driver_of $net]
    if { $inst eq "NULL" } {
      return NULL
    }
    if { [is_flop $inst] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return NULL
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# the flops a net reaches through at most two cells of logic
proc flops_fed_by { net { depth 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_flop $inst] } {
      lappend found $inst
    } elseif { $depth < 2 && ![[$inst getMaster] isBlock] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[flops_fed_by [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# the clock gate of a flop, if it has one of its own
proc gate_of { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  set inst [driver_of $net]
  if { $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
    return $inst
  }
  return NULL
}

proc fence { name box members } {
  global station_block
  set region [odb::dbRegion_create $station_block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  # Members join in name order. Sorted as database handles, whose text is an address,
  # they joined in another order on each run, and the legalizer, which takes a group's
  # cells in that order, placed the top differently from the same inputs.
  set named {}
  foreach inst $members {
    dict set named [$inst getName] $inst
  }
  foreach member [lsort [dict keys $named]] {
    set inst [dict get $named $member]
    if { [$inst getGroup] eq "NULL" && [$inst getRegion] eq "NULL" } {
      $group addInst $inst
      incr count
    }
  }
  puts [format "top_place: %-16s %4d cells in %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
}

# slices in name order of their leaf instance
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "shp_slice" } {
    lappend slices [list [lindex [split [$inst getName] .] end] $inst]
  }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] { lindex $pair 1 }]
set columns [expr { ([llength $slices] + 1) / 2 }]
set north [lindex $slices 0]
set south [lindex $slices $columns]
set spine_lo [ord::dbu_to_microns [[$south getBBox] yMax]]
set spine_hi [ord::dbu_to_microns [[$north getBBox] yMin]]
# the halo that the floorplan gave the slices
set halo [ord::dbu_to_microns [[$north getHalo] yMin]]

proc column_span { column } {
  global slices
  set box [[lindex $slices $column] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# link station flops drive the slice's in_* pins, and lane station flops are reached from
# out_row, out_dest, out_run_start and out_batch_end, all in a band along the slice's pin
# edge
set index 0
foreach slice $slices {
  set column [expr { $index % $columns }]
  lassign [column_span $column] x1 x2
  if { $index < $columns } {
    set band [list $x1 [expr { $spine_hi - $halo - $station_band }] $x2 [expr { $spine_hi - $halo }]]
  } else {
    set band [list $x1 [expr { $spine_lo + $halo }] $x2 [expr { $spine_lo + $halo + $station_band }]]
  }
  set members {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [string match in_* $pin] } {
      set flop [flop_driving $net]
      if { $flop ne "NULL" } {
        lappend members $flop
      }
    } elseif { [$iterm isOutputSignal] && [regexp {^out_(row|dest|run_start|batch_end)} $pin] } {
      lappend members {*}[flops_fed_by $net]
    }
  }
  if { [llength $members] < 200 } {
    error "top_place: only [llength $members] station flops found for [$slice getName]"
  }
  foreach flop $members {
    set gate [gate_of $flop]
    if { $gate ne "NULL" } {
      lappend members $gate
    }
  }
  fence stations_$index $band $members
  incr index
}

# ring: station 0 behind ring_in, station 1 in front of ring_out, in a band across the
# middle of the spine, each bit under the column that the pin file puts it over
set ring_bits [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {ring_in\[*}]]
set ring_mid [expr { ($spine_lo + $spine_hi) / 2 }]
set ring {}
set wanted {}
foreach term [$block getBTerms] {
  if { ![regexp {^ring_(in|out)\[(\d+)\]$} [$term getName] -> side bit] } {
    continue
  }
  set column [expr { $bit * $columns / $ring_bits }]
  dict incr wanted $column
  if { $side eq "in" } {
    set flops [flops_fed_by [$term getNet]]
  } else {
    set flops [flop_driving [$term getNet]]
  }
  foreach flop $flops {
    if { $flop ne "NULL" } {
      dict lappend ring $column $flop
    }
  }
}
for { set column 0 } { $column < $columns } { incr column } {
  set found [expr { [dict exists $ring $column] ? [llength [lsort -unique [dict get $ring $column]]] : 0 }]
  if { $found != [dict get $wanted $column] } {
    error "top_place: ring column $column has $found station flops, not [dict get $wanted $column]"
  }
  lassign [column_span $column] x1 x2
  fence ring_$column [list $x1 [expr { $ring_mid - $ring_band / 2 }] $x2 [expr { $ring_mid + $ring_band / 2 }]] \
    [dict get $ring $column]
}

# column reset stages
# The stage of each column drives rst_n of the column's two slices, whose reset pins face
# each other across the spine at the middle of the slice's pin edge. Placed by timing, the
# three stages sat together in the middle of the spine, 135 um to 175 um from the pins of
# the outer columns (top of commit e158385 at its tree stage), so each stage is fixed
# under its pins, in the first row above the ring band, before global placement. Tiny
# fences there stopped the placer's first timing-driven repair with RSZ-2008 on the
# scan_en net. The slice's budget for rst_n rests on this placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ring_top [ord::microns_to_dbu [expr { $ring_mid + $ring_band / 2 }]]
for { set column 0 } { $column < $columns } { incr column } {
  set pin [[lindex $slices $column] findITerm rst_n]
  set flop [flop_driving [$pin getNet]]
  if { $flop eq "NULL" } {
    error "top_place: no register drives rst_n of [[lindex $slices $column] getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set reset_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $ring_top && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x
         && ($reset_row eq "" || [$box yMin] < [[$reset_row getBBox] yMin]) } {
      set reset_row $row
    }
  }
  if { $reset_row eq "" } {
    error "top_place: no row above the ring band under rst_n of [[lindex $slices $column] getName]"
  }
  set row_box [$reset_row getBBox]
  set offset [expr { $pin_x - [[$flop getMaster] getWidth] / 2 - [$row_box xMin] }]
  set x [expr { [$row_box xMin] + int(round($offset / double($site_width))) * $site_width }]
  $flop setOrient [$reset_row getOrient]
  $flop setLocation $x [$row_box yMin]
  $flop setPlacementStatus FIRM
  puts [format "top_place: %s fixed at (%.3f, %.3f)" [$flop getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [$row_box yMin]]]
}

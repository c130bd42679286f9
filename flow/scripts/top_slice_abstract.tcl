# one corner per session: with several corners loaded, write_timing_model gives
# every view the slow clock-to-output, which hides hold at the top
foreach name {SLICE_ODB SLICE_SDC SLICE_LIBS ABSTRACT_CORNER ABSTRACT_DIR PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "top_slice_abstract: $name is not set"
  }
}
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)

foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "shp_slice" } {
  error "top_slice_abstract: $::env(SLICE_ODB) holds [$block getName], not shp_slice"
}

# The view must not carry the clock port's driving cell into every arc, nor the
# budget loads into the pin capacitance, since the top times its own drivers and
# wires. The slice constraints are read with both commands turned into no-ops.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command { args } [list puts "top_slice_abstract: $command skipped"]
}
# A slice with its clock tree is timed with the tree propagated, so that the arcs and
# the clock tree paths of the view count from the clk pin, as the top's tree needs.
set tree 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
read_sdc $::env(SLICE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne "" } {
  read_spef $::env(SLICE_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if { $tree } {
  set_propagated_clock [all_clocks]
  report_clock_latency -clock clk -digits 1
} else {
  puts "top_slice_abstract: no clock tree in [file tail $::env(SLICE_ODB)], the clock stays ideal"
}

set view $::env(ABSTRACT_DIR)/shp_slice_$corner.lib
write_timing_model -library_name shp_slice_$corner -cell_name shp_slice $view

# Derated input checks
# write_timing_model leaves the constraints' derates out of the setup and hold checks at
# the inputs, and the top's derate scales only the view's delay arcs. The top therefore
# read hold into the slices about 11.5 ps better than flat timing at FF on release 1.0
# (in_row[37] of u_slice_0). Each input's checks are taken again from its slack with the
# input at the clock's edge and no uncertainty, once with the derates and once without.
# Where the figure without them is the view's own, the derated one replaces it. Others,
# such as rst_n under its maximum delay, stay as written.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports clk]]
set_input_delay 0 -clock $clock $inputs

proc input_checks { ports period } {
  set checks {}
  foreach port $ports {
    foreach {kind side} {hold_rising min setup_rising max} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
          continue
        }
        set value [expr { $side eq "min" ? -$slack : $period - $slack }]
        dict set checks "[get_full_name $port] $kind ${edge}_constraint" $value
      }
    }
  }
  return $checks
}

set derated [input_checks $inputs $period]
unset_timing_derate
set underated [input_checks $inputs $period]

set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set related ""
set kind ""
set constraint ""
set replaced 0
set kept {}
set patched {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
    set pin $name
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> name] } {
    set related $name
  } elseif { [regexp {timing_type : (\w+);} $line -> name] } {
    set kind $name
  } elseif { [regexp {^\s*(rise_constraint|fall_constraint)\(} $line -> name] } {
    set constraint $name
  } elseif { $constraint ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] } {
    set key "$pin $kind $constraint"
    if { $related eq "clk" && [dict exists $underated $key] } {
      if { abs([dict get $underated $key] - $value) < 0.01 } {
        set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
        incr replaced
      } else {
        lappend kept [format "%s %.3f (%.3f without derates)" $key $value [dict get $underated $key]]
      }
    }
    set constraint ""
  }
  lappend patched $line
}
if { $replaced == 0 } {
  error "top_slice_abstract: no input check of $view was found again without derates"
}
set file [open $view w]
puts -nonewline $file [join $patched "\n"]
close $file
puts "top_slice_abstract: $replaced input checks derated, [llength $kept] kept as written"
foreach entry $kept {
  puts "top_slice_abstract: kept $entry"
}
if { [info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/shp_slice.lef
}

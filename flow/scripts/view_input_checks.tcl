# Derated input checks
# write_timing_model leaves the constraints' derates out of the setup and hold checks at
# the inputs, and the derate of the level above scales only the view's delay arcs. The
# top therefore read hold into the slices about 11.5 ps better than flat timing at FF on
# release 1.0 (in_row[37] of u_slice_0). Each input's checks are taken again from its
# slack with the input at its clock's edge and no uncertainty, once with the derates and
# once without. Where the figure without them is the view's own, the derated one replaces
# it. Others, such as the slice's rst_n under its maximum delay, stay as written.
proc view_input_checks { view label } {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file

  # inputs by the clock pin that their checks name
  set related_inputs {}
  set pin ""
  set related ""
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    } elseif { [regexp {related_pin : "([^"]+)"} $line -> name] } {
      set related $name
    } elseif { [regexp {timing_type : (setup|hold)_rising;} $line] } {
      if { ![dict exists $related_inputs $related] || [lsearch -exact [dict get $related_inputs $related] $pin] < 0 } {
        dict lappend related_inputs $related $pin
      }
    }
  }
  set ports_by_name {}
  foreach port [get_ports *] {
    dict set ports_by_name [get_full_name $port] $port
  }

  set derated {}
  set underated {}
  foreach pass {derated underated} {
    if { $pass eq "underated" } {
      unset_timing_derate
    }
    dict for { related pins } $related_inputs {
      set clock ""
      foreach candidate [all_clocks] {
        if { [lsearch -exact [lmap source [get_property $candidate sources] { get_full_name $source }] $related] >= 0 } {
          set clock $candidate
        }
      }
      if { $clock eq "" } {
        continue
      }
      set period [get_property $clock period]
      set_clock_uncertainty 0 $clock
      set ports [lmap name $pins { dict get $ports_by_name $name }]
      set_input_delay 0 -clock $clock $ports
      foreach port $ports {
        foreach { kind side } { hold_rising min setup_rising max } {
          foreach edge { rise fall } {
            set slack [get_property $port slack_${side}_$edge]
            if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
              continue
            }
            set value [expr { $side eq "min" ? -$slack : $period - $slack }]
            dict set $pass "[get_full_name $port] $related $kind ${edge}_constraint" $value
          }
        }
      }
    }
  }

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
      set key "$pin $related $kind $constraint"
      if { [dict exists $underated $key] } {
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
    error "$label: no input check of $view was found again without derates"
  }
  set file [open $view w]
  puts -nonewline $file [join $patched "\n"]
  close $file
  puts "$label: $replaced input checks derated, [llength $kept] kept as written"
  foreach entry $kept {
    puts "$label: kept $entry"
  }
}

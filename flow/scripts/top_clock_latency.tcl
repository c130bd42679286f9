# Clock latency inside the slice at each corner, from the min and max clock tree paths
# of its clk pin in the slice's views. A view written from a slice without its tree
# gives the whole unbuffered clock net there (3.4 ns at SS for the placed slice) while
# its arcs count from an ideal clock, so such a latency is taken as zero: the slices'
# clk pins must then see the same arrival as the top's registers.
proc slice_clock_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    error "top_clock_latency: no clk pin in $lib_file"
  }
  set end [string first {pin(} $text [expr { $start + 1 }]]
  set side ""
  set values {}
  foreach line [split [string range $text $start $end] "\n"] {
    if { [regexp {timing_type : (min|max)_clock_tree_path} $line -> side] } {
      continue
    }
    if { $side ne "" && [regexp {values\("([^"]+)"\)} $line -> value] } {
      dict lappend values $side $value
    }
  }
  if { ![dict exists $values min] || ![dict exists $values max] } {
    return {}
  }
  return [lmap side {min max} {
    expr { [tcl::mathop::+ {*}[dict get $values $side]] / [llength [dict get $values $side]] }
  }]
}

set ::top_slice_latency {}
set ::top_slice_latency_note {}
foreach corner {slow fast} {
  set latency [slice_clock_latency $::env(TOP_SLICE_VIEWS)/shp_slice_$corner.lib]
  set period [get_property [get_clocks clk] period]
  if { [llength $latency] == 2 && [lindex $latency 0] > 0 && [lindex $latency 1] < $period / 2 } {
    dict set ::top_slice_latency $corner [lindex $latency 1]
    lappend ::top_slice_latency_note [format "%s %.1f ps" $corner [lindex $latency 1]]
  } else {
    dict set ::top_slice_latency $corner 0.0
    lappend ::top_slice_latency_note [format "%s 0 ps (the view gives %s, from a slice without its tree)" \
      $corner [join [lmap value $latency { format %.1f $value }] " to "]]
  }
}
set ::top_slice_latency_note "slice clock latency [join $::top_slice_latency_note {, }]"

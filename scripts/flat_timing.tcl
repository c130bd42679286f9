proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# with_output_to_variable would hide an error in the command
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$command: $message"
  }
  return $text
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "input $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file isfile $path]} {
    fail "input $name names no file: $path"
  }
  return $path
}

set level [need FLAT_LEVEL]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set result_dir [need FLAT_RESULT_DIR]
set sdc [need_file FLAT_SDC]
set slice_netlist [need_file FLAT_SLICE_NETLIST]
set slice_spef [need_file FLAT_SLICE_SPEF]
if {$level eq "top"} {
  set top_netlist [need_file FLAT_TOP_NETLIST]
  set top_spef [need_file FLAT_TOP_SPEF]
  set instances [need FLAT_INSTANCES]
} elseif {$level ne "slice"} {
  fail "FLAT_LEVEL is $level, not top or slice"
}
file mkdir $result_dir
set session ${mode}_$corner

# liberty
# The kit's clock gate disables its rising arc when ENA or SE is held at 1, so every
# register behind a gate would go unclocked in shift. Each Liberty file that has this
# condition is read from a copy without it.
suppress_msg 1212
set libraries [need FLAT_LIBS]
foreach library $libraries {
  if {![file isfile $library]} {
    fail "Liberty file $library is missing"
  }
  set stream [open $library]
  if {[string match *.gz $library]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended} {
    file mkdir $result_dir/liberty
    set library $result_dir/liberty/[file rootname [file tail [string map {.gz ""} $library]]].lib
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
    puts "flat_timing: $mended clock gate arcs mended in [file tail $library]"
  }
  read_liberty $library
}

# netlists
read_verilog $slice_netlist
if {$level eq "top"} {
  read_verilog $top_netlist
  link_design shp_top
} else {
  link_design shp_slice
}

# parasitics
proc read_parasitics {spef args} {
  set stream [open $spef]
  set divider ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  if {$divider eq ""} {
    fail "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $spef} message]
  set warnings [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $warnings
  if {$status} {
    fail "read_spef $args $spef: $message"
  }
  set missing [regexp -all -line {not found\.?$} $warnings]
  if {$missing} {
    fail "$spef $args names $missing nets or pins that the netlist does not have"
  }
}
if {$level eq "top"} {
  read_parasitics $top_spef
  foreach instance $instances {
    if {[sta::find_instance $instance] eq "NULL"} {
      fail "no instance $instance in the top"
    }
    read_parasitics $slice_spef -path $instance
  }
} else {
  read_parasitics $slice_spef
}

# annotation
# A driver with no load has no wire to extract, so only loaded drivers must be annotated.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    fail "annotation report line not understood: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "annotation report names no pin: $name"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads || $section eq "partially unannotated"} {
    lappend loaded "$name ($section)"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    fail "report_parasitic_annotation gave no count of $section drivers"
  }
}
puts [format "flat_timing: annotation unannotated %d partial %d loaded %d" \
  [dict get $counts unannotated] [dict get $counts {partially unannotated}] [llength $loaded]]
if {[llength $loaded]} {
  puts "flat_timing: loaded drivers without parasitics, first: [lrange $loaded 0 9]"
  fail "[llength $loaded] loaded drivers have no parasitics"
}

# constraints
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow FF fast TT typical} $corner]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
if {!$ideal} {
  set ::clock_tree_built 1
}

# The SDC counts the port budgets from the register nearest the mean clock arrival
# (at_mean_arrival). The top's sign-off sees the slices as macros and takes that mean
# over the top's own registers, so the clock is stopped at every slice's clk pin while
# the SDC is read and the flat session takes the same mean. Ideal clocks arrive at the
# edge and need no stop.
set stopped {}
if {$level eq "top" && !$ideal} {
  foreach instance $instances {
    set loads [leaf_loads [get_nets $instance/clk]]
    if {![llength $loads]} {
      fail "$instance/clk has no load"
    }
    lappend stopped {*}$loads
  }
  set_disable_timing $stopped
}
read_sdc $sdc
if {[info commands mean_clock_arrival] eq ""} {
  fail "$sdc does not source the sign-off's clock arrival procedures"
}
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival $clock]
}
if {[llength $stopped]} {
  set slice_pins 0
  set reached 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $instances [lindex [split [get_full_name $pin] /] 0]] < 0} continue
    incr slice_pins
    if {[get_property $pin arrival_max_rise] ni {INF -INF}} {
      incr reached
    }
  }
  puts "flat_timing: clk stopped at [llength $stopped] pins, $reached of $slice_pins slice register clock pins reached"
  if {!$slice_pins || $reached} {
    fail "the clock was not stopped at the slices while the SDC was read"
  }
  unset_disable_timing $stopped
}
# set_propagated_clock comes after the release, because sta keeps the clock network it
# found while the slices were stopped until the clocks change
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $result_dir/$session.sdc
set references {}
set stream [open $result_dir/$session.sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $stream
if {$level eq "top"} {
  # The top's SDC sees each slice as its Liberty view, so the slice constraints' own
  # exception and derates are applied here. The slice's reset register has no removal
  # check on its preset, because an early release meets an edge at which D still takes
  # the low rst_n (slice constraints, reset register).
  foreach instance $instances {
    set preset [get_pins -quiet $instance/u_reset_stage/u_flop/SETN]
    if {![llength $preset]} {
      fail "$instance has no reset register preset pin u_reset_stage/u_flop/SETN"
    }
    set_false_path -hold -to $preset
  }
  # The slices' SRAMs get the 10% of the slice's own SDC.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
}
if {[info exists ::env(FLAT_EXTRA_TCL)] && $::env(FLAT_EXTRA_TCL) ne ""} {
  puts "flat_timing: sourcing $::env(FLAT_EXTRA_TCL)"
  source $::env(FLAT_EXTRA_TCL)
}

# reference arrival
# Every port budget counts from its reference register's clock arrival, midway between
# early and late. The procedure takes the register nearest the mean, so the reference
# must lie within a few picoseconds of it.
set tolerance 5.0
dict for {clock mean} $means {
  set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
  set arrivals {}
  foreach name $pins {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early in {INF -INF}} {
      fail "reference pin $name of $clock has no clock arrival"
    }
    lappend arrivals $name $early $late
  }
  if {![llength $pins]} {
    lappend arrivals "the clock edge" 0.0 0.0
  }
  foreach {name early late} $arrivals {
    set middle [expr {($early + $late) / 2.0}]
    set off [expr {$middle - $mean}]
    puts [format "flat_timing: reference %s early %.1f late %.1f middle %.1f mean %.1f off %.1f at %s" \
      $clock $early $late $middle $mean $off $name]
    if {abs($off) > $tolerance} {
      puts [format "flat_timing: FAIL reference of %s at %s is %.1f ps off the mean of the %s's registers" \
        $clock $name $off $level]
    }
  }
}

# unclocked registers
# A register clock pin that no rising edge reaches is untimed, whatever the slack says.
set unclocked [captured {check_setup -verbose -no_clock}]
set count 0
foreach line [split $unclocked \n] {
  if {[regexp {(\d+) unclocked register} $line -> count]} break
}
set clock_pins [all_registers -clock_pins]
set unreached 0
foreach pin $clock_pins {
  if {[get_property $pin arrival_max_rise] in {INF -INF}} {
    incr unreached
  }
}
puts "flat_timing: unclocked $count, register clock pins [llength $clock_pins], without a rising edge $unreached"

# slack
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -digits 1 -fields {cap slew fanout}

# port slack
# A port whose loads lie on a clock network, such as clk at the root of the slice's
# tree, has no budget. Its slack would be that of the paths its registers launch.
proc worst {pins side} {
  foreach pin $pins {
    if {[get_property $pin is_clock] || [llength [get_property $pin clocks]]} {
      return clock
    }
  }
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set table [open $result_dir/$session.ports.tsv w]
puts $table "instance\tport\tdirection\tloads\tsetup_ps\thold_ps"
if {$level eq "top"} {
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set loads [leaf_loads [get_nets $instance/$port]]
      } else {
        set loads [lmap load [leaf_loads [get_nets -of_objects $pin]] {
          if {[string match $instance/* [get_full_name $load]]} continue
          set load
        }]
      }
      puts $table [join [list $instance $port $direction [llength $loads] [worst $loads max] [worst $loads min]] \t]
    }
  }
} else {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set loads [leaf_loads [get_nets [get_full_name $port]]]
      set setup [worst $loads max]
      set hold [worst $loads min]
    } else {
      set loads [list $port]
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
    }
    puts $table [join [list - [get_full_name $port] $direction [llength $loads] $setup $hold] \t]
  }
}
puts $table "end"
close $table

puts "flat_timing: session $session done"
exit 0

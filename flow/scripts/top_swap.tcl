# Threshold swaps on the setup paths of the routed top
# Sourced by top_eco_routed.tcl and top_eco_swap.tcl, with the extracted wires read and
# scan_en held low.
#
# The cells of each path that misses the margin at SS are swapped from LVT or RVT to their
# SLVT twins, in rounds, as long as every output of the cell keeps the hold guard with
# scan_en free. The twins' LEF differs from the routed masters' only in the threshold
# implant layers, so that the cells keep their place, their pins and their wires. Flops
# are left as they are, since their clock pins belong to the tree's balance, and so are
# the slices. Pin slacks and the report's slack bound are in the SDC's unit, ps.
set ::swap_setup_margin 10.0
set ::swap_hold_guard 25.0

proc swap_escape { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc swap_rounds { tag } {
  set swapped 0
  set held 0
  for { set round 0 } { $round < 10 } { incr round } {
    set paths_file $::env(REPORTS_DIR)/${tag}_swap_paths.rpt
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 5 \
      -slack_max $::swap_setup_margin -digits 4 > $paths_file
    set file [open $paths_file]
    set text [read $file]
    close $file
    set candidates {}
    foreach line [split $text "\n"] {
      if { [regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+_ASAP7_75t_(L|R))\)$} $line -> inst cell] } {
        dict set candidates $inst $cell
      }
    }
    unset_case_analysis [get_ports scan_en]
    set plan {}
    dict for { inst cell } $candidates {
      set sta_inst [get_cells -quiet [swap_escape $inst]]
      if { [llength $sta_inst] != 1 } {
        puts "$tag: no instance $inst in the database"
        exit 1
      }
      set master [[sta::sta_to_db_inst $sta_inst] getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      set hold ""
      foreach output [get_pins -of_objects $sta_inst -filter "direction == output"] {
        set slack [get_property $output slack_min]
        if { [string is double -strict $slack] && ($hold eq "" || $slack < $hold) } {
          set hold $slack
        }
      }
      if { $hold ne "" && $hold < $::swap_hold_guard } {
        incr held
        continue
      }
      set twin [lindex [get_lib_cells -quiet */[regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL}]] 0]
      if { $twin eq "" } {
        puts "$tag: no SLVT twin of $cell"
        exit 1
      }
      lappend plan $sta_inst $twin
    }
    set_case_analysis 0 [get_ports scan_en]
    # replace_cell goes through the timer, so that its slacks follow the swap
    foreach { sta_inst twin } $plan {
      replace_cell $sta_inst $twin
      incr swapped
    }
    puts [format "%s: swap round %d, %d cells on paths under %.0f ps, %d swapped, worst setup %.1f ps" \
      $tag $round [dict size $candidates] $::swap_setup_margin [expr { [llength $plan] / 2 }] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if { ![llength $plan] } {
      break
    }
  }
  puts "$tag: $swapped cells swapped to SLVT, $held candidates held back by the hold guard of $::swap_hold_guard ps"
  return $swapped
}

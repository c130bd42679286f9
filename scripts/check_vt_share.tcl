set limit 35.0
if { ![info exists ::env(VT_LAYOUT)] || ![file exists $::env(VT_LAYOUT)] } {
  puts "FAIL vt_share: no database (VT_LAYOUT)"
  exit 1
}
read_db $::env(VT_LAYOUT)
set block [ord::get_db_block]

# taps, fill and the hardened blocks are not counted
set counts [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { lappend unknown $name }
  }
}

set total [expr { [dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] }]
if { [llength $unknown] } {
  puts "FAIL vt_share: [llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if { $total == 0 } {
  puts "FAIL vt_share: no standard cells in $::env(VT_LAYOUT)"
  exit 1
}
set share [expr { 100.0 * [dict get $counts SLVT] / $total }]
set line [format "vt_share %s %s: %.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" \
  [$block getName] [file tail $::env(VT_LAYOUT)] $share $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $limit]
if { $share > $limit } {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"

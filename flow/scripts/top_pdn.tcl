add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set slice_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "shp_slice" } {
    dict set slice_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
if { [dict size $slice_rows] != 2 } {
  error "top_pdn: slices stand in [dict size $slice_rows] rows, not 2"
}
lassign [lsort -integer [dict keys $slice_rows]] south_y north_y
set slice_h [expr { [dict get $slice_rows $south_y] - $south_y }]
set south_centre [ord::dbu_to_microns [expr { $south_y + $slice_h / 2 }]]
set north_centre [ord::dbu_to_microns [expr { $north_y + $slice_h / 2 }]]

# M8 over the slice rows
# A VDD strap lies on each row's centre line and the pattern repeats every pitch, with
# VSS halfway, so both rows are symmetric about their centre lines and R0 and MX
# slices get the same feed points. That needs an even number of half pitches between
# the two centre lines, and the pitch of each net must stay below 20 um.
set m8_width 1.6
set rows_apart [expr { $north_centre - $south_centre }]
set half_pitches [expr { int(ceil($rows_apart / 10.0)) }]
if { $half_pitches % 2 } {
  incr half_pitches
}
set m8_pitch [expr { round(2000.0 * $rows_apart / $half_pitches) / 1000.0 }]
set m8_spacing [expr { floor(1000.0 * ($m8_pitch / 2 - $m8_width)) / 1000.0 }]
set m8_offset [expr { fmod($south_centre, $m8_pitch) - $m8_width / 2 }]
puts [format "top_pdn: M8 pitch %.3f um, VDD on the row centre lines at %.3f and %.3f um" \
  $m8_pitch $south_centre $north_centre]

# standard-cell grid, M8 and the M9 mesh to the bumps, each rail every 50 um
# M6 runs parallel to M8, so M7 straps join the two. pdngen clears these layers
# over the slices, whose macro grid reaches M8 from their M5 pins directly.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
# Each rail's M9 is two straps of 1.9 um under its bumps, 7 um apart, since the deck
# allows M9 no wider than 2 um. With one 1.6 um strap, the top of commit 2af1cf2 dropped
# 22 mV (3.1%) at its worst standard cell, most of it along M9 between a bump and the
# rows. A third strap between the two was left out by pdngen without a message.
foreach shift {-3.5 3.5} {
  add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 23.1 -pitch 50.0 \
    -offset [expr { 11.55 + $shift }] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# default via arrays above M5 break the cut spacing rules of the deck
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 straps are their supply pins
# pdngen clears the core grid over a macro on the layers of its macro grid, so the
# slices carry their own M6, M7 and M8 straps: M6 and M7 as in the core grid, M8 on the
# same pattern as the core grid. A stack straight from M5 to M8 leaves M6 pads 1.536 um
# tall, over the deck's 0.64 um limit for M6 (M6.W.2), and M7 pads that do not enclose
# the V7 cuts (V7.M7.EN.1); the M6 straps also join the M5 straps every 5.4 um.
set slice_offset [expr { fmod([ord::dbu_to_microns $slice_h] / 2, $m8_pitch) - $m8_width / 2 }]
define_pdn_grid -name slice -macro -cells shp_slice -voltage_domains CORE -grid_over_boundary \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid slice -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $slice_offset -starts_with POWER
add_pdn_connect -grid slice -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

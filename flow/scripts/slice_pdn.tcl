add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps
# The slice has no layer above M5, so its M5 straps are its supply pins. The top feeds them
# only where its M8 straps cross, at a pitch below 20 um and symmetric about the slice's
# centre line, so R0 and MX copies share the feed points. Budget 1.0% of 0.7 V (7 mV) at
# about 35 mA (16.8 mW of SRAMs plus logic) over 19,700 um2, 1.8 uA/um2 on average and
# 3.1 uA/um2 under a 256x128 SRAM. With straps of 0.12 um (0.46 ohm/sq) at a 5.376 um
# pitch per net, a 20 um span between feed points drops J x pitch x span^2 x R / (8 w):
# 1.9 mV on average and 3.2 mV over an SRAM. The M1/M2 rails add 0.1 mV between straps.
# The pitch also puts a strap of each net over every 8.36 um table SRAM, whose M4 rails
# reach the grid only through them.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the offset puts each strap's centre on an M5 track (0.012 um + n x 0.048 um)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset 1.356 -starts_with POWER

# A second set halfway between puts two straps of each net in every 5.376 um. The first
# routed slice drew 68.7 mW in sign-off's power run, twice the estimate above, and its
# static drop reached 4.3% under the table SRAMs, whose current enters at one point of
# their M4 rails. The first set stays where it is, so the top's vias still land on it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset 2.700 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# Their VDD and VSS are M4 rails across the whole macro, joined to every M5 strap above.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_64x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 and M7 are shared with the wide buses, so each carries one strap pair per 6.4 um (M6)
# and per 9.984 um (M7), about 13% of either layer's tracks. Four M7 pitches make the 40 um
# lattice on which the chip's supply lands.
# Each strap layer is centred on the core, because a strap clipped at the core edge takes a
# width that the layer's width table forbids.
proc centred_offset {span pitch width spacing} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($span - $pair) / $pitch)) + 1}]
  set spare [expr {$span - ($count - 1) * $pitch - $pair}]
  format %.3f [expr {$spare / 2 + $width / 2}]
}
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set core_height [expr {double([$core dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [centred_offset $core_width 5.4 0.12 0.072]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.072 -pitch 6.4 \
  -offset [centred_offset $core_height 6.4 0.288 0.072]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 9.984 \
  -offset [centred_offset $core_width 9.984 0.544 0.072]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated V6 arrays stand closer than the deck's cut spacing, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macro grids
# The core's M5 straps run over the SRAMs and pick up their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid sram -layers {M4 M5}

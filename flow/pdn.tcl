# Power grid

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its block pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sparse M7 straps only join M6 to the mesh, because M7 also carries signals across the bank field.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Via arrays above M6 at pdngen's default pitch break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Slot banks: the core straps cross them on M5 and reach their M4 supply pins.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank_grid -layers {M4 M5}

# The hub column's five two-port RAMs are clocked on both ports every cycle, which makes that column the
# densest load of the core. Their M5 straps are four times as dense as the core's and feed the core's M6
# straps that cross them.
define_pdn_grid -name hub_grid -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MX MY R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid hub_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid hub_grid -layers {M4 M5}
add_pdn_connect -grid hub_grid -layers {M5 M6}

# Top power grid: the partition grid in the strip and column, M7 straps onto
# the partitions' M6 pins, and M8 and M9 straps under the bumps
#
# The bumps stand 50 um apart on each rail. The top's share of the static
# drop is 1.8% (11 mV). At some 0.65 A over 0.17 mm2 a bump feeds about
# 9 mA. Four 1.6 um M9 straps per bump pitch and rail (12.5 um apart) and M8
# straps alike spread that with about 6 mV of drop, and M7 straps 10.8 um
# apart carry it down to the M6 straps of the partitions and the strip.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays to the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcf_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: supply pins are M4 bars across the macro, reached from M5
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

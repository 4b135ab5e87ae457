# Partition power grid: M1 and M2 rails, M5 and M6 straps, M6 pins
#
# The partition's share of the static drop is 0.6% (3.8 mV), fed at its M6
# pins. At about 130 mA over 23,000 um2 (5.5 uA/um2), a 0.12 um M5 strap
# (4 ohm/um) between VDD straps of M6 5.4 um apart drops about 0.4 mV, and an
# M2 rail between M5 straps 5.4 um apart about 0.5 mV, which leaves room for
# the via stacks.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: their supply pins are M4 bars across the macro, reached from M5
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

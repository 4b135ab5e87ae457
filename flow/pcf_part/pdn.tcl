# Partition power grid: M1 and M2 rails, M5 and M6 straps, M6 pins
#
# The partition's share of the static drop is 0.6% (4.2 mV), fed at its M6
# pins. Most of it is taken in the single-cut stacks from M2 to M5 and along
# the 0.018 um rails to them, so the M5 straps stand 2.16 um apart, the banks'
# own pitch. At 5.4 um the drop was 0.89% and 1.03% (run 28), worst at clock
# buffers at the row ends beside the banks, where the banks' halo had taken
# the nearest strap and left rails of up to 5 um to the next.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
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

# Top power grid: the partition grid in the strip and column, M7 straps onto
# the partitions' M6 pins, and M8 and M9 straps under the bumps
#
# The bumps stand 50 um apart on each rail. The top's share of the static
# drop is 1.8% (12.6 mV). At about 1.1 A over 0.3 mm2 a bump feeds 10 mA,
# and with 1.6 um M9 straps 12.5 um apart the straps next to each bump
# dropped about 15 mV before the first M8 crossing (run 18). M8 and M9
# straps are now 1.96 um wide, just under the deck's 2 um limit, and 6.25 um
# apart on each rail, which gives each rail 31% of both layers. M7 straps
# 10.8 um apart carry the current down to the M6 straps of the partitions
# and the strip. The M9 straps are the block's supply pins, where the chip's
# bumps land.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.165 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.165 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays to the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet M7 straps of the partition's own pattern.
# With the core's M7 straps, each partition saw them at another phase, and
# the middle of u_part1's M6 pins lay 4.6 and 6.2 um from the nearest VDD
# straps. Sign-off's IR analysis draws a partition's current at the middle
# of each supply pin, so 3.9 mA a pin ran along that much 0.288 um M6 and the
# top read 3.14% (run 98). Every partition now gets the same pairs at the
# core's 10.8 um pitch, counted from its own edge (the offset is the first
# strap's centre), with one pair astride its centre line at 68.82 um: VSS
# 0.69 um left of it and VDD, whose pins run whole, 0.14 um right.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcf_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 3.335
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAMs: supply pins are M4 bars across the macro, reached from M5
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Tag macros (14.6 x 6 um) and the reorder buffer's register file draw about
# 5 mW each. With M6 straps of their own but only the core's M7 straps every
# 10.8 um, that current ran up to 7 um along 0.288 um M6 to reach M7, and the
# tags dropped 17 to 19 mV against 6 mV around them (run 28). M7 straps every
# 2.16 um over these macros take it from each M6 strap within a micron and
# carry it straight up to the M8 straps.
define_pdn_grid -name small_srams -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid small_srams -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid small_srams -layer M7 -width 0.544 -spacing 0.288 -pitch 2.16 -offset 0.5
add_pdn_connect -grid small_srams -layers {M4 M5}
add_pdn_connect -grid small_srams -layers {M5 M6}
add_pdn_connect -grid small_srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid small_srams -layers {M7 M8}

pdngen

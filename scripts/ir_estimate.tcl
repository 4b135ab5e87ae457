# Static drop of the top with each partition's current spread along its supply pins
#
# Sign-off's IR analysis draws a hardened partition's current at the middle of each of its supply pins,
# which are 137.7 um M6 straps. This estimate reads the same layout, instance powers, sheet resistances and
# bumps, but takes the partition's LEF with each supply pin cut into pieces along its length, so that the
# current enters the straps at evenly spaced points, as the partition's cells draw it.

source flow/lib/platform.tcl
foreach lef [concat [tech_lef] [cell_lefs] [macro_lefs [concat $top_macros $part_macros]] $::env(IR_PART_LEF)] {
  read_lef $lef
}
read_def $::env(IR_DEF)

# Sheet resistance per square and via resistance per cut, in ohms: the values of sign-off's IR analysis
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Instance powers of the sign-off run, with the power that its IR analysis adds to each macro
set block [ord::get_db_block]
set power_file [open $::env(IR_POWER)]
gets $power_file header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  error "unexpected power table header: $header"
}
set powered 0
while {[gets $power_file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set cell [lindex $fields 1]
  set watts [lindex $fields end]
  if {[dict exists $::env(IR_ADD_MW) $cell]} {
    set watts [expr {$watts + [dict get $::env(IR_ADD_MW) $cell] / 1000.0}]
  }
  if {$watts == 0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "power table names $name, which the layout lacks"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr powered
}
close $power_file
puts "instances with power: $powered"

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
set net $::env(IR_NET)
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $::env(IR_OUT)/$net.voltage.csv

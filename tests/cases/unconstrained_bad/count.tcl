# Counts the unconstrained endpoints of the small design as the flow's gate does

source flow/lib/platform.tcl
source flow/lib/common.tcl

read_lef [tech_lef]
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach file [cell_liberty ss] {
  read_liberty $file
}
read_verilog $::env(CASE_NETLIST)
link_design unconstrained_case
read_sdc $::env(CASE_SDC)

# A listing given by the case stands in for the timer's, to reach the pins
# that the timer lists only in a larger design
if {[info exists ::env(CASE_LISTING)]} {
  rename check_setup timer_check_setup
  proc check_setup {args} {
    set handle [open $::env(CASE_LISTING)]
    puts -nonewline [read $handle]
    close $handle
  }
}

set count [unconstrained_endpoints $::env(CASE_REPORT)]
puts "unconstrained endpoints: $count"

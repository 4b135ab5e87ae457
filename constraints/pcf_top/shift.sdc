# pcf_top scan shift mode
set mode shift
source [file join [file dirname [info script]] names.sdc]

# tex_clk and fab_clk, both from the tester at 250 MHz and in phase
set tex_period 4000.0
create_clock -name tex_clk -period $tex_period [get_ports tex_clk]
set_clock_uncertainty -setup [expr {0.03 * $tex_period}] [get_clocks tex_clk]
set_clock_uncertainty -hold 8 [get_clocks tex_clk]
set fab_period 4000.0
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# tck
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# Shift mode holds scan_en high, so only the chains are timed into the scan flops.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Functional paths between the clocks
# With scan_en at 1 every scan flop takes SI, so a path from one functional clock that ends at a scan
# flop's D input of the other is never captured in this mode; the capture that follows a shift is timed
# at speed in the functional mode. Between the clocks only the chain hops (SI, behind their lockup
# latches) and the synchronizers, which are no scan flops and keep their bound above, carry data here.
# The scan flush of the final netlists (make scan-netlist) shows every chain shifting with scan_en high.
proc scan_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        if {[get_property $pin name] eq "D"
            && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set tex_scan_data [scan_data_pins tex_clk]
set fab_scan_data [scan_data_pins fab_clk]
if {[llength $tex_scan_data] > 0} {
    set_false_path -from [get_clocks fab_clk] -to $tex_scan_data
}
if {[llength $fab_scan_data] > 0} {
    set_false_path -from [get_clocks tex_clk] -to $fab_scan_data
}

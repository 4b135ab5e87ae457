# Inner registers that the top's constraints name

# MBIST mode bit, MBIST_CTRL bit 0 in the TAP
# The register may be mapped to a flop with an inverted output only, so the case value follows the pin.
proc set_mbist_mode {value} {
    set register {u_tap.ctrl[0]*}
    if {[llength [get_pins -quiet $register/Q]] == 1} {
        set_case_analysis $value [get_pins $register/Q]
    } elseif {[llength [get_pins -quiet $register/QN]] == 1} {
        set_case_analysis [expr {!$value}] [get_pins $register/QN]
    } else {
        error "the MBIST mode register $register is not in the netlist"
    }
}

# First stages of the synchronizers between fab_clk and tex_clk
set fab_to_tex_sync [get_pins -quiet {u_regs.u_req_sync.meta*/D}]
set tex_to_fab_sync [get_pins -quiet {u_ahb.u_sync.meta*/D}]
if {[llength $fab_to_tex_sync] != 1 || [llength $tex_to_fab_sync] != 2} {
    error "the register crossing's synchronizers are not in the netlist as expected"
}

# Functional inputs of the two sides of the register crossing
set fab_to_tex_data [get_pins -quiet {u_regs.*/D}]
set tex_to_fab_data [get_pins -quiet {u_ahb.*/D}]
if {[llength $fab_to_tex_data] < 40 || [llength $tex_to_fab_data] < 40} {
    error "the register crossing's registers are not in the netlist as expected"
}

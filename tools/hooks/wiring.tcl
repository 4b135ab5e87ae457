# Opens, dead ends and rings in the signal wiring, by the layout tool's own checker
set ::wiring_faults [check_wiring]

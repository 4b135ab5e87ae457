# Even out the clock tree on the wires the design has now, by the layout
# tool's own command; the trunks to far sinks grow most once routed
repair_clock_tree -max_skew $::cts_max_skew

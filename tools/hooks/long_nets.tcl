# Long nets keep to the upper signal layers, by the layout tool's own
# setting; the buffers that repairs put on them pass it on
foreach net $::long_nets {
  set_net_routing -layers $::long_net_layers [get_nets $net]
}
puts "upper layers for [llength $::long_nets] nets"

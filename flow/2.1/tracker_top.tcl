# Top settings of release 2.1

source [file join [file dirname [file normalize [info script]]] .. 2.0 tracker_top.tcl]

# route
# On this netlist the balance puts one delay cell beside each branch repeater,
# and the trunk rounds leave single Via4 cuts on the nets between them, so a
# trunk net whose cuts stay single is routed again, as in release 3.0.
set release_trunk_steps [list [file join [file dirname [file dirname [file normalize [info script]]]] 3.0 trunk_cuts.tcl]]

# Top settings of release 2.0

# place
set release_place_steps [list [file join [file dirname [file normalize [info script]]] spares.tcl]]

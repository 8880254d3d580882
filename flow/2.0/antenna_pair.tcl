# Partition settings of release 2.0

# floorplan
# Keep the core height of release 1.0, so that the outline, memories, pins and
# grid stand where the top and its floorplan expect them, whatever the new
# synthesis adds in cells.
set fixed_core_height 948.78

# place
set release_place_steps [list [file join [file dirname [file normalize [info script]]] spares.tcl]]

# Spare islands of release 2.0

source [file join [file dirname [file normalize [info script]]] .. lib spares.tcl]

# Legalize the logic, then add the islands
#
# The islands take free sites of a legal placement, as in the ECO of release
# 1.1, and stand fixed through the stage's final legalization, the tree, repair
# and routing, so that a later metal-only change finds them.
global_connect
detailed_placement
place_spare_islands $::env(FLOW_BUILD)/reports/spares.rpt

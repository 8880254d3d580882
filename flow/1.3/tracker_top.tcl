# Top settings of release 1.3

source [file join [file dirname [file normalize [info script]]] .. 2.0 tracker_top.tcl]

# clock
# On the partition of release 2.0, the top's registers at 8.68 ns come out
# about 0.1 ns later than the partitions' at the slow corner. Within 0.06 ns
# that took one sg13g2_buf_2 beside each branch repeater, and the route left
# six single Via4 cuts on the trunk. The port budgets allow 0.7 ns of skew
# between the levels, so the balance stops within 0.12 ns.
set balance_tolerance 0.12

# route
# The trunk rounds leave single Via4 cuts where the branch repeaters' pins meet
# the trunk and beside a VSS strap on this netlist, so a trunk net whose cuts
# stay single is routed again, as in release 3.0.
set release_trunk_steps [list [file join [file dirname [file dirname [file normalize [info script]]]] 3.0 trunk_cuts.tcl]]

# Top settings of release 2.0

# place
set release_place_steps [list [file join [file dirname [file normalize [info script]]] spares.tcl]]

# clock
# The partition's tree is shorter at 7.8125 ns, so the balance delays each
# branch by about 0.24 ns. In steps of one sg13g2_buf_2 (0.12 ns) that took two
# of them on each branch, abutting the branch repeater, and the route left
# three single Via4 cuts and one narrowed Metal4 wire on their trunk nets. A
# sg13g2_buf_1 step first, then sg13g2_buf_2, ends within 0.04 ns with every
# trunk via doubled. One sg13g2_dlygate4sd1_1 a branch balanced closer
# (0.002 ns), but its route took the centre net 29 um up to TopMetal1, where
# the trunk has no double cut.
set balance_steps {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_1 0.15 sg13g2_buf_2 0.0}

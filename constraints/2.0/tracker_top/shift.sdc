# Tracker top, scan shift mode, release 2.0 (128 MHz)

# Scan shift runs at the tester's 40 ns in both speed grades, and nothing in
# this mode follows the core clock's period, so the grade takes the shift
# constraints of release 1.0 as they stand.
source constraints/tracker_top/shift.sdc

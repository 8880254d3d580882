Release 2.0: the 128 MHz speed grade
====================================

Release 2.0 is the function of release 1.2 with ``core_clk`` at 7.8125 ns
(128 MHz, 100 cycles a chip, 1,600 a symbol) and ``REVISION`` 0x20. It is a
new implementation of both levels, not an ECO: synthesis, placement, clock
tree, routing and finish at the new period, on the outline, memory placement,
pins, grid, supply taps and trunk route of release 1.0, with the spare
islands of release 1.1 placed during placement. Release 1.2 stays the
115.2 MHz part and rebuilds to its recorded bytes.

Both levels were built from an empty build folder in a fresh clone of
``e8fe9ac`` and signed off with ``make signoff SIGNOFF_FLAGS=--record`` (run
S10), then with ``--release`` (run R5). The figures below are from those runs
unless a row names another. An earlier clean build of ``65ee18f`` (runs S8
and R4) passed the sign-off command at both levels but failed the project's
clock trunk check at the top; ``e8fe9ac`` changes only the top's clock
balance steps in release 2.0's settings (see Clock tree below), so the
partition of S10 is byte for byte that of S8.

How the release is built
------------------------

``eco/2.0/base`` names release 1.2 as the base, so make applies the patches of
1.1, 1.2 and 2.0 to the copy under ``build/release/2.0``. The only RTL patch
is ``REVISION`` 0x20; no report of the 128 MHz layout gave a reason for
another. The stages of release 1.0 run again in a make of their own
(``flow/2.0/release.mk``) on the copy's sources, with the constraints in
``constraints/2.0``, the build folders ``build/2.0/<level>`` and the settings
in ``flow/2.0``. Two hooks in 1.0's scripts take those settings: each
level's settings file sources a release's own file when make names a folder,
and the placement stage runs a release's extra steps ahead of its final
legalization. The partition's floorplan takes a fixed core height from 2.0's
settings, since the new synthesis has 0.8% more cell area and would
otherwise have grown the outline by one row (963.90 um instead of 956.34 um).
With these changes in place, ``make release`` rebuilt releases 1.0, 1.1 and
1.2 equal to their records, in the working build and again in the clean
builds of S8 and S10.

Timing at placement and after
-----------------------------

Synthesis at 7.8125 ns estimated the partition's clock met with 0.12 ns to
spare (24,270 cells against 23,822 at 8.68 ns). At placement, with scan
flops, clock gates, 5% derates and the setup uncertainty in, the worst
paths were:

======================================================  =========  ================================
Path (slow corner, placement)                           Slack      Start
======================================================  =========  ================================
partition, code window to a lane's product register     +0.216     ``working_chip_q[15][2]``
partition, single-port read into ``read_data_q``        +0.228     ``u_sample_1`` ``A_DOUT[59]``
partition, snapshot read into ``word_q``                +0.233     ``u_snapshot`` ``A_DOUT[10]``
partition, tap update gradient to high word             +0.254     ``gradient_imag_q[5]``
partition, pass control to a lane's product register    +0.348     ``stage_tap_q[3][7]``
top, step control remainder                             +1.521     ``user_qam_held``
top, ``sample_valid`` into the sample router            +1.548     port
======================================================  =========  ================================

No path missed, so none of the fixes that the plan lists after synthesis
and placement at the new period was needed: no register copy, no flop moved
to a memory pin, no useful skew and no RTL change. The 8.68 ns layout's
worst path, ``stage_pass_q[3]`` to a lane's product register, which the
plan expected at about -0.15 ns, was rebuilt by the new synthesis and stands
at +0.367 ns after routing.

The same groups on the final layouts, from ``make path-report`` (flat, both
levels with their extracted parasitics, functional mode), against release
1.2 at 8.68 ns (S7's parasitics), and for 2.0 on S10's parasitics:

=============================================  ==========  ==========  ==========  ==========
Group                                          Setup 1.2   Setup 2.0   Hold 1.2    Hold 2.0
                                               slow        slow        fast        fast
=============================================  ==========  ==========  ==========  ==========
every path                                     +0.720      +0.127      +0.034      +0.062
``stage_pass_q[3]`` to lane products           +0.720      +0.367      +0.601      +0.614
single-port memory reads                       +1.293      +0.421      +2.125      +2.140
two-port memory reads, live-tap loop           +2.415      +1.205      +1.722      +1.733
broadcast into the partitions                  +6.247      +5.713      +0.189      +0.225
top into the partitions                        +4.400      +3.527      +0.175      +0.186
partitions to the top                          +5.675      +4.873      +0.260      +0.259
=============================================  ==========  ==========  ==========  ==========

The worst 2.0 path runs from the sample memory's read register to the error
word (``read_data_q[1][33]`` to ``error_word_q[0]``). The single-port reads
keep 0.42 ns of the plan's 0.84 ns for wire, setup and clock variation:
on the worst read in S8 (``u_pair0``, ``u_sample_0`` ``A_DOUT[52]``; in S10
the same pin of ``u_pair1``, at the same slack) the scan
flop's setup takes 0.32 ns and a buffer on the data 0.12 ns, while the
memory and the flop are clocked within 0.12 ns of each other (0.20 ns of
that common-path pessimism is credited back). The boundary paths keep more than
3.5 ns at both levels, so the 3.87 ns share of the top is not binding.
S8's top, before the balance change, gave the same figures within 0.06 ns
(flat hold +0.052 ns, top into the partitions +3.467 ns).

Sign-off slack of each level (S10, the level's own run with the partition
timed by its views at the top):

===================  ==================  ==================  ==================
Level, mode          Slow                Typical             Fast
===================  ==================  ==================  ==================
partition, func      +0.128 / +0.235     +2.580 / +0.147     +3.028 / +0.082
partition, shift     +18.143 / +0.235    +18.804 / +0.147    +19.180 / +0.082
top, func            +1.366 / +0.282     +2.056 / +0.148     +2.407 / +0.062
top, shift           +16.867 / +0.282    +17.866 / +0.148    +18.425 / +0.062
===================  ==================  ==================  ==================

Each cell gives setup / hold in ns. At 1.2 (S7) the partition read +0.720
setup slow and +0.086 hold fast, the top +2.012 and +0.034; S8's top,
before the balance change, read +1.373 and +0.052. Hold was
repaired after the clock tree in both modes, and shift-mode hold at the fast
corner is +0.082 in the partition and +0.062 at the top, so the scan-in
paths that the review (R15) names hold without any clock being delayed.

Runs
----

=========  ==============  ======================================  ========  =====  ========  ========  =====  =====================
Run        Commit          Stage                                   WNS (ns)  TNS    Hold      Overflow  DRC    Area (um2)
=========  ==============  ======================================  ========  =====  ========  ========  =====  =====================
P20        before          partition, placement (flow estimate)    +0.216    0      not       0         not    1,139,360 (flow)
           ``547a583``                                                              repaired            run
P20        before          partition, clock tree                   +0.353    0      +0.100    0         not    1,158,615 (flow)
           ``547a583``                                                                                  run
P20        before          partition, global route and repair      +0.399    0      +0.100    0         not    1,162,608 (flow)
           ``547a583``                                                                                  run
T20        before          top, placement (flow estimate)          +1.521    0      +0.295    0         not    7,221,927 (flow)
           ``547a583``                                                                                  run
T20        before          top, global route and repair            +1.341    0      +0.076    0         not    7,285,671 (flow)
           ``547a583``                                                                                  run
W20        ``6125d58``     working build, whole sign-off of both   +0.128    0      +0.082    0         0      616,040 / 679,148
                           levels: every check passed but the                       +0.052
                           record, which needs ``--record``
S8         ``65ee18f``     clean build, ``make signoff`` with      +0.128    0      +0.082    0         0      616,040 / 679,148
                           ``--record``; the clock trunk check     +1.373           +0.052
                           failed (4 misses at the top)
R4         ``65ee18f``     ``--release`` on S8's build             +0.128    0      +0.082    0         0      616,040 / 679,148
                                                                   +1.373           +0.052
W21        ``e8fe9ac``     working build, top rebuilt, whole       +1.366    0      +0.062    0         0      678,733
                           sign-off of the top: every check
                           passed but levels, which reads W20's
                           partition run (failed on its record)
S10        ``e8fe9ac``     clean build, ``make signoff`` with      +0.128    0      +0.082    0         0      616,040 / 678,733
                           ``--record``: SIGNOFF PASS at both      +1.366           +0.062
                           levels, every own check passes
R5         ``e8fe9ac``     ``--release`` on S10's build            +0.128    0      +0.082    0         0      616,040 / 678,733
                                                                   +1.366           +0.062
=========  ==============  ======================================  ========  =====  ========  ========  =====  =====================

The flow's figures (marked) are its own estimates and its design area, the
memories included. Where two figures stand, the first is the partition's and
the second the top's. Overflow is the global router's total at placement and
at routing.

Power, drop and current density
-------------------------------

=============================================  ==============  ==============  =======
Figure                                         1.2 (S7)        2.0 (S10)       Ratio
=============================================  ==============  ==============  =======
partition power on its workload                29.96 mW        33.52 mW        1.119
top power with four partitions                 127.96 mW       143.08 mW       1.118
drop at peak, top                              0.459%          0.511%          1.113
drop at peak, partition                        0.032%          0.033%
drop at 1.25 times peak, levels added          0.613%          0.677%          1.104
worst current density, partition               19.9%           23.2%           1.166
worst current density, top                     23.6%           26.4%           1.119
=============================================  ==============  ==============  =======

The top's configuration takes the 2.0 partition's measured 33.52 mW for each
of its four partitions. Power rose by 12%, about what the clock gives. No
element came near 90% of half the DC limit, so the grid of release 1.0 is
kept unchanged, with no strap widened. S8's figures were the same to the
digits shown.

Clock tree, spares and the rest
-------------------------------

Flat timing over every register of every level gives ``core_clk`` insertion
2.926 ns and skew 0.364 ns at the slow corner, 1.283 ns and 0.144 ns at the
fast one (1.2: 2.887 ns and 0.355 ns slow); the limits are 5.1 ns and 0.7 ns.
Flat setup is +0.127 ns and flat hold +0.062 ns. Scan shift passed through 8
of 8 chains at each level (5,683 and 30,503 flops), no control output was
unknown after reset (3,787 samples), and the stricter antenna deck found no
marker on either final GDS (609 s and 1,358 s).

The clock trunk check passes on S10's top: 19 nets, 194 wires and 240 vias,
every via from Metal4 up with two cuts and every wire at twice the minimum
width. On S8's top (``65ee18f``) it failed with 4 misses in the same 19 nets
and 240 vias::

  clock trunk: MISS core_clk_branch_delay_u_pair08872: via Via4_YX at (1663.68, 1354.92) has 1 cut, under 2
  clock trunk: MISS core_clk_branch_u_pair2: Metal4 wire (1668.00, 1013.67) to (1668.00, 1015.56) is 0.20 um wide, under 0.40 (tapered)
  clock trunk: MISS core_clk_centre: via Via4_YX at (1908.48, 1370.04) has 1 cut, under 2
  clock trunk: MISS core_clk_centre: via Via4_YX at (1785.60, 1187.76) has 1 cut, under 2

The 2.0 partition's tree is shorter, so the top delays each partition branch
by about 0.24 ns to balance it against its own registers. In steps of one
``sg13g2_buf_2`` (about 0.12 ns) the balance put two of them on each branch,
abutting the branch repeater (-0.236 ns against the top's registers, then
-0.119 and -0.024 ns). The route stage's trunk rounds then ended after three
cycles with markers between those short trunk nets at triple spacing and one
against a VSS strap on Metal5, and left the vias there single and one taper
narrow. Three changes to the balance were tried, each from the same placed
top, and judged on the routed layout by the trunk check:

- A tolerance of 0.12 ns (one ``sg13g2_buf_2`` a branch, -0.119 ns) cleared
  the centre, but ``core_clk_trunk_0`` kept three single Via4 cuts against a
  VDD strap on Metal5. Not kept.
- One ``sg13g2_dlygate4sd1_1`` a branch balanced within 0.004 ns at the slow
  corner, but the router took ``core_clk_centre`` 29 um up to TopMetal1,
  and the route stage stopped with an error where the trunk rounds found no
  double cut for its TopVia1. Not kept: the trunk nets' layer range is a
  preference that the router may leave, and the rounds double cuts only
  between Metal4 and Metal5.
- A ``sg13g2_buf_1`` step ahead of the ``sg13g2_buf_2`` one (one of each a
  branch, -0.037 ns slow, -0.079 ns fast) routed with no marker left after
  the first cycle and every via doubled. Kept, in release 2.0's top settings
  (``e8fe9ac``).

The kept cells still abut the branch repeater as the two ``sg13g2_buf_2``
did, so nothing in the setting itself keeps their trunk nets clear; the
trunk check on the routed layout is what shows that they are. The sign-off
command's clock and routing checks passed on both layouts.

The spare islands are those of release 1.1, planned on a legalized
placement and fixed before the stage's final legalization, the tree and
routing: 58 islands of 12 cells in the partition (696 cells, 2.42% of the
28,777 cells at placement, worst distance 99.9 um) and 65 at the top (780
cells, 4.11% of 19,000 cells at placement, worst distance 99.9 um). The top
needs more than about 2% for the same reason as in release 1.1: its strip
needs three rows of islands.

Function, mutants and coverage
------------------------------

The benches of release 1.2 judged 2.0 at ``+period_ns=7.8125`` through the
release's bench patch, which replaces the expected ``REVISION`` with 0x20
and removes or loosens nothing. Latency from decision to last tap is 1,066
cycles at the top and 1,039 at the partition's ports, and busy time 1,066
and 1,035 cycles a symbol, the same cycle counts as at 1.2. Coverage is 100%
of lines and branches at both levels. The mutant draws caught 27 of 30 and
19 of 20 at each level, with the survivors of release 1.2, whose reasons
the verification plan gives.

What was not checked
--------------------

- Density rules were not run, since neither level has metal fill.
- The release run leaves out the kit's extra DRC rules; S8 and S10 ran them
  on both levels.
- The top's signoff run times the partitions by their timing views; the
  flat timing check and the path report time them flat.
- ``make signoff RELEASE=1.2`` on a second clean clone of ``65ee18f``
  (run S9) ended ``SIGNOFF PASS`` at both levels (30 and 31 passed) with
  every own check passing, the 1.1 partition configuration with its new
  goals included. ``e8fe9ac`` changes no input of releases 1.0 to 1.2, and
  it was not run again there. In S10's build, ``make release`` gave the
  recorded bytes of 1.0, 1.1 and 1.2; its 2.0 layouts are the new record
  (the partition's equal to S8's, the top's GDS ``26d8b1fb...`` in place of
  ``92041e83...``).

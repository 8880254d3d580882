Whole sign-off of both levels
=============================

Both levels were rebuilt from a clean build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran the whole sign-off command on the partition and
then on the top, followed by the project's own checks. This record covers the
changes that the first runs called for and the final runs.

Partition bench
---------------

The partition's own mutant draw had caught 25 of 30 (bar 26). The survivors
needed a bench at the partition's ports, since the top never sends gaps
between step beats. The partition bench now takes a case that the model
writes for one partition (symbols 0 to 23 of a mixed slot) and compares the
tap stream word by word, with the beats back to back (``+test=stream``) and
with random idle cycles, random data on idle cycles and ``tap_stop`` held
(``+test=gaps``). The draw then catches 27 of 30 and 18 of 20 in control
logic::

  PASS  mutants      2 of 2 items passed, 356 s
        note: survivor 7 (all): rtl/common/clock_gate.sv:10: ... clk inverted at pin CLK of
              u_error_unit.g_antenna[0].g_chip[11].u_error_gate.u_cell
        note: survivor 18 (all): rtl/antenna_pair/code_window.sv:69: u_code_window.window_chip_q is never reset
        note: survivor 26 (all): rtl/antenna_pair/code_window.sv:69: u_code_window.window_chip_q is never reset

The three survivors change no output in the functional mode (see the
verification plan, Mutants). The sign-off command notes that the top's bench
alone catches 83.3% of the partition's draw, which is the figure that binds at
a release, where extra benches do not count.

Clock trunk
-----------

The trunk check had found 43 misses: the route stage gave any trunk net that a
router marker touched back to the router, which then used single cuts again,
and the partition's net from its clock pin to the root buffer had the tree
builder's minimum-width rule. Three changes cleared them:

- A via that a marker touches steps through its four double-cut variants
  (along the upper wire, then along the lower wire), and a widened path that a
  marker touches keeps the router's width. Only markers on trunk nets count.
  The router clears what no such change clears, and the rounds start again.
- The partition's clock pin is fixed in the middle of its slot with 4 um free
  on each side, on Metal4 at 0.4 um, so the double cuts find room. Its diode
  sits beside the root buffer, not at the pin, so the net runs straight to the
  buffer.
- The net from the pin to the root buffer takes the trunk rule and the same
  rewrite in the partition's route stage.

::

  route: trunk cycle 1 round 1, 9 vias doubled, 5 paths widened, 0 markers        (partition)
  route: trunk cycle 3 round 1, 143 vias doubled, 1 paths widened, 0 markers      (top)
  clock trunk: PASS (19 nets, 235 wires, 284 vias, 0 misses)

Supply taps and current density
-------------------------------

The first current check read 170% on single TopVia2 cuts of the south VSS
taps. Two things were behind that figure. The solver joins the cuts of a via
array near one of its nodes into a few elements, and the check put each
element's whole current on the one cut nearest to it. The check now sums the
elements at their node on the lower layer, gives each via to its nearest node
and shares a node's current over the cuts it holds; two new tests show an
array of nine cuts passing under its limit and failing over it. Separately,
the top's power in that run had left the partitions out (8.2 mW), because a
hardened block's power comes only from its Liberty unless
``power.macro_mw`` gives it. The configuration now gives each partition its
own run's 28.86 mW, and the top draws 123.6 mW.

The south taps were also widened from 20 to 36 um, because the VDD ring
leaves the south VSS pins only 7.36 um of height for their vias, and a VSS
crossing was allowed to overlap VSS straps. Vias that the grid already has
where a crossing overlaps a strap are left alone; the first build without
that rule gave 67 cut-spacing markers. Runs S1 and S2 signed off this grid,
but the top's DRC in them ran the kit's main rules alone. With the extra
rules (run S3) the 36 um TopMetal1 crossings broke the slit rule::

  fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
       at (960.00, 20.68) in tracker_top, (2724.00, 20.68) in tracker_top

The south taps are now 28 um, and a crossing may hold a strap of its own rail
only wholly inside it, so that no strap can widen it (run S4).

=====================================  =============  ==============
Current check, top, VSS TopVia2        Before         After
=====================================  =============  ==============
Power in the IR run                    8.2 mW         123.6 mW
Worst element, as one cut              151%           --
Worst cut, shared over its node        --             21.2%
=====================================  =============  ==============

Assertions from a random start
------------------------------

The top's first whole run failed ``gatesim`` from its third random start::

  fail synth/test=workload: fails from seed3: %Error: antenna_pair.sv:176:
  Assertion failed in tracker_tb.dut.u_u_pair1: broadcast beat while the passes run

At the top, the partition is simulated as its RTL, and at the first clock edge
from a random start the synchronized reset has no defined value. Every RTL
assertion of both levels now waits for both the raw and the synchronized
reset. This is the only RTL change of these runs; the gate drives nothing
else and leaves no cells.

Runs
----

``S1`` was ``make signoff SIGNOFF_FLAGS=--record`` on ``b875c47`` (the top's
configuration from ``5e55fc3``): the partition passed, and the top failed
``gatesim`` alone, as above; every own check passed. ``S2`` was the same
command on ``836c1c9``, after the assertion change. The build folder was
empty before ``S1``, and a clean clone of ``5e55fc3`` rebuilt both levels to
DEF and GDS files equal to the signed-off ones byte for byte.

S2 ran the top's DRC on the kit's main rules alone. ``S3`` was the top's
whole run with the extra rules too, on ``91819a3``: it failed ``drc`` on the
slit rule of the south tap crossings (see Supply taps). ``S4`` was the top's
whole run with ``--record`` on ``0e4c9c9``, with 28 um south taps and every
DRC rule, followed by ``make checks`` on S2's partition run and S4. The
table gives the partition from S2 and the top from S4.

::

  SIGNOFF PASS antenna_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (S2)
  SIGNOFF PASS tracker_top: 30 passed; not applicable: frozen, rebuilt, faults, record                   (S4)

==========================  ================  ================
Figure                      antenna_pair, S2  tracker_top, S4
==========================  ================  ================
Setup, func, slow (ns)      +0.721            +2.147
Setup, func, typical (ns)   +3.086            +2.886
Setup, func, fast (ns)      +3.488            +3.251
Setup, shift, slow (ns)     +18.317           +7.719
Hold, func, slow (ns)       +0.216            +0.284
Hold, func, typical (ns)    +0.133            +0.133
Hold, func, fast (ns)       +0.086            +0.039
Hold, shift, fast (ns)      +0.086            +0.039
Clock latency, slow (ns)    1.600             2.782
Clock skew, slow (ns)       0.157             0.167
Port skew, slow (ns)        0.051             0.062
IR drop at peak, worst (%)  0.030 (VSS)       0.444 (VSS)
Power (mW)                  28.86             123.6
DRC, main and extra rules   clean, 1,637 s    clean, 2,052 s
LVS                         clean             clean
Coverage, lines / branches  100% / 99.5%      100% / 100%
Mutants, all / control      27/30, 18/20      27/30, 19/20
Synthesized cells           23,818            14,130
==========================  ================  ================

The partition's worst setup path runs from ``u_pass_control.stage_pass_q[3]``
to a lane's product register (+0.721 ns, against +1.024 ns in the first route
run), and its worst hold is at the sample memory's enable (+0.086 ns). The
top's worst hold is inside the tap collector's east arm (+0.039 ns at the
fast corner).

The project's checks on S2 and S4::

  all            flat_timing      pass     setup 0.720 ns, hold 0.039 ns, latency 3.041 ns, skew 0.358 ns
  all            ir_levels        pass     0.593% at 1.25 times peak over 2 levels (limit 2.0%)
  antenna_pair   electromigration pass     worst 19.9% of half the DC limit at 1.25 times peak, 350193 items
  tracker_top    electromigration pass     worst 22.8% of half the DC limit at 1.25 times peak, 391197 items
  tracker_top    clock_trunk      pass     19 nets, 234 wires, 277 vias, 0 misses
  antenna_pair   scan_shift       pass     8 of 8 chains, 5683 flops
  tracker_top    scan_shift       pass     8 of 8 chains, 30471 flops
  tracker_top    reset_unknown    pass     3787 samples, none unknown
  SIGNOFF PASS

CI (``.ci/run``) passed 10 of 10 steps with an empty ``HOME`` in clean clones
of ``fc413de`` and of ``a9db3da``, in about seven minutes each. A clean clone
of ``a9db3da`` rebuilt both levels to DEF and GDS files equal to those that
S2 and S4 signed off, byte for byte.

Not checked
-----------

Neither level has metal fill, so the kit's density rules were not run. The
kit's antenna deck in a stricter form (a driver joined only on a higher metal
not counted as a diode) was started on S2's top GDS and stopped unfinished
after 90 minutes, so its result is not known; the sign-off antenna check
passes at both levels. ``make signoff`` ran end to end in S1 and S2, not after
the tap fix of S4. The partition's router check lists four redundant Metal1 wiring loops
(``_11839_``, ``seed_data[25]``, ``net1001``, ``net4614``) and two places where
a wire lies inside the triple spacing of the partition's clock-net rule;
neither is a fault under the technology rules, which the sign-off routing and
DRC checks hold.

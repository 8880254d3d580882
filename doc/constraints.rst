Constraints
===========

Lijiang-CTR is timed in two modes at both levels. The constraints of the top
level ``tracker_top`` are in ``constraints/tracker_top/`` and those of the
partition ``antenna_pair`` in ``constraints/antenna_pair/``, one file for each
mode. The flow times the functional mode (``func.sdc``), and sign-off reads
both. These files serve releases 1.0 to 1.2 at 115.2 MHz.

Release 2.0, the 128 MHz grade, has its own files for each level and mode:

- ``constraints/2.0/antenna_pair/func.sdc``
- ``constraints/2.0/antenna_pair/shift.sdc``
- ``constraints/2.0/tracker_top/func.sdc``
- ``constraints/2.0/tracker_top/shift.sdc``

The 2.0 functional files differ from those of release 1.0 only in the figures
that follow the core period, which are given below. Scan shift runs at 40 ns
in both grades, so each 2.0 shift file reads the release 1.0 shift file of its
level unchanged. Release 2.0 leaves the files of release 1.0 as they are.

Release 3.0, the 128 MHz grade on the compact die, reads release 2.0's files
for both levels and both modes. Its period and port budgets are those of
release 2.0, so it needs no files of its own, and every figure given below
for release 2.0 holds for release 3.0 as well. Releases 2.1 and 3.1 read the
files of release 2.0, and release 1.3 those of release 1.0, at both levels;
release 1.3's partition is the layout of release 2.0, judged against the 1.0
files.

Clocks and modes
----------------

========  ===========  ============  ============  ===================================
Mode      Releases     ``core_clk``  ``reg_clk``   Held by case analysis
========  ===========  ============  ============  ===================================
func      1.x          8.68 ns       32.55 ns      ``scan_en`` = 0, ``scan_mode`` = 0
func      2.x, 3.x     7.8125 ns     32.55 ns      ``scan_en`` = 0, ``scan_mode`` = 0
shift     all          40 ns         40 ns         ``scan_en`` = 1, ``scan_mode`` = 1,
                                                   ``core_rst_n`` = 1, ``reg_rst_n`` = 1
========  ===========  ============  ============  ===================================

The partition has ``core_clk`` only. Every clock gets 0.25 ns of setup and
0.05 ns of hold uncertainty, and every cell and net is derated by 5% early and
late. Each input is driven by ``sg13g2_buf_4`` and each output carries 10 fF.
In shift mode the tester holds both resets inactive, because ``scan_mode``
passes the raw resets around the synchronizers and a reset pulse would clear
the chains.

Port budgets
------------

A budget is the part of the period that lies outside the block. It counts
from the mean arrival of the clock at the block's registers, which the SDC
takes from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``. Before the clock
tree is built the procedure gives the ideal clock, and after it a reference pin
at the register nearest the mean, so you must source the SDC again once the
tree exists. Every budget holds in both directions of its interface, so a
ready output is budgeted like its data, and every minimum delay is 0.

The figure left inside is the period less the budget and the setup
uncertainty. It covers the path between the pin and the first or last flop
behind it. The budgets are the same in both grades, so at 7.8125 ns every
``core_clk`` port has 0.8675 ns less inside.

=================  ===================  ============  ======  ===========  ===========
Interface          Ports                Clock         Budget  Left inside  Left inside
                                                              at 8.68 ns   at 7.8125 ns
=================  ===================  ============  ======  ===========  ===========
samples            ``sample_*``         ``core_clk``  4.4 ns  4.03 ns      3.16 ns
seeds              ``seed_*``           ``core_clk``  4.4 ns  4.03 ns      3.16 ns
decisions          ``decision_*``       ``core_clk``  3.1 ns  5.33 ns      4.46 ns
tap output         ``tap_*``            ``core_clk``  3.1 ns  5.33 ns      4.46 ns
register port      ``cfg_*``            ``reg_clk``   14 ns   18.3 ns      18.3 ns
scan               ``scan_in``,         ``core_clk``  2.5 ns  5.93 ns      5.06 ns
                   ``scan_out[6:0]``
scan, chain 7      ``scan_out[7]``      ``reg_clk``   2.5 ns  29.8 ns      29.8 ns
=================  ===================  ============  ======  ===========  ===========

The first five budgets are the specification's. At 8.68 ns the sample and
seed ports leave the top 4.03 ns, enough for the pin's buffer and the first
register of the west arm next to the west edge, and the decision and tap
ports leave 5.33 ns for the east arm.

The scan budgets follow from the partition boundary below. A chain enters at
the south edge, passes the four partitions and then the top's own flops, and
leaves back at the south edge. The partition gives the top
4.3 ns for its side of each boundary, and the wire from the south edge to the
nearest port slot takes up to 1.8 ns of that, which leaves the tester 2.5 ns
each way. In release 2.0 the top's side is 3.87 ns and the tester keeps its
2.5 ns, so the wire from the south edge to the nearest port slot must fit in
1.37 ns. Chain 7 ends with the top's ``reg_clk`` flops behind a lockup latch, so
``scan_out[7]`` is timed on ``reg_clk``. In shift mode the same argument with
half of the 40 ns period gives 18 ns each way, and the data and register ports
keep their functional budgets.

Partition boundary
------------------

Every signal between the top and a partition is registered on both sides, so
each boundary path runs from a flop on one level to a flop on the other. In
releases 1.0 to 1.2 the 8.68 ns period is split at the partition's port:

======================================================  ========
Share                                                   Time
======================================================  ========
Top flop, clock to output                               0.5 ns
Top wire from the strip to the port slot                up to 3.1 ns
Clock skew between the levels (the skew target)         0.7 ns
**Input and output budget of the partition**            **4.3 ns**
Setup uncertainty                                       0.25 ns
Partition wire and flop, port to first register         4.13 ns
======================================================  ========

The top's side is the larger one, because its broadcast and collector flops
sit in the middle of the strip and reach all four port slots, while the
partition registers each port next to its slot. All partition ports have
this budget, the chain ports included, since the chains run from one
partition to the next. In shift mode the chain ports get half the period,
20 ns, in both grades.

Release 2.0 divides its 7.8125 ns in the same proportion, 4.3 / 8.68 of the
period to the top, which gives the top 3.87 ns. The top's flop and the skew
target keep their figures, so the top's wire loses 0.43 ns. The partition
keeps the remaining 3.94 ns less the setup uncertainty:

======================================================  ========
Share                                                   Time
======================================================  ========
Top flop, clock to output                               0.5 ns
Top wire from the strip to the port slot                up to 2.67 ns
Clock skew between the levels (the skew target)         0.7 ns
**Input and output budget of the partition**            **3.87 ns**
Setup uncertainty                                       0.25 ns
Partition wire and flop, port to first register         3.69 ns
======================================================  ========

Hold at the boundary is left to flat timing of the whole design, since a
negative minimum delay would make the partition pad every input for a skew
that the top's clock tree is built to remove.

Exceptions
----------

================================  =============================================
Exception                         Reason
================================  =============================================
``set_max_delay`` of one          In the functional mode ``reg_clk`` and
``core_clk`` period (8.68 ns, or  ``core_clk`` are asynchronous and meet only
7.8125 ns in releases 2.x and     in the register block's handshake. One
3.x) with                         ``core_clk`` period lets a held word land
``-ignore_clock_latency``, and    before the request that qualifies it leaves
``set_false_path -hold`` between  its synchronizer.
the clocks, func mode only
``set_false_path -hold`` from     In shift mode ``scan_en`` is 1, so every
``reg_clk`` to the D pins of the  scan flop takes its scan input and these D
register block's ``core_write``,  pins carry no data. The ``reg_clk`` tree
``core_addr``, ``core_wdata``     arrives about 1.5 ns before the ``core_clk``
and request synchronizer flops,   tree, so their hold would otherwise fail by
shift mode only                   up to 1.24 ns.
``set_max_delay`` from the        The resets are asserted asynchronously and
reset ports, one period of their  released through a synchronizer at each
own clock, with no hold           level, and from release 1.3 on ``core_rst_n``
(``core_rst_n`` 8.68 ns, or       also through one on ``reg_clk`` for the
7.8125 ns in releases 2.x and     register port. The bound keeps the releases
3.x, at both levels;              within a cycle of each other, and the top
``reg_rst_n`` 32.55 ns)           waits for ``status_alive`` from every
                                  partition.
================================  =============================================

There are no clock groups and no false paths across whole clocks, so every
crossing keeps its bound.

Scan shift crossing
-------------------

In shift mode the tester drives ``core_clk`` and ``reg_clk`` from one edge at
the same 40 ns period, and the SDC times them as one synchronous pair with no
exception on the scan path. The only scan path between the clocks is chain 7,
from the last ``core_clk`` flop through the lockup latch ``scan_lockup_7``
(open while ``core_clk`` is low) to the first ``reg_clk`` flop. The latch
holds the data for half a period, so the crossing has about 20 ns of setup
and of hold margin. Its slack over both levels, from the flat timing check:

=======  ===========  ==========  =========================================
Corner   Setup slack  Hold slack  Endpoint
=======  ===========  ==========  =========================================
slow     17.010 ns    22.083 ns   ``u_register_block.held_addr[9]``, SCD
fast     18.503 ns    20.935 ns   ``u_register_block.held_addr[9]``, SCD
=======  ===========  ==========  =========================================

These figures come from the flat timing check of ``make signoff`` on the
release build (run S5, commit ``470fe2c``).

Memory read paths
-----------------

At the slow corner the single-port macros' clock-to-output is 6.4 ns, or
6.72 ns with the 5% late derate, and the two-port macro's is 5.25 ns, or
5.51 ns derated.

===========  =================  ==================  ===================
Macro        Clock to output,   Left at 8.68 ns     Left at 7.8125 ns
             derated
===========  =================  ==================  ===================
single-port  6.72 ns            1.71 ns             0.84 ns
two-port     5.51 ns            2.92 ns             2.05 ns
===========  =================  ==================  ===================

The time left is the period less the setup uncertainty and the derated
clock-to-output (7.8125 - 0.25 - 6.72 = 0.84 ns for the single-port macros at
128 MHz). It must cover the wire, the setup of the first flop and the clock's
on-chip variation between the macro and that flop. The two-port macro's
read register, on the live-tap loop, has about 1.9 ns of its 2.05 ns for its
setup and wire once the clock's variation is taken out. At 128 MHz the
single-port read flop must therefore stand at the macro's pins.

Timing fixes of release 2.0
---------------------------

Where release 2.0 misses timing, the fixes below are allowed, cheapest first:

1. Synthesis and placement settings that a path report justifies.
2. A copy of a register with a high fanout, such as the partition's
   pass-control register, one copy per lane group.
3. Read-data flops at the macro pins, whose clocks never arrive earlier than
   the macro's own.
4. Useful skew on capture flops, only where the path that follows the flop
   has the slack, each case written into the subsection below with its
   reason.
5. A change of the RTL, only where a report of the 128 MHz placement gives
   the reason. Each change is a patch in ``eco/2.0``,
   proved or tested to keep every port's transfers.

Delayed clocks and hold
~~~~~~~~~~~~~~~~~~~~~~~

Delaying a flop's clock by d takes d of hold margin from every path into that
flop, not only from its functional data path. The first path to fail is the
scan input from the previous flop of its chain, whose Q to SI delay is about
0.1 ns at the fast corner. A clock delayed by 0.2 ns, against a neighbour
with an undelayed clock and 0.05 ns of hold uncertainty, leaves that path at
about -0.15 ns. Only shift mode times the scan input, so a hold repair run in
the functional mode alone never sees it. Hold is therefore repaired after the
clock tree in both modes, or the chains are stitched so that flops with
delayed clocks follow each other.

Useful skew and path fixes of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 uses no useful skew. It uses none of the fixes after the first
in the list above.

Checking the constraints
------------------------

You can hold each level's constraints to the specification's limits before
layout with the early mode of the sign-off command, on the synthesized
netlist or on a placed DEF::

    signoff run signoff/antenna_pair.toml --early build/antenna_pair/synth/netlist.v
    signoff run signoff/tracker_top.toml --early build/tracker_top/placed.def

For releases 2.0 and 3.0 you give the level's configuration in
``signoff/2.0/`` or ``signoff/3.0/`` in the same way.

The flow reads ``func.sdc`` at every stage and lists each name in it that
matches nothing. After placement it writes every endpoint without a
constraint, and every other fault of the layout, to ``reports/placed.checks``
in the level's build folder.

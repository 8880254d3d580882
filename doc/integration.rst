Lijiang-CTR integration guide
=============================

``tracker_top`` is delivered as a hard block in IHP SG13G2, of
3,574.08 x 2,381.40 um in releases 1.3 and 2.1 and of 3,337.92 x 2,222.64 um
in release 3.1, the compact die. It holds its own logic, four copies of the
partition ``antenna_pair`` and 16 SRAM macros. You connect it through 693 signal pins on its west, east
and south edges and ten TopMetal2 supply taps on its north and south edges,
and you clock it with ``core_clk`` and ``reg_clk``. The ports and their
protocols are given in the interface description.

Speed grades
------------

The block comes in two speed grades with the same function and ports. They
differ in the frequency of ``core_clk``. The 128 MHz grade comes on two dies.
Release 2.1 has the pins, outline and supply taps of the 115.2 MHz release
1.3, and release 3.1 is a smaller die with its own LEF, pin positions and
supply taps. These three are the delivered parts. They replace releases 1.2,
2.0 and 3.0, whose handling of restarted slots and of register accesses
across a core reset they correct (interface description, sections Samples,
Decisions and Register port):

=========  ========  ===================  ===================  =====================  ==========
Grade      Release   ``core_clk``         ``reg_clk``          Die (um)               REVISION
=========  ========  ===================  ===================  =====================  ==========
115.2 MHz  1.3       115.2 MHz, 8.68 ns   30.72 MHz, 32.55 ns  3,574.08 x 2,381.40    0x13
128 MHz    2.1       128 MHz, 7.8125 ns   30.72 MHz, 32.55 ns  3,574.08 x 2,381.40    0x21
128 MHz    3.1       128 MHz, 7.8125 ns   30.72 MHz, 32.55 ns  3,337.92 x 2,222.64    0x31
=========  ========  ===================  ===================  =====================  ==========

The partition's abstract, which you read only to work with the block flat
(section Views), is 1,727.04 x 956.34 um in releases 1.3 and 2.1, which
both take the partition of release 2.0, and 1,608.96 x 892.08 um in release
3.1, which takes that of release 3.0.

Both grades run at 1.28 Mchip/s, with 90 core cycles a chip at 115.2 MHz and
100 at 128 MHz. The latency and busy-time bounds are counted in cycles, so in
the 128 MHz grade the last tap word of a symbol leaves within 10.16 us of the
decision, against 11.28 us in the 115.2 MHz grade. The port budgets are the
same in ns in both grades.

Software tells the parts apart by the ``REVISION`` register. Its high digit
names the part: 1 for the 115.2 MHz die, 2 for the 128 MHz die and 3 for the
compact 128 MHz die. A workaround for a fault of one part can therefore be
keyed on that digit and leave the others alone.
You must use the views of the release that matches your clock and your die,
because each release is a separate layout, timed only at its own period.

Views
-----

You receive the views of both levels, in ``build/views/tracker_top/`` and
``build/views/antenna_pair/``. The top's GDS holds the whole layout, the
partitions and memories included. You need the partition's views only to
simulate, time or run LVS on the block flat, because the top's netlist instantiates
``antenna_pair`` four times and the top's parasitics leave the partitions'
nets out.

======================  =======================================================
File                    Content
======================  =======================================================
``NAME.gds``            the final layout
``NAME.lef``            abstract with the outline, the pins and their antenna
                        figures, and the obstructions
``NAME_CORNER.lib``     timing view of one corner, ``slow`` (1.08 V, 125 C),
                        ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C)
``NAME.v``              netlist for simulation and timing, without fill,
                        decap, diodes, taps and end caps
``NAME_lvs.v``          netlist for LVS, with every cell and the supplies
``NAME_RC.spef``        parasitics of one RC corner, ``max``, ``typ`` or
                        ``min``
``NAME_MODE.sdc``       stand-alone constraints of one mode, ``func`` or
                        ``shift``
``lef_check.txt``       the abstract checked against the netlist and the
                        layout
``sdc_check.txt``       each mode's constraints read back and timed again
``liberty_check.txt``   the timing views against the routed level's own port
                        timing
``manifest.tsv``        every file with its size, SHA-256, commit and tree
                        state
======================  =======================================================

Building the views
~~~~~~~~~~~~~~~~~~

You build everything from the repository root:

========================  =====================================================
Command                   What it does
========================  =====================================================
``make signoff``          builds both levels from a clean checkout to GDS,
                          runs the sign-off command on each into
                          ``build/signoff/NAME`` and then the project's own
                          checks
``make power-reports``    reads the two sign-off runs and writes the drop and
                          current reports and drop maps to ``build/power/``
``make views``            writes every view of both levels into
                          ``build/views/NAME/``, with ``manifest.tsv``
========================  =====================================================

``make views`` never rebuilds a level. It reads the final layouts and the
partition's timing views that ``make signoff`` leaves in ``build/``, and it
stops if a layout changes while it runs.

Every view file is byte-reproducible. All view files were identical over three
rebuilds, and views made again from a clean checkout into another folder
matched the delivered ones byte for byte. Two files record how they were made
as well as what they hold. ``manifest.tsv`` names in its commit column the
commit that the views were made from, and in its tree column whether that
checkout was clean. ``sdc_check.txt`` names the folder that it checked. The
SHA-256 column therefore identifies a delivery.

Pins
----

Samples and seeds enter on the west edge and decisions and taps leave on the
east edge, all in front of the strip between the two rows of partitions. The
register port and scan sit near the middle of the south edge. The north edge
carries supply taps alone. Every signal pin is 0.2 um wide and reaches 0.72 um
into the block. Pins are at least 0.84 um apart on Metal3 and Metal5 and
0.96 um apart on Metal2 and Metal4. Positions are pin centres, y on the west
and east edges and x on the south edge, from the origin at the south-west
corner. The table gives the positions of releases 1.3 and 2.1.

=================  =====  =====  ======  ======  ======  ======  ==================
Interface          Ports  Edge   Metal2  Metal3  Metal4  Metal5  Position (um)
=================  =====  =====  ======  ======  ======  ======  ==================
samples            259    west           130             129     1,016.82 to
                                                                 1,365.42
seeds              131    west           64              67      1,126.02 to
                                                                 1,286.46
``core_clk``       1      west                           1       64.26
``core_rst_n``     1      west           1                       64.26
decisions          67     east           40              27      1,203.30 to
                                                                 1,356.18
tap output         131    east           61              70      1,117.62 to
                                                                 1,356.18
register port      83     south  45              38              1,728.48 to
                                                                 1,866.72
``reg_clk``        1      south  1                               1,808.16
``reg_rst_n``      1      south  1                               1,779.36
``scan_*``         18     south  9               9               1,619.04 to
                                                                 1,686.24
total              693           56      296     47      294
=================  =====  =====  ======  ======  ======  ======  ==================

Release 3.1 has the same pins on the same edges: samples and seeds on the west
edge, decisions and taps on the east edge, the register port and scan on the
south edge, and ``core_clk`` and ``core_rst_n`` low on the west edge near the
south-west corner. Their positions follow the smaller outline, and you take
them from release 3.1's LEF.

Clocks
------

``core_clk`` enters on the west edge on Metal5, 64.26 um above the south-west
corner, with ``core_rst_n`` at the same place on Metal3. The pin drives only
the first repeater of the block's clock trunk (``sg13g2_buf_16``), which
stands at the west end of the strip. ``reg_clk`` enters on the south edge on
Metal2 among the register port's pins, and has its own tree, which reaches
only the register port's logic. In the functional mode the two clocks are
asynchronous to each other and meet only in the register block's handshake.
Only the register port needs ``reg_clk``, and the tracker runs while it is
stopped.

The block was timed with ``sg13g2_buf_4`` driving every input, the clocks
included, and 10 fF on every output. You should drive each clock pin with at
least that strength. The timing views give the clock latency as a function of
the slew at the pin, so your chip's timing sees the effect of a slower edge.

The clock figures below are over every register of every level, with arrival,
insertion delay and skew as the specification defines them (section
Clocking). The port budgets count from the mean register arrival, so your
registers on the block's interfaces should be clocked at that arrival.

============  ======  ================  ========  ===============================
Clock         Corner  Insertion delay   Skew      Run
============  ======  ================  ========  ===============================
``core_clk``  slow    2.884 ns          0.351 ns  S5, flat timing
``core_clk``  fast    1.272 ns          0.158 ns  S5, flat timing
``reg_clk``   slow    1.079 ns          0.021 ns  S5, flat timing
``reg_clk``   fast    0.459 ns          0.035 ns  S5, flat timing
============  ======  ================  ========  ===============================

These figures were measured on the 1.0 layout at 115.2 MHz. On the delivered
parts the flat timing check gives, at the slow corner over every register,
2.826 ns and 0.360 ns (1.3, run S19), 2.822 ns and 0.370 ns (2.1, S18) and
2.870 ns and 0.395 ns (3.1, S17). The limits of 5.1 ns of insertion delay and
0.7 ns of skew hold in every release.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, and ``core_rst_n`` also through one in each partition, so your reset
need not be synchronous to the clock. Each reset port is timed with a maximum
delay of one period of its own clock and no hold check (constraints, section
Exceptions), and the timing views carry it as a setup check against that
clock. While the core reset is asserted, and until every
partition has left reset, all ready outputs and ``tap_valid`` are low. The
register port also sees ``core_rst_n`` through a synchronizer on ``reg_clk``,
and an access that a core reset meets is carried out again after it, within
the windows that the interface description gives (section Register port).

A core reset alone returns every core register to its reset value, the
configuration registers included. It clears the seed set, the snapshot ring
and the power estimates, and leaves stale taps in the tap memory, so no
decision is accepted until a full seed set has been written. Every input
stream then discards beats until its first flag. No register access is
acknowledged during a core reset, and one that is pending is carried out on
the reset values once the reset ends.

A register-clock reset alone returns the register port to idle with
``cfg_ack`` low. An access whose request had already reached the core domain
is carried out there but not acknowledged. The configuration and the core
state are kept.

While ``scan_mode`` is 1 the synchronizers pass the raw resets, so both resets
must be held inactive during scan shift.

Port budgets
------------

A budget is the part of the period that lies outside the block. It counts from
the mean arrival of the clock at the block's registers and holds in both
directions of its interface, so a ready output is budgeted like its data.
Every minimum delay is 0. The time left inside is the period less the budget
and the 0.25 ns setup uncertainty.

=====================  ==============================  ============  ======  ============  ============
Interface              Ports                           Clock         Budget  Left inside   Left inside
                                                                             at 115.2 MHz  at 128 MHz
=====================  ==============================  ============  ======  ============  ============
samples                ``sample_*``                    ``core_clk``  4.4 ns  4.03 ns       3.16 ns
seeds                  ``seed_*``                      ``core_clk``  4.4 ns  4.03 ns       3.16 ns
decisions              ``decision_*``                  ``core_clk``  3.1 ns  5.33 ns       4.46 ns
tap output             ``tap_*``                       ``core_clk``  3.1 ns  5.33 ns       4.46 ns
register port          ``cfg_*``                       ``reg_clk``   14 ns   18.3 ns       18.3 ns
scan                   ``scan_in[7:0]``,               ``core_clk``  2.5 ns  5.93 ns       5.06 ns
                       ``scan_out[6:0]``
scan, end of chain 7   ``scan_out[7]``                 ``reg_clk``   2.5 ns  29.8 ns       29.8 ns
=====================  ==============================  ============  ======  ============  ============

``scan_en`` and ``scan_mode`` are constants in each mode and have no budget,
and the resets have only the bound given under Resets. The scan budgets
follow from the partition boundary (constraints, section Port budgets).

In shift mode both clocks run at 40 ns. Every scan port then has 18 ns each
way, ``scan_out[7]`` again on ``reg_clk``, and the data and register ports keep
the budgets of the table.

Supply taps
-----------

Each rail enters through five taps on TopMetal2, three on the north edge and
two on the south edge. The taps of a pair stand side by side, VDD to the west,
10 um apart. The north taps are 20 um wide and the south taps 28 um. Every tap
reaches the die edge. The VDD pins reach 24.36 um into the block, over its
VDD ring, and the VSS pins 7.36 um, because the VSS rail crosses under the VDD
ring on TopMetal1 inside the block. The nominal places are fractions of the
die width W, and each pair stands near its place by the rule of the
specification (section Power). Releases 1.3 and 2.1 (W = 3,574.08 um) have
these taps:

=======  ==============  ===============  ===============  =====
Edge     Nominal place   VDD centre (um)  VSS centre (um)  Width
=======  ==============  ===============  ===============  =====
north    W/6             619              649              20 um
north    W/2             1,879            1,909            20 um
north    5W/6            2,988            3,018            20 um
south    W/4             918              956              28 um
south    3W/4            2,682            2,720            28 um
=======  ==============  ===============  ===============  =====

The taps of release 3.1 stand on its narrower die (W = 3,337.92 um) with the
same widths and depths:

=======  ==============  ===============  ===============  =====
Edge     Nominal place   VDD centre (um)  VSS centre (um)  Width
=======  ==============  ===============  ===============  =====
north    W/6             541              571              20 um
north    W/2             1,745            1,775            20 um
north    5W/6            2,766            2,796            20 um
south    W/4             833              871              28 um
south    3W/4            2,497            2,535            28 um
=======  ==============  ===============  ===============  =====

You must connect all ten taps. Bring a TopMetal2 strap of the tap's own net
onto each pin across the die edge, at the tap's full width. TopMetal2 is
obstructed everywhere inside the outline, so a tap cannot be reached from
above or beside it within the block. The block's drop and current figures in
the README take each tap as an ideal supply, and the drop of your grid up to
the taps adds to them.

Layers, obstructions and keep-outs
----------------------------------

The block uses every metal layer of the kit. Signals run on Metal1 to Metal5
in the partitions and on Metal1 to TopMetal1 at the top. TopMetal1 also holds
the east and west sides of the supply rings, the straps over the strip and the
channels, and the straps over each partition's supply pins. TopMetal2 carries
supply only: the rings' north and south sides, 10 um straps at a 120 um pitch
over the whole die and the ten taps.

The abstract obstructs each layer from Metal1 to TopMetal2 over the whole
outline, so no layer is free for your wires over the block. The partition's
abstract leaves TopMetal1 open on purpose, since that layer holds only its
supply pins, over which the top draws its own straps.

The flow sets no halo or keep-out outside the outline. Beyond the abstract's
obstructions and the kit's spacing rules to them there is nothing to respect.

Metal fill and density
----------------------

Neither level was filled with metal, and the kit's density rules were
therefore not run on either. The rows hold filler cells, which are not metal
fill. Fill is left to your fill step, because the density rules are judged in
windows over the whole chip, and the block's area must be filled together with
its surroundings. The block's timing was signed off without fill capacitance,
so you should time the block again in the filled chip.

Antenna rules
-------------

The block protects its own gates. Each partition has an antenna diode
(``sg13g2_antennanp``) beside every input port, the clock pin's beside its
root buffer. The top puts a diode beside every partition input and beside
every top gate that a partition output drives, and the router added diodes
where the block's own wires needed them. The top's own input ports have no
diode of their own, except 29 of the 519 that carry one from the router's
repair.

The abstract gives every pin its antenna figures: the gate area behind each of
the 519 inputs, the diffusion area on each of the 174 outputs and on the 29
inputs with a diode, and the metal and cut areas of the block's own wire to the
pin. You must check your wires into the block against these figures and add
diodes on your side where a ratio fails.

Scan
----

The block has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Each
chain runs through ``u_pair0`` to ``u_pair3`` in turn and then through the
top's own flops. Chain 7 ends with the top's ``reg_clk`` flops behind the
lockup latch ``scan_lockup_7``, which is open while ``core_clk`` is low and
holds the last ``core_clk`` flop's data for half a period.

=======  ==========  =============  =================================  ============
Chain    Flops       Per partition  Top                                Output clock
=======  ==========  =============  =================================  ============
0 to 6   3,806 each  711            962 ``core_clk`` flops             ``core_clk``
7        3,875       706            956 ``core_clk`` flops, the        ``reg_clk``
                                    latch, 95 ``reg_clk`` flops
=======  ==========  =============  =================================  ============

These are the chains of releases 1.3, 2.1 and 3.1, whose top holds 7,785
flops and whose partitions hold 5,683 each. The placement stitches the top's
flops by location behind ``u_pair3``, and chain 7 takes the ``reg_clk`` flops
behind its lockup latch, so that as the longest chain it alone sets the shift
length.

To shift, hold ``scan_en`` and ``scan_mode`` at 1 and both resets inactive, and
drive ``core_clk`` and ``reg_clk`` from one edge at 40 ns (25 MHz). A full
load takes 3,875 shift cycles. The clock gates take their test enable from
``scan_en``, so every flop is clocked while you shift.

In shift mode the two clocks are timed as one synchronous pair, and the only
scan path between them is the lockup crossing of chain 7. It has about 20 ns
of setup and of hold margin over both levels (constraints, section Scan shift
crossing), so any skew that your clock network adds between the two clock
pins in shift mode comes out of that margin.

Using the views
---------------

Read ``tracker_top.lef`` with the kit's technology LEF. Your router then keeps
off the whole outline and reaches each pin from outside it. The abstract
leaves out three things: the free routing space over the block, which it
covers with whole-layer obstructions, any obstruction on the via layers, which
are not needed while every metal layer is blocked, and the supply grid behind
the taps (rails, straps and rings). A drop analysis of your grid on the
abstract therefore ends at the taps, and the block's own drop is in
``build/power/``.

The timing views hold one corner each, written in a session with only that
corner loaded, from the functional constraints without their driving cells, so
your own drivers are counted once. They time the functional mode alone, in
which ``scan_en`` and ``scan_mode`` are held at 0 and have no arcs. Time the shift
mode flat from the netlists, the parasitics and the shift constraints.

Each level's timing views are compared with the layout's own port timing
(``liberty_check.txt``), against a limit of 50 ps. The partition is timed at
the median slews and loads of its pins in the routed top. The top is timed as
you would drive it, each port on the clock that its constraints name: the
slews that ``sg13g2_buf_4`` gives at the slow corner (0.040 ns at the median
data input, 0.23 ns at the clock pins) and 10 fF of load. On the release 3.1
build the largest differences are:

======  ===========================  ========================================
Corner  ``antenna_pair``             ``tracker_top``
======  ===========================  ========================================
slow    -1.5 ps, ``tap_data[10]``,   -4.9 ps, ``reg_rst_n`` setup
        early clock to output
typ     -1.7 ps, ``tap_data[29]``,   -5.2 ps, ``reg_rst_n`` setup
        early clock to output
fast    -1.3 ps, ``status_done``,    -5.2 ps, ``reg_rst_n`` setup
        early clock to output
======  ===========================  ========================================

Releases 1.3 and 2.1 stay within 1.0 ps (partition) and 5.4 ps (top). From
release 1.3 ``core_rst_n`` also has a recovery arc against ``reg_clk``,
because it reaches the register port's synchronizer on that clock.

The top's setup checks in the view are slightly optimistic at its south-edge
ports, whose wires inside the block are long. At the 0.3 ns slew that a
``sg13g2_buf_4`` gives at the register port, the difference reached -22 ps
(``cfg_wdata[3]``) on the release 1.2 build, still within the limit.

``NAME.v`` is for simulation and timing and ``NAME_lvs.v`` for LVS. Both
instantiate ``antenna_pair`` as ``u_pair0`` to ``u_pair3``, whose netlists are
the partition's.

The parasitics come in three files a level. The kit's calibrated extraction
rules are nominal only, so the typical file is the nominal extraction, and the
max and min files are the same with every capacitance scaled by 1.12 and 0.88.
Resistance stays nominal. The top's files leave each partition's nets out. You
read the partition's files under each of the four instance paths.

The constraints of each mode are stand-alone. They were written after the
clock tree with every budget resolved to a number, and each delay names, with
``-reference_pin``, the register nearest the mean clock arrival, so the files
need nothing else. They keep the ``sg13g2_buf_4`` drivers and 10 fF loads.
``sdc_check.txt`` shows that each file, read back, gives the worst slacks of
the source constraints at every corner. Use them to time the block alone. In
the chip your own paths replace the budgets, drivers and loads.

Not signed off
--------------

The block is signed off as the README states, with these exceptions:

- metal fill and the kit's density rules, and timing with fill capacitance
- the drop of your grid up to the taps, and the drop and current inside the
  SRAM macros, which are read as abstracts
- scan capture, since only the functional and shift modes are timed, and the
  switching of ``scan_en``, which is a constant in both
- every open item that the release notes list

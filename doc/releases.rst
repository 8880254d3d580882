Release notes
=============

Lijiang-CTR comes as three parts of the same function. Release 1.2 runs at
115.2 MHz (8.68 ns, 90 cycles a chip). Release 2.0 runs at 128 MHz
(7.8125 ns, 100 cycles a chip), for receivers whose clock generator runs at
100 times the chip rate. Release 3.0 is the compact die of the 128 MHz grade.
Releases 1.0 and 1.1 are the steps that led to 1.2, and each later release
is built along that chain from one checkout.

Releases
--------

Release 1.2 is release 1.1 with ``STATUS`` bit 4 (hold in use) and
``REVISION`` 0x12, made at the top in metal alone from the spare cells of
release 1.1. Release 1.1 added the adaptation hold (``ADAPT_HOLD``), the
``REVISION`` register and the spare islands by an engineering change order
(ECO) on the routed 1.0 layout. Release 2.0 has the function of 1.2 with
``REVISION`` 0x20, implemented again at both levels at the new period on the
outline, memory placement, pins, grid and trunk route of 1.0, with the spare
islands of 1.1 placed during placement. Release 3.0 has the function and
clock of 2.0 with ``REVISION`` 0x30 on an outline 13% smaller (3,337.92 x
2,222.64 um), a new hard block with its own LEF, pins and supply taps. Its
partitions start at 65% utilization instead of the 52% of the 1.x and 2.x
dies, because the partition's width alone sets the die and the strip between
the partition rows needs no more room (specification, section Release 3.0,
the compact die).

The repository keeps no tags. Each release names the commit of its design;
later commits change only documents and run records unless the table says
otherwise. Before release 2.0's design commit ``e8fe9ac``, ``2309931``
moved the flat reading of both levels into one file that the flat timing
check and the path report share; no build input changed there. The GDS
hashes are the first digits of the SHA-256 sums in each release's
``layouts.sha256`` record, partition first.

.. list-table::
   :header-rows: 1

   * - Release
     - Base
     - Commit
     - Runs
     - GDS SHA-256
     - What it is
   * - 1.0
     - none
     - ``470fe2c``
     - S5, R1
     - ``98cefd21...``, ``98aeecf2...``
     - The first signed-off layout of both levels at 115.2 MHz, the frozen
       design. ``make release RELEASE=1.0`` rebuilds it from main and
       compares its layouts with ``runs/releases/1.0/layouts.sha256``.
   * - 1.1
     - 1.0
     - ``c4961e8``
     - S6, R2
     - ``83330c67...``, ``3b7c9eca...``
     - The adaptation hold and the ``REVISION`` register, taken into the
       routed 1.0 top by a functional ECO, and spare islands added to both
       levels by ECO; its configurations carry goals on what the ECO
       changed. Record ``runs/releases/1.1``.
   * - 1.2
     - 1.1
     - ``9978ea4``
     - S7, R3
     - ``83330c67...`` (the partition of 1.1), ``07857636...``
     - ``STATUS`` bit 4 and ``REVISION`` 0x12, in metal alone at the top
       from 16 spares of 1.1. Record ``runs/releases/1.2``. ``9e5c07c``
       later points the 1.1 except-list target at 1.1's own configuration;
       no build input changed.
   * - 2.0
     - 1.2
     - ``e8fe9ac``
     - S10, R5
     - ``e02c3718...``, ``26d8b1fb...``
     - The 128 MHz grade: the function of 1.2 with ``REVISION`` 0x20, both
       levels implemented again at 7.8125 ns. Record ``runs/releases/2.0``.
       ``e8fe9ac`` changed the top's clock balance steps of ``65ee18f``
       (runs S8 and R4), which had left 4 clock trunk misses.
   * - 3.0
     - 2.0
     - ``130f52b``
     - S13, R6
     - ``34d80911...``, ``731e10aa...``
     - The compact die of the 128 MHz grade: the function and clock of 2.0
       with ``REVISION`` 0x30 on a new outline, both levels implemented
       again. Record ``runs/releases/3.0``. ``0a4b3f0`` and ``847fd8f`` were
       its first two design commits, whose clean builds (S11, S12) were
       stopped for the top's taps and grid.

Both levels of release 3.0 are signed off on one clean build of commit
``130f52b``. The whole run of the sign-off command ends ``SIGNOFF PASS`` on
``antenna_pair`` and on ``tracker_top`` at 7.8125 ns (run S13), in both
modes at the slow, typical and fast corners, with the kit's main and extra
DRC rules, and the command with its release bars ends ``SIGNOFF PASS`` on
both levels of the same build (run R6). Every one of the project's own checks
passes on it. Release 2.0 keeps the verdicts of runs S10 and R5 (commit
``e8fe9ac``) and release 1.2 those of runs S7 and R3 (``9978ea4``). At
``130f52b`` both rebuild to their recorded bytes, as do 1.0 and 1.1.
``signoff/pending`` is empty. What is not signed off is listed under Open
items below.

How releases are packaged
-------------------------

Release 1.0 is the frozen design: ``rtl/``, the flow, ``constraints/`` and
``signoff/*.toml`` rebuild and judge it. Each later release names its base
release in ``eco/<release>/base`` (1.1 on 1.0, 1.2 on 1.1, 2.0 on 1.2, 3.0 on
2.0), and its RTL, model, case and bench changes are patches in
``eco/<release>``, which make applies along that chain to a copy of the
sources under ``build/release``. The ECO releases have their configurations
in ``signoff/eco/<release>``. Releases 2.0 and 3.0 have their settings and
extra flow steps in ``flow/<release>`` and their configurations in
``signoff/<release>``. Both take the constraints in ``constraints/2.0``. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

``make signoff`` builds releases 1.0 to 3.0 in a clean checkout and signs off
the newest, 3.0. ``make signoff RELEASE=2.0`` and ``make signoff
RELEASE=1.2`` sign off the newest release of the other two parts on the same
build. ``make release RELEASE=x.y`` rebuilds one release and compares its
layouts with its record. Release 1.0's layouts are built in
``build/antenna_pair`` and ``build/tracker_top``, release 1.1's in their
``eco`` folders, release 1.2's top in ``build/tracker_top/eco_1.2`` and the
layouts of releases 2.0 and 3.0 in ``build/<release>/<level>``. ``make
views`` writes the hand-off views of the release that ``RELEASE`` names (3.0
by default).

The sign-off configurations of release 1.0 are ``signoff/antenna_pair.toml``
and ``signoff/tracker_top.toml``, those of the ECO releases are in
``signoff/eco/<release>`` (release 1.2 takes the partition's 1.1
configuration) and those of releases 2.0 and 3.0 in ``signoff/2.0`` and
``signoff/3.0``; run
``signoff run CONFIG --out build/signoff/NAME`` from the
repository root, each configuration with its own ``--out``. Outputs go to
``build/``, which is never committed.

The records of the releases are `Release 1.1
<../runs/2026-12-23-release-1.1.rst>`_, `Release 1.2
<../runs/2026-12-23-release-1.2.rst>`_, `Release 2.0
<../runs/2026-12-23-release-2.0.rst>`_ and `Release 3.0
<../runs/2026-12-23-release-3.0.rst>`_.

Figures of each part
--------------------

Slack is from the sign-off command on extracted parasitics, with 5% derates,
0.25 ns setup and 0.05 ns hold uncertainty. The own checks' figures are from
``make signoff`` on the same build. Release 1.2's figures are from the clean
build of ``9978ea4`` (runs S7 and R3; its partition is that of 1.1), release
2.0's from the clean build of ``e8fe9ac`` (runs S10 and R5) and release 3.0's
from the clean build of ``130f52b`` (runs S13 and R6). The records of the
128 MHz closure and of the compact die are `Release 2.0
<../runs/2026-12-23-release-2.0.rst>`_ and `Release 3.0
<../runs/2026-12-23-release-3.0.rst>`_.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.2, 115.2 MHz (S7)
     - 2.0, 128 MHz (S10)
     - 3.0, compact 128 MHz (S13)
     - State
   * - Setup, partition
     - slack >= 0 ns, every mode and corner; 3.0: >= +0.10 ns functional,
       slow corner
     - func: +0.720 slow, +3.086 typical, +3.488 fast; shift: +18.317 slow
     - func: +0.128 slow, +2.580 typical, +3.028 fast; shift: +18.143 slow
     - func: +0.177 slow, +2.367 typical, +2.866 fast; shift: +17.479 slow
       (release floor +0.10)
     - met
   * - Setup, top
     - slack >= 0 ns, every mode and corner; 3.0: >= +0.10 ns functional,
       slow corner
     - func: +2.012 slow, +2.780 typical, +3.211 fast; shift: +17.007 slow
     - func: +1.366 slow, +2.056 typical, +2.407 fast; shift: +16.867 slow
     - func: +1.639 slow, +2.188 typical, +2.505 fast; shift: +16.548 slow
       (release floor +0.10)
     - met
   * - Hold
     - slack >= 0 ns, every mode and corner
     - partition +0.086 (fast, both modes); top +0.034 (fast), +0.245
       (slow); flat +0.034
     - partition +0.082 (fast, both modes); top +0.062 (fast, both modes),
       +0.282 (slow); flat +0.062
     - partition +0.128 (fast, both modes); top +0.039 (fast, both modes),
       +0.291 (slow); flat +0.038
     - met
   * - Flat setup over every register of every level
     - slack >= 0 ns; 3.0: >= +0.10 ns
     - +0.720 (slow)
     - +0.127 (slow)
     - +0.175 (slow), against the release's floor of +0.10
     - met
   * - Decision to last tap word
     - <= 1,300 cycles (11.28 us at 115.2 MHz, 10.16 us at 128 MHz)
     - 1,066 cycles (top bench), 1,039 at the partition's ports
     - 1,066 cycles (top bench), 1,039 at the partition's ports
     - 1,066 cycles (top bench), 1,039 at the partition's ports
     - met
   * - Busy time per symbol
     - <= 1,440 cycles
     - 1,066 cycles of 1,440
     - 1,066 cycles of 1,600
     - 1,066 cycles of 1,600
     - met
   * - Clock insertion delay and skew
     - <= 5.1 ns and <= 0.7 ns over all levels
     - 2.887 ns and 0.355 ns (slow)
     - 2.926 ns and 0.364 ns (slow), 1.283 ns and 0.144 ns (fast)
     - at most 2.857 ns and 0.397 ns
     - met
   * - Clock trunk
     - twice minimum width, double cuts from Metal4 up, port to each
       partition's first buffer, triple spacing
     - 15 nets, 227 vias, no miss
     - 19 nets, 240 vias, no miss (S8 at ``65ee18f``: 4 misses, cleared by
       the balance steps of ``e8fe9ac``)
     - 11 nets, 138 vias, no miss; no trunk metal above Metal5
     - met
   * - Static IR drop
     - <= 2% per rail at 1.25 times the grade's peak, levels added
     - 0.613% (top 0.459% and partition 0.032% at peak)
     - 0.677% (1.10 times 1.2's) (top 0.511% and partition 0.033% at peak)
     - 0.655% (0.97 times 2.0's) (top 0.490% and partition 0.060% at peak)
     - met
   * - Current density
     - <= half the LEF DC limit at 1.25 times the grade's peak
     - partition 19.9%, top 23.6%
     - partition 23.2%, top 26.4%
     - partition 32.4%, top 67.4% (a TopVia2 of a tap's crossing)
     - met
   * - Power at the workload
     - recorded
     - partition 29.96 mW, top 127.96 mW with its four partitions
     - partition 33.52 mW, top 143.08 mW (1.12 times 1.2's)
     - partition 33.97 mW, top 145.03 mW (1.01 times 2.0's)
     - recorded
   * - Scan shift through every chain
     - every chain shifts its pattern intact on the final netlists
     - partition 8 of 8 chains, top 8 of 8
     - partition 8 of 8 chains (5,683 flops), top 8 of 8 (30,503 flops)
     - partition 8 of 8 chains (5,683 flops), top 8 of 8 (30,503 flops)
     - met
   * - Control outputs after reset
     - no unknown
     - 3,787 samples, none unknown
     - 3,787 samples, none unknown
     - 3,787 samples, none unknown
     - met
   * - Antenna, stricter deck
     - no ratio over 110% of the deck's limit, across partition edges
     - no marker at either level
     - no marker at either level
     - no marker at either level
     - met
   * - ``REVISION``
     - 0x1N at 115.2 MHz, 0x2N at 128 MHz, 0x3N on the compact die
     - 0x12 (top bench)
     - 0x20 (top bench on the 2.0 RTL and netlists)
     - 0x30 (top bench on the 3.0 RTL and netlists)
     - met
   * - Release 1.2 in metal only
     - ``[frozen]`` against the final 1.1 layout
     - 0 added, 0 removed, 0 moved, 0 resized; 45 nets rerouted (goal 45);
       only Metal1 to Metal3 and their vias changed
     - not applicable (new implementation)
     - not applicable (new implementation)
     - met
   * - Equivalence
     - the final netlist equals the synthesized RTL of its release
     - 7,771 registers, 166 outputs and 688 macro inputs proved (top)
     - proved at both levels by the sign-off command's equivalence and RTL
       checks (the partition's 131 of 18,238 points by random cycles)
     - proved at both levels by the sign-off command's equivalence and RTL
       checks (the partition's 130 of 5,680 registers by random
       cycles)
     - met
   * - Spare cells
     - islands within about 100 um of every logic cell, about 2% of the
       level's cells
     - partition 62 islands, 744 cells (2.44%); top 69 islands, 828 cells
       (3.62%)
     - partition 58 islands, 696 cells (2.42%); top 65 islands, 780 cells
       (4.11% of the cells at placement); worst distance 99.9 um at both
     - partition 56 islands, 672 cells (2.34%); top 59 islands, 708 cells
       (3.67%); worst distance 99.8 um
     - partition met; top over 2% (see Open)
   * - Partition views
     - pins and port timing within the Liberty comparison's limit (50 ps)
     - within 1.6 ps of the routed ports (top's views: 5.3 ps)
     - within 1.0 ps of the routed ports (top's views: 5.4 ps)
     - within 1.7 ps of the routed ports (top's views: 5.0 ps)
     - met
   * - Outline
     - die <= 8,511,400 um2, partition <= 1,651,700 um2; 3.0: die <=
       7,600,000 um2 with aspect 1.5 within 2%, partition <= 1,480,000 um2
       and at least 65% utilized
     - die 3,574.08 x 2,381.40 um; partitions 1,727.04 x 956.34 um
     - the same outline
     - die 3,337.92 x 2,222.64 um (7,418,995 um2, at most 7,600,000; aspect
       1.502); partitions 1,608.96 x 892.08 um (1,435,321 um2, at most
       1,480,000) at 66.6% (at least 65%)
     - met
   * - Size
     - 24,000 cells a partition (corrected from 16,000); 13,000 top
     - 23,818 and 14,213 cells synthesized
     - 24,266 and 14,204 cells synthesized
     - 24,266 and 14,245 cells synthesized
     - recorded
   * - RTL coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants, each level's own
       bench alone at a release
     - partition 100%, 100%, 27 of 30, 19 of 20; top 100%, 100%, 27 of 30,
       19 of 20
     - partition 100%, 100%, 27 of 30, 19 of 20; top 100%, 100%, 27 of 30,
       19 of 20
     - partition 100%, 100%, 27 of 30, 19 of 20; top 100%, 100%, 27 of 30, 19
       of 20
     - met
   * - DRC and LVS
     - clean
     - clean at both levels, main and extra rules
     - clean at both levels, main and extra rules
     - clean at both levels, main and extra rules
     - met
   * - Sign-off
     - SIGNOFF PASS at every level, also with the release bars
     - ``antenna_pair-1.1`` PASS (30 passed), ``tracker_top-1.2`` PASS (31);
       release: 31 and 32 passed (R3)
     - ``antenna_pair-2.0`` PASS (28 passed), ``tracker_top-2.0`` PASS
       (29 passed); release: 29 and 30 passed (R5)
     - ``antenna_pair-3.0`` PASS (28 passed), ``tracker_top-3.0`` PASS (29
       passed); release: 29 and 30 passed (R6)
     - met

Open items
----------

Release 3.0
~~~~~~~~~~~

- Release 3.0's route stage holds the clock trunk to Metal4 and Metal5 by
  rule and routes again a trunk net that keeps a single cut or a marker.
  The layer rule acted in no 3.0 build, since the router kept the trunk on
  those layers. It was tried only on a copy of 2.0's routed top with the
  range narrowed to Metal3 and Metal4, where it brought both nets into the
  range when the router's own layer preference agreed, and left one net
  above it (which stops the stage) when the preference did not. Releases
  1.x and 2.0 keep the preference alone. Their trunks have no wire above
  Metal5, which the trunk check confirms.
- Release 3.0's routing margin is smaller than 2.0's. The route stage's
  global route has 3,006 edges (partition) and 1,938 (top) over the capacity
  that the layer adjustments leave, against 24 and 23 in 2.0. Both detailed
  routes end without a marker.
- Release 3.0's partition keeps +0.177 ns of slow-corner setup (flat
  +0.175 ns) only through the repair on the extracted detailed routes. Before
  it the error unit missed by 0.2 ns. The single-port reads keep +0.285 ns.
- Release 3.0's top has its worst supply element at 67.4% of half the DC
  limit, a single-cut TopVia2 of a tap's VSS crossing beside the VSS strap
  that every crossing now holds (2.0: 26.4%).
- Release 3.0's strip straps no longer run as a pair up the middle of the
  channel, as the specification's power section describes for 1.0. They
  stand between the partitions' straps (specification, section Release 3.0,
  the compact die).
- The RTL check of the 3.0 partition rests 130 of its 5,680 registers on
  random cycles rather than a proof.
- Release 3.0's partition floorplan script repeats the helpers of 1.0's,
  because the earlier scripts are kept byte for byte.

Release 2.0
~~~~~~~~~~~

- Release 2.0's partition keeps +0.128 ns of setup slack at the slow corner,
  on the sample memory's read register to the error word, and its
  single-port memory reads 0.42 ns. No fix was needed, but little margin is
  left for a later metal change on those paths.
- The RTL check of the 2.0 partition rests 131 of its 18,238 compare points
  (bits of the tap update's gradient) on random cycles rather than a proof,
  as in 1.2.

Releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~

- Release 1.1's ECO let the router move neighbouring nets too (277 rerouted
  nets in the partition, 1,590 at the top). Release 1.2 held every other net
  and reroutes only its own 45.
- Release 1.2 moves ``REVISION`` bits 0 and 1 onto each other's ties. That
  tie of bit 0 has no pin access under the held 1.1 wiring, and the frozen
  comparison counts a tie that gains its first connection as an added cell.
  The tie cells' names no longer match their bits, which a later 1.x
  ``REVISION`` change must allow for.
- The top's worst slow-corner hold fell from +0.254 to +0.245 ns at 1.2, on
  a path whose capture clock net gained 1.2 fF near the new wires. The cause
  was not proved to be coupling.
- Some procedures of the 1.2 stage repeat parts of 1.1's scripts, because
  the earlier scripts are kept byte for byte.

Every part
~~~~~~~~~~

- Neither level has metal fill, so the kit's density rules were not run. Fill
  is left to the chip, as the integration guide says.
- The release runs leave out the kit's extra DRC rules on designs of over
  10,000 cells. Runs S7, S8, S10 and S13 ran them on both levels.
- The top's spares are above about 2% of its cells in every part (3.62% in
  1.1, 4.11% of the placed cells in 2.0, 3.67% in 3.0). Its strip needs
  three rows of islands to keep every cell within 100 um of one.
- The partition's router check reports redundant Metal1 wiring loops (four
  in 1.1, one in 2.0), each a second path between two points of one net,
  which adds a little capacitance and no open or short.
- Mutant survivors that no run at a level's ports can show, each with its
  reason in the verification plan. The usual draw leaves the same survivors
  in 1.2 and 2.0. The partition's usual draw reads 26 of 30 in a run where
  the proof of ``error_chip_q`` does not finish in its time.
- The max and min parasitics are the nominal extraction scaled by 1.12 and
  0.88, since the kit's extraction rules are nominal only.

Layout
------

Releases 1.0 to 2.0 share one floorplan. Their partition is 1,727.04 x
956.34 um: the sample memories in a strip along the north edge, the tap and
snapshot memories along the south edge with a 200 um port slot at its east
end, and the logic between them. The top places the four partitions
mirrored so that every port slot faces the die centre, with the top's own
logic in a strip between the rows.

Release 3.0's partition is 1,608.96 x 892.08 um. The north strip is the same.
The tap memory keeps the south-west corner, and the snapshot memory stands
upright in the logic band against the east edge, 151 um above the port slot,
with the tap stream, the port registers and part of the code window in the
channel under it. The top keeps the mirrored placement on a 3,337.92 x
2,222.64 um die.

.. image:: ../runs/pictures/antenna_pair_3.0_gds.png
   :width: 480
   :alt: merged GDS of the release 3.0 partition

The picture is release 3.0's merged partition GDS. The top's merged GDS is
drawn from the layers of the cells and Metal1 to Metal3, so that the
partitions show their memories and logic rather than their abstracts. The
placement of each unit in release 3.0's partition is
``runs/pictures/antenna_pair_3.0_placed.png``, and release 2.0's partition
``runs/pictures/antenna_pair_2.0_gds.png``. The routed 1.1 partition, which
release 1.2 keeps, and the pictures of the two ECOs are in ``runs/pictures``
(``antenna_pair_routed_1.1.png``, ``tracker_top_eco_strip.png``,
``tracker_top_eco12_strip.png``).

Make targets
------------

Every target runs from the repository root and writes to ``build/``. The
picture targets draw layouts that the release's level targets have built, so
they need those targets first. A dry run (``make -n``) of a target on a
release's copy of the sources, such as ``make sim-all SIM_RELEASE=1.2``, stops
in a clean checkout, because the copy's files are made by a step that a dry
run does not carry out. The real run makes the copy first.

==================================  ===========================================
Command                             What it does
==================================  ===========================================
``make sim-all``                    every testbench run on the RTL
``make sim-pair``                   the partition testbench's runs
``make model-test``                 the reference model's own checks
``make cases``                      regenerates ``tests/cases`` from the model
``make antenna_pair-place``         partition: synthesis, floorplan, grid, scan,
                                    placement
``make antenna_pair-abstract``      partition LEF and one timing view a corner
``make antenna_pair-eco``           partition ECO: spares on the routed 1.0
                                    layout, routes, fill and GDS
``make tracker_top-eco``            top ECO: the 1.1 patch and spares on the
                                    routed 1.0 layout, routes, fill and GDS
``make tracker_top-eco-1.2``        top, release 1.2: the metal-only patch on
                                    the final 1.1 layout, routes and GDS
``make release RELEASE=1.0``        rebuilds a release's layouts and compares
                                    them with its record
``make release-tree-1.2``           a release's patched copy of the sources
``make sim-all SIM_RELEASE=1.2``    every testbench run on a release's copy
``make antenna_pair-2.0``           release 2.0's partition to GDS and views
``make tracker_top-2.0``            release 2.0's top to GDS
``make 2.0-tracker_top-place``      any level target in release 2.0's build
``make release-2.0-pictures``       pictures of release 2.0's merged GDS
``make antenna_pair-3.0``           release 3.0's partition to GDS and views
``make tracker_top-3.0``            release 3.0's top to GDS
``make 3.0-antenna_pair-check``     release 3.0's placed partition against its
                                    floorplan and scan targets
``make release-3.0-pictures``       pictures of release 3.0's merged GDS
``make path-report``                slack of the record's path groups
``make tracker_top-place``          top: synthesis, floorplan, pins, grid,
                                    placement
``make equivalence``                proves the placed partition equal to the RTL
``make checks``                     the project's own sign-off checks
``make check-strict-antenna``       the stricter antenna deck on both GDS
``make views``                      the hand-off views of both levels
``make power-reports``              drop, drop maps and current density
``make signoff``                    every level from a clean checkout to GDS,
                                    the sign-off command and the own checks
``bash .ci/run``                    what CI runs on every landing
==================================  ===========================================

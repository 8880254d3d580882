Release notes
=============

Lijiang-CTR comes as three parts of the same function. Release 1.3 runs at
115.2 MHz (8.68 ns, 90 cycles a chip). Release 2.1 runs at 128 MHz
(7.8125 ns, 100 cycles a chip), for receivers whose clock generator runs at
100 times the chip rate. Release 3.1 is the compact die of the 128 MHz grade.
They replace releases 1.2, 2.0 and 3.0, whose handling of restarted and cut
slots and of register accesses across a core reset they correct (interface
description, sections Samples, Decisions and Register port). Each release is
built along its chain of base releases from one checkout.

Releases
--------

Release 1.1 added the adaptation hold (``ADAPT_HOLD``), the ``REVISION``
register and the spare islands by an engineering change order (ECO) on the
routed 1.0 layout, and release 1.2 added ``STATUS`` bit 4 in metal alone at
the top. Release 2.0 has the function of 1.2 at 128 MHz, implemented again at
both levels on the outline, memory placement, pins, grid and trunk route of
1.0, with the spare islands placed during placement. Release 3.0 has the
function and clock of 2.0 on an outline 13% smaller, a new hard block with
its own LEF, pins and supply taps. Releases 1.3, 2.1 and 3.1 carry one patch
of the top's RTL on 1.2, 2.0 and 3.0 and keep the partition: 1.3 and 2.1
take the signed-off partition of 2.0, and 3.1 that of 3.0, and each
implements the top again with the settings of the release whose partition it
takes. Release 1.3 thus moves the 115.2 MHz part from the ECO layouts of 1.1
and 1.2 to the implementation of 2.0, judged at 8.68 ns.

The repository keeps no tags. Each release names the commit of its design;
later commits change only documents and run records. The GDS hashes are the
first digits of the SHA-256 sums in each release's ``layouts.sha256`` record,
partition first.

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
       design. ``make release RELEASE=1.0`` rebuilds it.
   * - 1.1
     - 1.0
     - ``c4961e8``
     - S6, R2
     - ``83330c67...``, ``3b7c9eca...``
     - The adaptation hold and ``REVISION`` by a functional ECO. Its layout
       stages now stand in ``eco/layout`` and run at ``86c65f9``.
   * - 1.2
     - 1.1
     - ``9978ea4``
     - S7, R3
     - ``83330c67...``, ``07857636...``
     - ``STATUS`` bit 4 and ``REVISION`` 0x12 in metal alone. Its layout
       stages run at ``86c65f9``.
   * - 2.0
     - 1.2
     - ``e8fe9ac``
     - S10, R5
     - ``e02c3718...``, ``26d8b1fb...``
     - The 128 MHz grade, both levels implemented again. Its partition is
       delivered in 2.1 and 1.3.
   * - 3.0
     - 2.0
     - ``130f52b``
     - S13, R6
     - ``34d80911...``, ``731e10aa...``
     - The compact die. Its partition is delivered in 3.1.
   * - 1.3
     - 1.2
     - ``276b885``
     - S19
     - ``e02c3718...``, ``d55e8bf4...``
     - Delivered, 115.2 MHz, ``REVISION`` 0x13: the mend, the top
       implemented again on the partition of 2.0.
   * - 2.1
     - 2.0
     - ``276b885``, layout ``621e7f0``
     - S18
     - ``e02c3718...``, ``15ee7558...``
     - Delivered, 128 MHz, ``REVISION`` 0x21: the mend, the top
       implemented again on the partition of 2.0.
   * - 3.1
     - 3.0
     - ``276b885``
     - S17
     - ``34d80911...``, ``5e57f93f...``
     - Delivered, the compact 128 MHz die, ``REVISION`` 0x31: the mend, the
       top implemented again on the partition of 3.0.

Both levels of releases 1.3, 2.1 and 3.1 are signed off on one build of
design commit ``276b885``, with the 2.1 top's layout at ``621e7f0``. The whole
run of the sign-off command ends ``SIGNOFF PASS`` on ``antenna_pair`` and on
``tracker_top`` of each part (runs S17 for 3.1, S18 for 2.1 and S19 for 1.3),
in both modes at the slow, typical and fast corners, with the kit's main and
extra DRC rules, and every one of the project's own checks passes on that
build. The partitions of 2.0 and 3.0 were signed off at ``4598c83``, whose
partition configurations, RTL and bench are those of ``276b885``. A fresh
clone of ``692e3ec`` built the same bytes for every layout (run C17), and moved to
``621e7f0`` it built the 2.1 top of run S18.
The runs with the release bars (``--release``) were not made.
``signoff/pending`` is empty. What is not signed off is listed under Open
items below.

How releases are packaged
-------------------------

Release 1.0 is the frozen design: ``rtl/``, the flow, ``constraints/`` and
``signoff/*.toml`` rebuild and judge it. Each later release names its base
release in ``eco/<release>/base`` (1.1 on 1.0, 1.2 on 1.1, 2.0 and 1.3 on
1.2, 3.0 and 2.1 on 2.0, 3.1 on 3.0), and its RTL, model, case and bench
changes are patches in ``eco/<release>``, which make applies along that chain
to a copy of the sources under ``build/release``. The patches of the mend
stand once, in ``eco/1.3/mend.patch`` and ``eco/1.3/mend_bench.patch``, and
``eco/2.1`` and ``eco/3.1`` link to them. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Releases 2.0 and 3.0 have their settings and extra flow steps in
``flow/<release>``, and releases 1.3, 2.1 and 3.1 are built by
``flow/top_release.mk`` with the settings of 2.0 or 3.0 (1.3 with its own,
``flow/1.3``, on top of 2.0's). The 128 MHz releases take the constraints in
``constraints/2.0``. Releases 1.1 and 1.2 remain in the build only as steps of
the sources: their ECO stages, scripts, tests and configurations stand in
``eco/layout`` and run at commit ``86c65f9``.

``make signoff`` builds the layouts of the three delivered parts in a clean
checkout and signs off the newest, 3.1. ``make signoff RELEASE=2.1`` and
``make signoff RELEASE=1.3`` sign off the other two parts, each with its own
results under ``build/checks/<release>``. Start them one after another, or
once the first has built the layouts, since two builds in one folder at once
meet on the same files. ``make release RELEASE=x.y`` rebuilds the layouts of
1.0, 2.0, 3.0, 1.3, 2.1 or 3.1 and compares them with their record. Layouts
are built in ``build/antenna_pair`` and ``build/tracker_top`` (1.0) and in
``build/<release>/<level>``. ``make views`` writes the hand-off views of the
release that ``RELEASE`` names (3.1 by default).

The sign-off configurations are ``signoff/antenna_pair.toml`` and
``signoff/tracker_top.toml`` for 1.0 and ``signoff/<release>`` for the later
ones. Releases 2.1 and 3.1 take the partition configurations of 2.0 and 3.0,
and release 1.3 has its own, which judges the 2.0 partition at 8.68 ns. Run
``signoff run CONFIG --out build/signoff/NAME`` from the repository root,
each configuration with its own ``--out``. Outputs go to ``build/``, which
is never committed.

The records of the releases are `Release 1.1
<../runs/2026-12-23-release-1.1.rst>`_, `Release 1.2
<../runs/2026-12-23-release-1.2.rst>`_, `Release 2.0
<../runs/2026-12-23-release-2.0.rst>`_, `Release 3.0
<../runs/2026-12-23-release-3.0.rst>`_ and `Releases 1.3, 2.1 and 3.1
<../runs/2026-12-24-releases-1.3-2.1-3.1.rst>`_, with the decision port's
fix in `Decision port after a cut
<../runs/2026-12-24-decision-port-after-cut.rst>`_.

Figures of each part
--------------------

Slack is from the sign-off command on extracted parasitics, with 5% derates,
0.25 ns setup and 0.05 ns hold uncertainty. The own checks' figures are from
the same build (runs S17 to S19). Releases 1.3 and 2.1
have the partition of release 2.0, judged at 8.68 ns for 1.3, and 3.1 has
that of release 3.0. The figures of earlier releases are in their records.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.3, 115.2 MHz (S19)
     - 2.1, 128 MHz (S18)
     - 3.1, compact 128 MHz (S17)
     - State
   * - Setup, partition
     - slack >= 0 ns, every mode and corner; 3.x: >= +0.10 ns functional,
       slow corner
     - func: +0.995 slow, +3.017 typical, +3.466 fast; shift: +18.143 slow
     - func: +0.128 slow, +2.580 typical, +3.028 fast; shift: +18.143 slow
     - func: +0.177 slow, +2.367 typical, +2.866 fast; shift: +17.479 slow
     - met
   * - Setup, top
     - as for the partition
     - func: +2.026 slow, +2.781 typical, +3.207 fast; shift: +17.122 slow
     - func: +1.263 slow, +1.948 typical, +2.338 fast; shift: +17.186 slow
     - func: +1.485 slow, +2.084 typical, +2.431 fast; shift: +17.028 slow
     - met
   * - Hold
     - slack >= 0 ns, every mode and corner
     - partition +0.082, top +0.060 (fast, both modes); flat +0.060
     - partition +0.082, top +0.045 (fast, both modes); flat +0.045
     - partition +0.128, top +0.064 (fast, both modes); flat +0.064
     - met
   * - Flat setup over every register of every level
     - slack >= 0 ns; 3.x: >= +0.10 ns
     - +0.995 (slow)
     - +0.127 ns (slow)
     - +0.175 (slow)
     - met
   * - Decision to last tap word
     - <= 1,300 cycles
     - 1,066 cycles (top bench), 1,039 at the partition's ports
     - 1,066 cycles, 1,039
     - 1,066 cycles, 1,039
     - met
   * - Busy time per symbol
     - <= 1,440 cycles
     - 1,082 cycles (run Q1); the bench's figure 1,066
     - 1,082 cycles
     - 1,082 cycles
     - met
   * - Clock insertion delay and skew
     - <= 5.1 ns and <= 0.7 ns over all levels (slow)
     - 2.826 ns and 0.360 ns
     - 2.822 ns and 0.370 ns
     - 2.870 ns and 0.395 ns
     - met
   * - Clock trunk
     - twice minimum width, double cuts from Metal4 up, port to each
       partition's first buffer
     - 15 nets (4 of them behind the balance's delay cells), 214 vias, no
       miss
     - 15 nets, 188 vias, no miss
     - 11 nets, 158 vias, no miss; no trunk metal above Metal5
     - met
   * - Static IR drop
     - <= 2% per rail at 1.25 times the grade's peak, levels added
     - 0.612% (top 0.462% and partition 0.030% at peak)
     - 0.677% (top 0.512% and partition 0.033% at peak)
     - 0.647% (top 0.483% and partition 0.060% at peak)
     - met
   * - Current density
     - <= half the LEF DC limit at 1.25 times the grade's peak
     - partition 20.9%, top 23.8%
     - partition 23.2%, top 26.4%
     - partition 32.4%, top 67.4% (a TopVia2 of a tap's crossing)
     - met
   * - Power at the workload
     - recorded
     - partition 30.17 mW, top 128.79 mW with its four partitions
     - partition 33.52 mW, top 142.95 mW
     - partition 33.97 mW, top 144.89 mW
     - recorded
   * - Scan shift through every chain
     - every chain shifts its pattern intact on the final netlists
     - partition 8 of 8 (5,683 flops), top 8 of 8 (30,517 flops)
     - the same
     - the same
     - met
   * - Control outputs after reset
     - no unknown
     - 3,787 samples, none unknown
     - 3,787 samples, none unknown
     - 3,787 samples, none unknown
     - met
   * - Antenna, stricter deck
     - no ratio over 110% of the deck's limit, across partition edges
     - top: no marker (the partitions' GDS are those of 2.0 and 3.0, with no
       marker in their records)
     - top: no marker
     - top: no marker
     - met
   * - ``REVISION``
     - 0x1N at 115.2 MHz, 0x2N at 128 MHz, 0x3N on the compact die
     - 0x13 (top bench)
     - 0x21
     - 0x31
     - met
   * - Equivalence
     - the final netlist equals the synthesized RTL of its release
     - proved at both levels by the sign-off command's equivalence and RTL
       checks (the 2.0 partition's 131 of 18,238 points by random cycles)
     - as 1.3
     - proved (the 3.0 partition's 130 of 5,680 registers by random cycles)
     - met
   * - Spare cells
     - islands within about 100 um of every logic cell, about 2% of the
       level's cells
     - partition 696 cells (2.42%); top 65 islands, 780 cells (4.10%)
     - partition 696 cells (2.42%); top 66 islands, 792 cells (4.14%)
     - partition 672 cells (2.34%); top 60 islands, 720 cells (3.71%)
     - partition met; top over 2% (see Open items)
   * - Timing views
     - within the Liberty comparison's limit (50 ps) of the routed ports
     - partition 1.0 ps, top 5.3 ps
     - partition 1.0 ps, top 5.4 ps
     - partition 1.7 ps, top 5.2 ps
     - met
   * - Outline
     - die <= 8,511,400 um2, partition <= 1,651,700 um2; 3.x: die <=
       7,600,000 um2 with aspect 1.5 within 2%, partition <= 1,480,000 um2
       and at least 65% utilized
     - die 3,574.08 x 2,381.40 um; partitions 1,727.04 x 956.34 um
     - the same outline
     - die 3,337.92 x 2,222.64 um (aspect 1.502); partitions 1,608.96 x
       892.08 um (1,435,321 um2) at 66.6%
     - met
   * - Size
     - 24,000 cells a partition (corrected from 16,000); 13,000 top
     - 24,266 and 14,259 cells synthesized
     - 24,266 and 14,285
     - 24,266 and 14,261
     - recorded
   * - RTL coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants, each level's own
       bench alone
     - partition 100%, 100%, 27 of 30, 19 of 20; top 100%, 99.8%, 26 of 30,
       19 of 20
     - the same
     - the same
     - met
   * - DRC and LVS
     - clean
     - clean at both levels, main and extra rules
     - clean
     - clean
     - met
   * - Sign-off
     - SIGNOFF PASS at every level
     - ``antenna_pair-1.3`` PASS (30 passed), ``tracker_top-1.3`` PASS (30)
     - ``antenna_pair-2.0`` PASS (30), ``tracker_top-2.1`` PASS (30)
     - ``antenna_pair-3.0`` PASS (30), ``tracker_top-3.1`` PASS (30)
     - met

Open items
----------

Releases 1.3, 2.1 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The register side's wait, when it raises a request again after a core
  reset, for an acknowledge still on its way is reached by no run. It matters
  only when a short core reset meets a request raised just before it, and it
  is the branch that keeps the top's coverage below 100%.
- The testbench compares symbol 0 of a slot that begins during the passes of
  a field 2 symbol only for its framing, and restarts only in place of
  symbols 10 and 22, because the case data hold no taps for other restarts.
  For the same reason ``slot_ended_ready`` ends the tracked slot only with
  symbol 10 or 22 waiting, and it runs both cuts after one core reset.
  In ``reset_read`` every acknowledge came in the window, so the branch that
  expects the reset value is not reached, and in ``reset_window`` every core
  reset within two cycles after the fall of ``cfg_req`` carried the write out
  again. A failing section hides the sections after it in its run.
- The testbench's ``FIGURE symbol_cycles`` misses a rise of
  ``decision_ready`` in the cycle of a transfer, so it reads 1,066 cycles
  against the busy time of 1,082 that run Q1 measured (specification,
  section Throughput and latency).
- The top's draw leaves a fifth survivor, the first stage of the register
  port's ``core_down`` synchronizer without its reset, with its reason in
  the verification plan (26 of 30 mutants caught).
- Release 1.3's top stops its clock balance within 0.12 ns, and the route
  stages of 1.3 and 2.1 route again the trunk nets whose cuts stay single,
  with the step of release 3.0 (runs T13-4 and T21-3). Both tops have one
  delay cell of the balance beside each branch repeater.
- The release runs with the sign-off command's release bars
  (``signoff run --release``) were not made for 1.3, 2.1 and 3.1. The whole
  runs S17 to S19 include the extra DRC rules.
- The sign-off runs S17 to S19 were made in the working build, not in a
  fresh clone. Run C17 built every layout of the three parts from empty in a
  fresh clone, to the same bytes.
- CI takes about 25 minutes against its 20-minute aim (``160c7db``), mostly
  in the top's function checks (the 3.1 top with coverage and mutants took
  491 s), because ``+test=restart`` runs its six sections in about 12 s and
  the mutant check repeats every run.

The compact die (3.1, with the partition of 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition keeps +0.177 ns of slow-corner setup only through the repair
  on the extracted detailed routes. The single-port reads keep +0.285 ns.
- Its routing margin is smaller than that of 2.0: the partition's route
  stage has 3,006 global-route edges over the adjusted capacity and the 3.1
  top 617, against 15 to 24 on the 1.x and 2.x dies. Both detailed routes end
  without a marker.
- The trunk layer rule of the 3.0 settings acted in no build, since the
  router kept the trunk on Metal4 and Metal5; it was tried only on a copy of
  2.0's routed top. The trunk check finds no trunk metal above Metal5.
- The strip's straps stand between the partitions' straps rather than as a
  pair up the middle of the channel (specification, section Release 3.0, the
  compact die).
- The RTL check of the 3.0 partition rests 130 of its 5,680 registers on
  random cycles, and its floorplan script repeats helpers of 1.0's.

The 1.x and 2.x dies (1.3 and 2.1, with the partition of 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 2.0 partition keeps +0.128 ns of setup slack at 7.8125 ns, on the
  sample memory's read register to the error word, which leaves little margin
  for a later metal change on that path. At 8.68 ns it keeps +0.995 ns.
- The RTL check of the 2.0 partition rests 131 of its 18,238 compare points
  on random cycles.

Every part
~~~~~~~~~~

- Neither level has metal fill, so the kit's density rules were not run. Fill
  is left to the chip, as the integration guide says.
- The top's spares are above about 2% of its cells (4.10% in 1.3, 4.14% in
  2.1, 3.71% in 3.1), since its strip needs three rows of islands to keep
  every cell within 100 um of one.
- The partition's router check reports redundant Metal1 wiring loops, each a
  second path between two points of one net.
- Mutant survivors that no run at a level's ports can show stay, each with
  its reason in the verification plan.
- The max and min parasitics are the nominal extraction scaled by 1.12 and
  0.88, since the kit's extraction rules are nominal only.
- The locked limits give 32,000 cells for the partition and 26,000 for the
  top, twice the requirements' estimates of 16,000 and 13,000.

Layout
------

Releases 1.0 to 2.0, 1.3 and 2.1 share one floorplan. Their partition is 1,727.04 x
956.34 um: the sample memories in a strip along the north edge, the tap and
snapshot memories along the south edge with a 200 um port slot at its east
end, and the logic between them. The top places the four partitions
mirrored so that every port slot faces the die centre, with the top's own
logic in a strip between the rows.

The partition of releases 3.0 and 3.1 is 1,608.96 x 892.08 um. The north strip is the same.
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
``runs/pictures/antenna_pair_2.0_gds.png``. The merged top GDS of the
delivered parts are ``tracker_top_1.3_gds.png``, ``tracker_top_2.1_gds.png``
and ``tracker_top_3.1_gds.png`` in ``runs/pictures``, which also keeps the
pictures of earlier releases and of the two ECOs.

Make targets
------------

Every target runs from the repository root and writes to ``build/``. The
picture targets draw layouts that the release's level targets have built, so
they need those targets first. A dry run (``make -n``) of a target on a
release's copy of the sources, such as ``make sim-all SIM_RELEASE=1.3``, stops
in a clean checkout, because the copy's files are made by a step that a dry
run does not carry out. The real run makes the copy first. ``make
release-pair-owner RELEASE=3.1`` names the release whose build makes the
partition that a release takes.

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
``make release RELEASE=1.0``        rebuilds a release's layouts and compares
                                    them with its record
``make release-tree-1.3``           a release's patched copy of the sources
``make sim-all SIM_RELEASE=1.3``    every testbench run on a release's copy
``make antenna_pair-2.0``           release 2.0's partition to GDS and views
``make tracker_top-2.0``            release 2.0's top to GDS
``make 2.0-tracker_top-place``      any level target in release 2.0's build
``make release-2.0-pictures``       pictures of release 2.0's merged GDS
``make antenna_pair-3.0``           release 3.0's partition to GDS and views
``make tracker_top-3.0``            release 3.0's top to GDS
``make 3.0-antenna_pair-check``     release 3.0's placed partition against its
                                    floorplan and scan targets
``make release-3.0-pictures``       pictures of release 3.0's merged GDS
``make tracker_top-2.1``            release 2.1's top to GDS (also 1.3, 3.1)
``make 2.1-tracker_top-place``      any top target in release 2.1's build
``make release-2.1-pictures``       picture of release 2.1's merged top GDS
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

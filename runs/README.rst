Runs
====

Each row is a run that decided something. The commit is the one whose files
the run used; a run marked CI was made by ``.ci/run`` in a fresh clone of that
commit. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Hold before the clock tree is with ideal clocks
and is not repaired. Area is the standard-cell area after scan replacement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - before ``303a914``
     - antenna_pair
     - placement, ``u_taps`` next to the port slot
     - +0.598
     - 0
     - not judged
     - not judged
     - not run
     - about 541,600
     - `Partition placement <2026-12-22-antenna_pair-placement.rst>`_
   * - P2 (CI)
     - ``3e346c3``
     - antenna_pair
     - placement, the plan's arrangement
     - +0.840
     - 0
     - -0.692
     - 0 (placement estimate)
     - not run
     - 541,600
     - `Partition placement <2026-12-22-antenna_pair-placement.rst>`_
   * - T1
     - ``3e346c3``
     - tracker_top
     - placement on the partition's placed abstract
     - +2.279
     - 0
     - +0.296
     - 0 (placement estimate)
     - not run
     - see record
     - `Top placement <2026-12-22-tracker_top-placement.rst>`_
   * - F1 (CI)
     - ``3e346c3``
     - tracker_top
     - RTL function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Function checks <2026-12-22-function.rst>`_
   * - T2
     - ``1a5f6f9`` and work tree
     - tracker_top
     - routed and filled, GDS with the partitions
     - +2.194
     - 0
     - +0.032
     - 0
     - not run
     - 665,260
     - `Top first route <2026-12-22-tracker_top-first-route.rst>`_
   * - P3
     - ``4504a73`` (made on the work tree that this commit records)
     - antenna_pair
     - routed, filled, GDS; whole sign-off run
     - +1.024
     - 0
     - +0.050
     - 0
     - 0
     - 607,740
     - `Partition first route <2026-12-22-antenna_pair-first-route.rst>`_
   * - F2
     - ``710f198``
     - tracker_top
     - RTL function checks after the restart fix: 11 runs, coverage 100%
       and 100%, mutants 27 of 30 and 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Function checks <2026-12-22-function.rst>`_
   * - S1
     - ``b875c47``, top configuration ``5e55fc3``
     - both
     - whole sign-off with ``--record`` and the own checks; partition
       PASS, top FAIL on ``gatesim`` alone
     - +0.721 / +2.181
     - 0
     - +0.086 / +0.022
     - 0
     - 0
     - 607,869 / 667,765
     - `Whole sign-off <2026-12-22-whole-signoff.rst>`_
   * - CI
     - ``fc413de``, ``a9db3da``
     - both
     - ``.ci/run`` in a clean clone: 10 of 10 steps, both times
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Whole sign-off <2026-12-22-whole-signoff.rst>`_
   * - S2
     - ``836c1c9``
     - both
     - whole sign-off with ``--record`` and the own checks; SIGNOFF PASS at
       both levels
     - +0.721 / +2.181
     - 0
     - +0.086 / +0.022
     - 0
     - 0
     - 607,869 / 667,765
     - `Whole sign-off <2026-12-22-whole-signoff.rst>`_

   * - S3
     - ``91819a3``
     - tracker_top
     - whole sign-off with the kit's extra DRC rules: FAIL on ``drc``
       (Slt.c.TM1 at the two south VSS tap crossings)
     - +2.181
     - 0
     - +0.022
     - 0
     - 2 markers
     - 667,765
     - `Whole sign-off <2026-12-22-whole-signoff.rst>`_
   * - S4
     - ``0e4c9c9``
     - tracker_top
     - whole sign-off with ``--record``, every DRC rule, and the own
       checks: SIGNOFF PASS
     - +2.147
     - 0
     - +0.039
     - 0
     - 0
     - 667,748
     - `Whole sign-off <2026-12-22-whole-signoff.rst>`_
   * - S5
     - ``ea78dbb`` (partition), ``470fe2c`` (top)
     - both
     - clean build in a fresh clone, ``make signoff`` with ``--record``;
       the top rebuilt and signed off again at ``470fe2c`` after a port
       driver's load failed; every own check: SIGNOFF PASS at both levels
     - +0.721 / +2.013
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 607,869 / 666,422
     - `Release 1.0 <2026-12-22-release-1.0.rst>`_
   * - R1
     - ``470fe2c``
     - both
     - ``signoff run --release`` on S5's build: partition SIGNOFF PASS,
       top SIGNOFF PASS
     - +0.721 / +2.013
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 607,869 / 666,422
     - `Release 1.0 <2026-12-22-release-1.0.rst>`_
   * - S6
     - ``8230535`` (partition), ``c4961e8`` (top)
     - both
     - release 1.1: clean build in a fresh clone, ``make signoff`` with
       ``--record``, both levels' ECO on the routed 1.0 layouts; the top's
       ECO rebuilt and signed off again at ``c4961e8`` after two ECO fixes;
       every own check: SIGNOFF PASS at both levels
     - +0.720 / +2.012
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 618,444 / 681,768
     - `Release 1.1 <2026-12-23-release-1.1.rst>`_
   * - R2
     - ``c4961e8``
     - both
     - ``signoff run --release`` on S6's build: partition SIGNOFF PASS,
       top SIGNOFF PASS
     - +0.720 / +2.012
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 618,444 / 681,768
     - `Release 1.1 <2026-12-23-release-1.1.rst>`_
   * - S7
     - ``9978ea4``
     - both
     - release 1.2: clean build in a fresh clone, ``make signoff`` with
       ``--record``, building releases 1.0, 1.1 and 1.2 in order; the
       partition on its 1.1 configuration, the top's metal-only ECO on its
       1.2 configuration; every own check: SIGNOFF PASS at both levels
     - +0.720 / +2.012
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 618,444 / 681,768
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - R3
     - ``9978ea4``
     - both
     - ``signoff run --release`` on S7's build: partition SIGNOFF PASS (31 passed),
       top SIGNOFF PASS (32 passed)
     - +0.720 / +2.012
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 618,444 / 681,768
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - P20
     - before ``547a583``
     - both
     - release 2.0 at 7.8125 ns, placement in the working build (flow
       estimate, hold not repaired)
     - +0.216 / +1.521
     - 0
     - not judged
     - 0
     - not run
     - flow's design area 1,139,360 / 7,221,927
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - W20
     - ``6125d58``
     - both
     - release 2.0, working build, whole runs of both configurations: every
       check passed but the record, which needs ``--record`` (and the top's
       levels, which reads the partition's verdict)
     - +0.128 / +1.373
     - 0
     - +0.082 / +0.052
     - 0
     - 0
     - 616,040 / 679,148
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - S8
     - ``65ee18f``
     - both
     - release 2.0: clean build in a fresh clone, ``make signoff`` with
       ``--record``, building releases 1.0 to 2.0; SIGNOFF PASS at both
       levels; own checks pass but the clock trunk (4 misses at the top),
       cleared in S10
     - +0.128 / +1.373
     - 0
     - +0.082 / +0.052
     - 0
     - 0
     - 616,040 / 679,148
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - R4
     - ``65ee18f``
     - both
     - ``signoff run --release`` on S8's build: partition SIGNOFF PASS (29
       passed), top SIGNOFF PASS (30 passed)
     - +0.128 / +1.373
     - 0
     - +0.082 / +0.052
     - 0
     - 0
     - 616,040 / 679,148
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - S9
     - ``65ee18f``
     - both
     - release 1.2 again: ``make signoff RELEASE=1.2`` in a second clean
       clone, building releases 1.0 to 2.0 and signing off the partition's
       1.1 and the top's 1.2 configurations: SIGNOFF PASS at both levels (30
       and 31 passed), every own check passing
     - +0.720 / +2.012
     - 0
     - +0.086 / +0.034
     - 0
     - 0
     - 618,444 / 681,768
     - `Release 1.2 <2026-12-23-release-1.2.rst>`_
   * - W21
     - ``e8fe9ac``
     - top
     - release 2.0's top rebuilt in the working build with the new balance
       steps, whole run of its configuration: every check passed but levels,
       which reads W20's partition run (failed on its record); clock trunk
       check 0 misses
     - +1.366
     - 0
     - +0.062
     - 0
     - 0
     - 678,733
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - S10
     - ``e8fe9ac``
     - both
     - release 2.0: clean build in a fresh clone, ``make signoff`` with
       ``--record``, building releases 1.0 to 2.0; SIGNOFF PASS at both
       levels (28 and 29 passed); every own check passes, the clock trunk
       included
     - +0.128 / +1.366
     - 0
     - +0.082 / +0.062
     - 0
     - 0
     - 616,040 / 678,733
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - R5
     - ``e8fe9ac``
     - both
     - ``signoff run --release`` on S10's build: partition SIGNOFF PASS (29
       passed), top SIGNOFF PASS (30 passed)
     - +0.128 / +1.366
     - 0
     - +0.082 / +0.062
     - 0
     - 0
     - 616,040 / 678,733
     - `Release 2.0 <2026-12-23-release-2.0.rst>`_
   * - P30-1
     - before ``0a4b3f0``
     - antenna_pair
     - release 3.0, placement of the kept floorplan (snapshot memory upright in the band); trials P30-2 to P30-7 were left
     - +0.223
     - 0
     - not repaired
     - 0
     - not run
     - 544,884 (cells with scan flops)
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - P30-1
     - before ``0a4b3f0``
     - antenna_pair
     - release 3.0, routed, before and after the repair on extracted routes (flow estimate)
     - -0.207 / +0.300
     - 0
     - +0.135
     - 3,006
     - 0
     - not read
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - W31
     - ``0a4b3f0``
     - both
     - release 3.0, working build, whole sign-off of both levels: every check passed but the record and the top's levels; the top's grid had lost one net's strip straps over each half of the die (VSS drop 0.878% at the peak, one via at 88.4%)
     - +0.177 / +1.520
     - 0
     - +0.128 / +0.064
     - 3,006 / 72
     - 0
     - 621,657 / 681,594
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - S11
     - ``0a4b3f0``
     - both
     - clean build, stopped in the top's sign-off for the new taps; partition SIGNOFF PASS (28 passed)
     - +0.177
     - 0
     - +0.128
     - 3,006
     - 0
     - 621,657
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - S12
     - ``847fd8f``
     - both
     - clean build, stopped in the top's sign-off for the new grid
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - T30-11
     - before ``130f52b``
     - tracker_top
     - release 3.0's top with the strip straps between the partitions' straps: drop with the levels added 0.636% at 1.25 times the peak, worst element 67.4%
     - +1.684
     - 0
     - +0.076
     - 1,938
     - 0
     - not read
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - S13
     - ``130f52b``
     - both
     - release 3.0: clean build in a fresh clone, ``make signoff`` with ``--record``, building releases 1.0 to 3.0; SIGNOFF PASS at both levels (28 and 29 passed); every own check passes
     - +0.177 / +1.639
     - 0
     - +0.128 / +0.039
     - 3,006 / 1,938
     - 0
     - 621,657 / 681,033
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - R6
     - ``130f52b``
     - both
     - ``signoff run --release`` on S13's build: partition SIGNOFF PASS (29 passed), top SIGNOFF PASS (30 passed)
     - +0.177 / +1.639
     - 0
     - +0.128 / +0.039
     - 3,006 / 1,938
     - 0
     - 621,657 / 681,033
     - `Release 3.0 <2026-12-23-release-3.0.rst>`_
   * - B1
     - ``14b7eb5``
     - tracker_top
     - bench of 1.3 on the mended RTL: 12 of 12 runs pass; on the 1.2 RTL reset_core and restart fail, each of the 11 sections alone fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - Q1
     - ``33f57fb``, scratch bench
     - tracker_top
     - workload run with each decision's acceptance cycle printed: 42 intervals of 1,066 cycles, one of 1,082 (decision 21 to 22), on the mended and the 1.2 RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - T13-1
     - before ``6827f78``
     - tracker_top
     - release 1.3's top with 2.0's settings: 4 balance cells, trunk check 7 misses
     - +2.365
     - 0
     - +0.068
     - not read
     - 0
     - not read
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - T13-2
     - before ``6827f78``
     - tracker_top
     - balance within 0.12 ns: no cell, trunk check 5 misses
     - +2.362
     - 0
     - +0.089
     - not read
     - 0
     - not read
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - T13-3
     - ``6827f78``
     - tracker_top
     - and trunk nets with single cuts routed again: trunk check 0 misses
     - +2.362
     - 0
     - +0.089
     - 15
     - 0
     - 681,549
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - T21-1
     - ``6827f78``
     - tracker_top
     - release 2.1's top, first build: trunk check 0 misses
     - +1.482
     - 0
     - +0.091
     - 19
     - 0
     - 676,964
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - T31-1
     - ``6827f78``
     - tracker_top
     - release 3.1's top, first build: trunk check 0 misses
     - +1.557
     - 0
     - +0.078
     - 617
     - 0
     - 681,294
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - W32
     - ``6827f78``
     - both
     - working sign-off runs: partitions 1.3, 2.0 and 3.0 pass (1.3 lacked its record row); tops fail the design check with 22 bench runs (at most 12)
     - +0.995 / +1.377
     - 0
     - +0.082 / +0.036
     - not read
     - 0
     - not read
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - S14
     - ``14b7eb5``
     - both
     - release 3.1: clean build in a fresh clone, whole sign-off with ``--record``; SIGNOFF PASS at both levels (28 and 29 passed); every own check passes
     - +0.177 / +1.540
     - 0
     - +0.128 / +0.036; flat +0.031
     - 3,006 / 617
     - 0
     - 621,657 / 681,294
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - S15
     - ``14b7eb5``
     - both
     - release 2.1 on S14's build: SIGNOFF PASS (28 and 29 passed); every own check passes
     - +0.128 / +1.377
     - 0
     - +0.082 / +0.068; flat +0.068
     - 24 / 19
     - 0
     - 616,040 / 676,964
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_
   * - S16
     - ``14b7eb5``
     - both
     - release 1.3 on S14's build, the 2.0 partition at 8.68 ns: SIGNOFF PASS (28 and 29 passed); every own check passes
     - +0.995 / +2.318
     - 0
     - +0.082 / +0.041; flat +0.034
     - 24 / 15
     - 0
     - 616,040 / 681,549
     - `Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_

   * - B2
     - ``276b885``
     - tracker_top
     - RTL function checks: section ``slot_ended_ready``; 12 runs pass on 1.3, 2.1 and 3.1, the section fails on the RTL before the mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - T13-4
     - ``4598c83``
     - tracker_top
     - release 1.3's top on the mended RTL: 4 balance cells, trunk check 0 misses
     - +2.132
     - 0
     - +0.070
     - 12
     - 0
     - 682,427
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - T21-2
     - ``4598c83``
     - tracker_top
     - release 2.1's top on the mended RTL: 4 balance cells, trunk check 3 misses
     - +1.291
     - 0
     - +0.087
     - 25
     - 0
     - not read
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - T31-2
     - ``4598c83``
     - tracker_top
     - release 3.1's top on the mended RTL: trunk check 0 misses
     - +1.586
     - 0
     - +0.083
     - 543
     - 0
     - 677,711
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - W33
     - ``4598c83``
     - tracker_top
     - ``--only slack,electrical,clocks`` on T13-4, T21-2 and T31-2: pass
     - +2.026 / +1.263 / +1.485
     - 0
     - +0.060 / +0.045 / +0.064
     - n/a
     - n/a
     - n/a
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - T21-3
     - ``621e7f0``
     - tracker_top
     - release 2.1's top with ``flow/2.1``: trunk nets with single cuts routed again, trunk check 0 misses
     - +1.291
     - 0
     - +0.087
     - 25
     - 0
     - 676,728
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - S17
     - ``4598c83`` (partition), ``276b885`` (top)
     - both
     - release 3.1, working build: SIGNOFF PASS (30 and 30 passed); every own check passes
     - +0.177 / +1.485
     - 0
     - +0.128 / +0.064; flat +0.064
     - not read / 543
     - 0
     - 621,657 / 677,711
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - S18
     - ``4598c83`` (partition), ``621e7f0`` (top)
     - both
     - release 2.1 on T21-3, working build: SIGNOFF PASS (30 and 30 passed); every own check passes. The first top run stopped without the partition's report
     - +0.128 / +1.263 ns
     - 0
     - +0.082 / +0.045 ns; flat +0.045
     - not read / 25
     - 0
     - 616,040 / 676,728
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - S19
     - ``276b885``
     - both
     - release 1.3, working build: SIGNOFF PASS (30 and 30 passed); every own check passes. The first top run stopped without the partition's report
     - +0.995 / +2.026
     - 0
     - +0.082 / +0.060; flat +0.060
     - not read / 12
     - 0
     - 616,040 / 682,427
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_
   * - C17
     - ``692e3ec``; 2.1 also at ``621e7f0``
     - both
     - ``make release`` of 3.1, 2.1 and 1.3 from empty in a fresh clone: the same bytes as the working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_

RTL freeze
----------

The RTL is frozen at ``836c1c9``, on which run S2 signed off both levels. The
last change before the freeze held the RTL assertions until the raw reset is
released, called for by S1's report line::

  fail synth/test=workload: fails from seed3: %Error: antenna_pair.sv:176:
  Assertion failed in tracker_tb.dut.u_u_pair1: broadcast beat while the passes run

Any later RTL change needs a reason from a report, a review or a failing
test, named in its commit and in a record here.

Release 1.1 changed the top's RTL at ``a9a770f`` on a change request for the
released 1.0 layout (the adaptation hold and the revision register); the
record is
`Release 1.1 <2026-12-23-release-1.1.rst>`_.

Release 1.2 added ``STATUS`` bit 4 and ``REVISION`` 0x12 on a change request
for the released 1.1 layout, as a patch in ``eco/1.2`` and a metal-only
change; ``rtl/`` holds release 1.0's RTL again. The record is
`Release 1.2 <2026-12-23-release-1.2.rst>`_.

Releases 2.0 and 3.0 each set ``REVISION`` by a patch in ``eco/<release>``
(0x20 and 0x30), with no other RTL change. The records are
`Release 2.0 <2026-12-23-release-2.0.rst>`_ and
`Release 3.0 <2026-12-23-release-3.0.rst>`_.

Releases 1.3, 2.1 and 3.1 change the top's register block, sample router,
symbol sequencer and top module by ``eco/1.3/mend.patch``, for three faults
that the ten sections of run B1 show on the 1.2 RTL: a restarted slot tracked
on the old slot's samples, a hang after the front end gives up a slot, and
register accesses lost or misread across a core reset. The record is
`Releases 1.3, 2.1 and 3.1 <2026-12-24-releases-1.3-2.1-3.1.rst>`_.

The same patch also closes the symbol sequencer's decision port when the
next symbol's chips are gone (``4598c83``), because the section
``slot_ended_ready`` of run B2 shows ``decision_ready`` left high after the
front end ends the tracked slot. The record is
`Decision port after a cut <2026-12-24-decision-port-after-cut.rst>`_.

Release 1.1: ECO of the routed 1.0 layout
=========================================

Release 1.1 adds the adaptation hold (``ADAPT_HOLD`` at 0x0018) and a
``REVISION`` register (0x001C, 0x11) to the top, as a change request for the
released 1.0 layout, and spare islands to both levels. Neither level was placed or
routed again: each level's ECO stage starts from its routed 1.0 database and
ends in the level's own finish steps. The partition's RTL did not change, so
its ECO adds spares only. Both levels were built from an empty build folder in
a fresh clone and signed off with ``make signoff SIGNOFF_FLAGS=--record``
(run S6), then with ``--release`` (run R2).

The clean build started at commit ``8230535``. Its partition, 1.0 and ECO,
was built and signed off there; the top's ECO then gained two fixes (below),
so at commit ``c4961e8`` the top's ECO was rebuilt in the same folder, signed
off with ``--record``, and every project check was run on both levels. No
input of the partition changed between the two commits. ``make release
RELEASE=1.0`` in the same folder rebuilt the 1.0 layouts of both levels and
found them equal to ``runs/releases/1.0/layouts.sha256``, whose GDS hashes
are the released ``98cefd21...`` and ``98aeecf2...``. The working build,
built separately, gave the same 1.1 layouts byte for byte.

The change
----------

The specification and the interface's register table came first
(``954477f``), then the model, the cases and the top bench, and the RTL
(``a9a770f``). A held user's step goes into the step register as 0 when it is
computed, and every step of a slot is computed after the configuration copy
that the slot's seed word takes, so the broadcast step is 0 for the whole
slot. A comparison of the 1.0 and 1.1 syntheses, cut at every register and
clock gate, found 32 changed points: ``read_hold[15:0]`` D and ``step[15]``
D. ``REVISION`` reads a pair of kit tie cells per bit, one of them connected,
which synthesis and layout keep.

The top's ECO
-------------

``scripts/eco_patch.py`` takes the fan-in cones of the named points and of
the 33 new cells (32 flops and a clock gate) from the 1.1 synthesis. It
reuses every gate of the routed 1.0 netlist whose cone has the same structure
and copies the rest: 392 gates copied, 99 reused. The routed netlist, not the
1.0 synthesis, is the reference, because the 1.0 repair had moved some gate
inputs onto equal signals, and a gate reused by its synthesis name then
computed another function (the equivalence check caught this on a first
patch). ``flow/tracker_top/eco.tcl`` then:

- places the new cells where their connections pull them, with every 1.0
  cell locked, and puts each revision bit's open tie beside its connected
  one;
- joins each leaf signal at the nearest net of its buffer tree that can take
  a load, splitting a full net with a buffer where none can (12 buffers), and
  hangs the new flops on the nearest clock leaf with room, adding a leaf
  buffer where the tree's leaves are full (2 on the copy gate's tree, 2 under
  the new clock gate);
- moves the 32 points to their new cones and removes the 236 gates left
  without loads (207 of the old cones, 14 repair buffers, 10 hold buffers and
  5 fanout buffers);
- stitches the new flops into chains 0 to 6 where they add the least wire,
  at most six to a chain (1,576 um of scan wire in all);
- adds 69 spare islands in the free sites that remain, routes only the nets
  whose pins changed, checks antennas, and finishes as 1.0 did, which again
  makes the port driver ``output8411`` stronger.

Two faults of the first ECO were fixed before the top was signed off. Each
pick counted a new load twice, so nets were split twice as often as needed,
and the last new flops went to the emptiest chain, one 1.2 mm away. The new
cells were also created with plain brackets in their names, so the written
netlist took them for bus bits and the sign-off command found no parasitics
on 95 nets; they now take escaped brackets like the 1.0 cells.

Frozen comparison
-----------------

Each configuration compares the final layout with the routed 1.0 database
(``[frozen]``, keeping ports, pins, pin order, outline and placement). The
top lists its removed gates and the resized port driver under ``except``
(``scripts/frozen_except.py`` writes the list from the stage's reports); the
partition lists nothing, since added cells change nothing that is kept.

=================  ===========  ===========  ===========  =========  ==============
Level              Cells added  Removed      Resized      Moved      Nets rerouted
=================  ===========  ===========  ===========  =========  ==============
``antenna_pair``   744          0            0            0          277
``tracker_top``    1,261        236          1            1          1,590
=================  ===========  ===========  ===========  =========  ==============

The partition's rerouted nets are its 186 new tie nets and 91 neighbours that
the router moved. The top's count includes the patch's 417 new nets, the
spares' tie nets and the neighbours that the router moved; the clock trunk is
unchanged (15 nets, 191 wires, 227 vias, no miss). The top's equivalence
check with the 1.1 synthesis proves all 7,771 registers' next states,
clocks and resets, 166 outputs and 688 macro inputs.

Timing before and after
-----------------------

Worst slack in ns from the sign-off command, 1.0 from run S5 and 1.1 from
run S6:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Release
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - antenna_pair
     - func
     - 1.0
     - +0.721 / +3.087 / +3.488
     - +0.216 / +0.133 / +0.086
   * - antenna_pair
     - func
     - 1.1
     - +0.720 / +3.086 / +3.488
     - +0.216 / +0.133 / +0.086
   * - antenna_pair
     - shift
     - 1.0
     - +18.317 / +18.896 / +19.226
     - +0.216 / +0.134 / +0.086
   * - antenna_pair
     - shift
     - 1.1
     - +18.317 / +18.896 / +19.226
     - +0.216 / +0.134 / +0.086
   * - tracker_top
     - func
     - 1.0
     - +2.013 / +2.781 / +3.212
     - +0.262 / +0.119 / +0.034
   * - tracker_top
     - func
     - 1.1
     - +2.012 / +2.780 / +3.211
     - +0.254 / +0.119 / +0.034
   * - tracker_top
     - shift
     - 1.0
     - +17.011 / +17.966 / +18.503
     - +0.262 / +0.119 / +0.034
   * - tracker_top
     - shift
     - 1.1
     - +17.007 / +17.963 / +18.502
     - +0.254 / +0.119 / +0.034

Flat timing over every register of every level (own check, S6): setup
+0.720 ns, hold +0.034 ns, ``core_clk`` insertion 2.887 ns and skew
0.355 ns at the slow corner (1.0: 2.884 and 0.351), 1.274 and 0.158 ns at
the fast corner. The lockup crossing of chain 7 has +17.007 ns of setup and
+22.086 ns of hold at the slow corner, +18.502 and +20.936 ns at the fast.

Spares
------

=================  =======  ===========  ======  =======  =========  =========
Level              Islands  Grid (um)    Spares  Share    Area       Leakage
                                                          (um2)      (nW, typ)
=================  =======  ===========  ======  =======  =========  =========
``antenna_pair``   62       142.8 x 170  744     2.44%    10,574     129.0
``tracker_top``    69       160 x 160    828     3.62%    11,768     143.5
=================  =======  ===========  ======  =======  =========  =========

Every logic cell is within 100 um of an island (worst 99.7 um in the
partition, 99.6 um at the top). The share counts cells without fill and
decap; the top's narrow strip needs three rows of islands to reach every cell
within 100 um, which puts it above the 2% that the partition comes close to.
Leakage is the typical Liberty's ``cell_leakage_power`` of each master.

Other figures of S6 and R2
--------------------------

- Verdicts: S6 ``antenna_pair`` SIGNOFF PASS (30 passed), ``tracker_top``
  SIGNOFF PASS (31 passed), main and extra DRC rules; R2 ``antenna_pair``
  SIGNOFF PASS (31 passed), ``tracker_top`` SIGNOFF PASS (32 passed).
- Own checks: IR with the levels added 0.613% (limit 2%), electromigration
  partition 19.9% and top 23.6% (TopVia2 at a north VSS tap), clock trunk as
  above, scan shift 8 of 8 chains at both levels (5,683 and 30,503 flops),
  reset-unknown none of 3,787 samples, stricter antenna deck 0 markers at both
  levels (572 s and 1,242 s). ``make views`` and ``make power-reports`` ran on
  the same build.
- Power: partition 29.96 mW on its workload run, top 127.96 mW with its four
  partitions.
- Views: the partition's Liberty is within 1.6 ps of its routed port timing
  and the top's within 5.3 ps (``reg_rst_n`` recovery), limit 50 ps; the
  partition's abstract LEF is byte-identical to 1.0's, and its Liberty moved
  by at most 7.2 ps (``sample_data[10]`` setup, a rerouted input net).

Report lines
------------

The verdicts of S6 and R2, and the top's ECO checks in S6::

  SIGNOFF PASS antenna_pair: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS tracker_top: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS antenna_pair: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tracker_top: 32 passed; not applicable: rebuilt, faults

  PASS  equiv        6 of 6 items passed, 121 s
          note: compared only with scan_en = 0
  PASS  frozen       6 of 6 items passed, 182 s
          note: placement: frozen.except allows 237 changes

The ECO stage's own lines, from the top's ECO log::

  eco_patch: 32 changed points, 33 new cut cells, 392 gates copied, 99 old gates reused
  eco: 439 cells added, 236 cells without loads removed
  eco: scan flops added to chains: 1 6 0 6 2 6 4 6 5 6 6 2
  spares: 828 cells in 69 islands, 3.62 % of 22903 cells, worst distance 99.6 um, 11768.2 um2, 143.50 nW
  finish: 0 router violations

Mutants
-------

The partition's draw (seed 1) was run three times from fresh bench builds,
twice alone and once in S6, and caught 27 of 30 and 19 of 20 in control
logic each time. ``emit_low_q`` never reset is now caught by a reset pulse
between two edges in ``+test=resets``. The survivors are the clock gate of
chip 11's error entry with its clock inverted, ``window_chip_q`` never reset
(two draws) and ``error_write_q`` never reset; the verification plan gives
for each the reason why no run at the partition's ports can show it. The
top's draw was run twice alone and once in S6 and caught 27 of 30 and 19 of
20 each time; its four survivors (``window_chip_q``, bit 13 of the power
update, the partition's ``seed_write`` and the sequencer's seed condition)
have no effect at the top's ports, and the plan gives each reason. A second
draw (seed 2) caught 28 of 30 at the partition and 26 of 30 at the top; those
survivors were not analysed.

Manifests
---------

``runs/releases/1.0`` and ``runs/releases/1.1`` hold each release's
``layouts.sha256`` (GDS, DEF and netlist of both levels) and the manifests of
their hand-off views. GDS SHA-256:

=======  ====================  ======================================================================
Release  Level                 SHA-256
=======  ====================  ======================================================================
1.0      ``antenna_pair``      ``98cefd21a75e3e773588b0c3c91bc6221e53974117f8f6d0ce86c4eb92a7b57b``
1.0      ``tracker_top``       ``98aeecf28356956fa306fa76fac115a6c578e2436554a04e0c38a4656643740f``
1.1      ``antenna_pair``      ``83330c67aaf483f0a18ae0bd4864a92b4992957e004f22fdd9b5e2461147c62e``
1.1      ``tracker_top``       ``3b7c9eca37ba8003b5b992b5d64fbed57776236cba393dc7eb6fa0336486d7f0``
=======  ====================  ======================================================================

The 1.1 view manifests name commit ``c4961e8`` with a dirty tree, because
the sign-off run had written its figures into ``runs/signoff.csv`` of that
clone; the 1.0 view manifests name ``81e8056``, whose design is that of
``470fe2c``.

.. image:: pictures/tracker_top_eco_strip.png
   :width: 800
   :alt: the top's strip after the ECO, with the patch, its registers and the spares coloured

Not checked
-----------

- No metal fill, so the kit's density rules were not run.
- The top's spare share is 3.62%, not about 2%, for the reason above.
- The new registers' clock arrivals were judged only through the flat
  check's insertion and skew over every register and the sign-off command's
  clock checks, not one by one.

Release 1.2: metal-only ECO at the top
======================================

Release 1.2 adds ``STATUS`` bit 4, hold in use, and makes ``REVISION`` read
0x12, as a change request for the released 1.1 layout. It is made at the top
in metal alone, from the spare cells that release 1.1 placed: no cell is
added, removed, moved or resized. The stage starts from the final 1.1
database, whose GDS was released, and runs only routing, the checks and the
GDS stream. The partition does not change, so its 1.2 layout is that of 1.1.
Both levels were built from an empty build folder in a fresh clone of
``9978ea4`` and signed off with ``make signoff SIGNOFF_FLAGS=--record`` (run
S7), then with ``--release`` (run R3).

The same commit also took the releases into the form that the requirements
give for ECOs. ``rtl/`` is release 1.0's RTL again, as the lock holds it, and
1.1's and 1.2's RTL, model, case and bench changes are patches in
``eco/1.1`` and ``eco/1.2`` that make applies in release order to a copy of
the sources under ``build/release``. ``signoff/*.toml`` judge release 1.0, and
each ECO has its own configuration in ``signoff/eco/<release>``. The 1.1 top
synthesis now reads the patched copy and gives the netlist it gave before,
byte for byte.

The change
----------

The specification and the interface came first (``12c677b``), then the RTL
patch (``65b9b2b``), the model, case and bench patches (``28284bb``) and the
layout (``9978ea4``). In the RTL, bit 4 of the STATUS read value is the OR of
the 16 ``copy_adapt_hold`` registers, and the read data register loads 0 on a
write, as it does for every bit.

The mapping
-----------

``scripts/eco_spare_map.py`` reads 1.1's routed netlist and the 1.2
synthesis. It evaluates every net of the read path over all values of
``core_addr[15:0]`` and ``core_write``, and finds three nets that decode
address 0x0014 and three that decode its complement, but none that also
excludes a write. It therefore joins the term at input C of the four-input
AND (``eco_145``) that feeds the read data's write gate (``eco_137``), where a
path proof with every other input left free gives exactly
``D4 = D4_old | (~core_write & x)``. The select then needs no write term.
The 16 copy bits have no common net in 1.1, so the OR is built from spares,
in the islands nearest the copy registers and the join:

=====================  ========  ======  =========================  ========
Spare                  Function  Island  Output net                 Wire
                                                                    (um)
=====================  ========  ======  =========================  ========
``spare_32_nor2_0``    NOR2      32      ``eco12_hold_l1_0``        10.0
``spare_32_o21ai_0``   NOR2      32      ``eco12_hold_l1_1``        19.2
``spare_32_nand2_0``   NAND2     32      ``eco12_hold_l2_0``        16.3
``spare_31_nor2_0``    NOR2      31      ``eco12_hold_l1_2``        3.5
``spare_31_o21ai_0``   NOR2      31      ``eco12_hold_l1_3``        16.9
``spare_31_nand2_0``   NAND2     31      ``eco12_hold_l2_1``        229.9
``spare_54_o21ai_0``   NOR2      54      ``eco12_hold_l1_4``        11.4
``spare_54_a21oi_0``   NOR2      54      ``eco12_hold_l1_5``        17.2
``spare_54_nand2_0``   NAND2     54      ``eco12_hold_l2_2``        7.6
``spare_9_nor2_0``     NOR2      9       ``eco12_hold_l1_6``        15.6
``spare_9_o21ai_0``    NOR2      9       ``eco12_hold_l1_7``        13.9
``spare_9_a21oi_0``    NAND2     9       ``eco12_hold_l2_3``        227.7
``spare_32_a21oi_0``   NOR2      32      ``eco12_hold_l3_0``        196.9
``spare_54_nor2_0``    NOR2      54      ``eco12_hold_l3_1``        243.6
``spare_31_a21oi_0``   AOI21     31      ``eco12_hold_read``        3.4
``spare_31_mux2_0``    ANDN2     31      ``eco12_hold_join``        68.4
=====================  ========  ======  =========================  ========

Wire is the routed length of the output net. The ``a21oi`` of island 31
takes the two halves of the OR and the complement of the 0x0014 decode
(``_02633_``), so its output is 1 for a STATUS access with a hold in use; the
``mux2`` passes the old input of ``eco_145`` with that output inverted. The
map checked all 32 ``read_hold`` inputs against the 1.2 synthesis on 20,000
random vectors before the layout was changed; the sign-off's equivalence
check is the proof.

==========  =====  ====  ===================================================
Island      Used   Left  Spares left
==========  =====  ====  ===================================================
9           3      9     nand2, mux2, xor2, inv, buf_2, flop, three ties
31          5      7     xor2, inv, buf_2, flop, three ties
32          4      8     mux2, xor2, inv, buf_2, flop, three ties
54          4      8     mux2, xor2, inv, buf_2, flop, three ties
==========  =====  ====  ===================================================

The other 65 islands are untouched. ``REVISION`` bits 0 and 1 trade their
ties: bit 0's net is now driven by bit 1's low tie and bit 1's net by bit 0's
high tie. Moving each bit to the other tie of its own pair was tried first:
the low tie of bit 0 has no pin access with the 1.1 wiring held, and the
frozen comparison counted the two ties that gained their first connection
as added cells and the two that lost their last as removed (2 and 2 against
goals of 0).

Routing
-------

``flow/tracker_top/eco_1.2.tcl`` runs in three sessions. The first makes the
spare map's connections in the final 1.1 database and writes the patched
DEF. The second, a scratch session from that DEF, turns every net outside the
patch into special wiring, so that the router cannot move it, and routes the
patch's nets on Metal2 and Metal3 (the router's bridge repair for antennas,
no diode). Twelve of the 16 copy-bit nets carry Metal4 scan links; they keep
their 1.1 wiring, held with a 1.2 um gap at one anchor on their own Metal2 or
Metal3, and a branch net takes the new load to that anchor. The third session
has ``scripts/def_splice.py`` put the patch's wiring into the patched DEF,
appending each branch to its net and splitting the kept wire at the joint,
then checks the routes, writes the database and streams the GDS. The stage
takes about 30 s, and two runs gave the same DEF, GDS and netlist.

From the stage's logs in S7's build::

  eco: 54 pins connected, 2 taken off
  eco: wiring taken off 17 nets of the patch
  eco: 22876 nets held
  eco: 0 router violations with the 1.1 wiring held
  eco: 0 antenna violations on the patch
  def_splice: 22876 nets outside the patch read as in the start DEF
  def_splice: 45 nets spliced, 12 of them onto their kept wiring
  eco: 0 router violations
  eco: 0 wiring faults
  eco: 0 antenna violations

The patch has 45 nets: its 16 new nets, the select and the cut join net, the
16 copy-bit nets, the tie nets of the four islands (9) and the two
``REVISION`` nets. The frozen comparison counts exactly these 45 as rerouted.

Frozen comparison
-----------------

``signoff/eco/1.2/tracker_top.toml`` compares the final layout with the final
1.1 DEF, keeping ports, pins, pin order, outline, placement and the base
layers (the same cells in the same places, fill included), and holding every
layer above Metal3 under ``layers``:

=============  =====================================================
Item           Result
=============  =====================================================
Cells          0 added, 0 removed, 0 resized, 0 moved
Nets           45 rerouted, the patch's own count (goal 45)
Masks changed  Metal2, Metal3, Via1, Via2, and Metal1 at via landings
Masks kept     base layers, Metal4, Metal5, TopMetal1, TopMetal2,
               Via3, Via4, TopVia1, TopVia2
=============  =====================================================

Timing before and after
-----------------------

Worst slack in ns from the sign-off command, 1.1 from run S6 and 1.2 from
run S7:

=======  =======  ===========================  =========================
Mode     Release  Setup slow / typ / fast      Hold slow / typ / fast
=======  =======  ===========================  =========================
func     1.1      +2.012 / +2.780 / +3.211     +0.254 / +0.119 / +0.034
func     1.2      +2.012 / +2.780 / +3.211     +0.245 / +0.119 / +0.034
shift    1.1      +17.007 / +17.963 / +18.502  +0.254 / +0.119 / +0.034
shift    1.2      +17.007 / +17.963 / +18.502  +0.245 / +0.119 / +0.034
=======  =======  ===========================  =========================

The slow-corner hold path from ``core_addr[11]`` to a partition
configuration register's scan input lost 9 ps. Its capture clock, behind the
configuration clock gate, arrives 7 ps later, because that gate's clock net
gained 1.2 fF (0.0444 to 0.0456 pF), most likely by coupling to the new wires
nearby.

The patch's paths, from the stage's own extraction and timing in the
functional mode:

=====================================  ============  ============
Path to ``read_hold[4]`` D             Slow corner   Fast corner
                                       setup / hold  setup / hold
=====================================  ============  ============
from ``copy_adapt_hold``               +4.746 /      +6.922 /
                                       +1.892        +0.743
from ``core_addr`` and ``core_write``  +2.969 /      +6.226 /
                                       +1.937        +0.763
=====================================  ============  ============

The longest copy-bit path passes six spares and two gates of 1.1. Its worst
net is ``eco12_hold_l3_1``, an x1 NOR2 into 244 um of wire (0.043 pF), with a
slew of 0.589 ns at the slow corner. The largest load is 0.063 pF on a copy
bit's net (``eco_net_340``), which a scan flop drives. The sign-off's
electrical check holds every slew, capacitance and fanout within its limit.

Other figures of S7 and R3
--------------------------

- Build: ``make signoff`` built releases 1.0, 1.1 and 1.2 in order from the
  empty folder and took 65 minutes with both sign-off runs and the own
  checks. Its 1.0 and 1.1 layouts (GDS, DEF and netlist of both levels) are
  equal to ``runs/releases/1.0/layouts.sha256`` and
  ``runs/releases/1.1/layouts.sha256``, byte for byte; no file differs, the
  1.1 netlists included, although the 1.1 top synthesis now reads the
  patched copy. The working build, made separately, gave the same 1.2
  layout.
- Verdicts: S7 ``antenna_pair-1.1`` SIGNOFF PASS (30 passed),
  ``tracker_top-1.2`` SIGNOFF PASS (31 passed), main and extra DRC rules; R3
  ``antenna_pair-1.1`` SIGNOFF PASS (31 passed), ``tracker_top-1.2``
  SIGNOFF PASS (32 passed).
- Own checks (``make signoff``'s summary SIGNOFF PASS): flat timing setup
  +0.720 ns and hold +0.034 ns, ``core_clk`` insertion 2.887 ns and skew
  0.355 ns at the slow corner, 1.274 and 0.158 ns at the fast corner; the
  lockup crossing +17.007 ns setup and +22.086 ns hold slow, +18.502 and
  +20.936 ns fast; IR with levels 0.613%; electromigration partition 19.9%
  and top 23.6%; clock trunk 15 nets, 191 wires, 227 vias, no miss; scan
  shift 8 of 8 chains at both levels (5,683 and 30,503 flops); reset-unknown
  none of 3,787 samples; stricter antenna deck 0 markers at both levels (570 s and 1,276 s).
- Power: partition 29.96 mW, top 127.96 mW with its four partitions.
  ``make power-reports`` on the same runs::

    level          rail   drop mV  drop %    added %  current layer      status
    antenna_pair   VDD      0.415  0.0346     0.3254    19.9% Metal1     pass
    antenna_pair   VSS      0.475  0.0396     0.5967    17.8% Metal1     pass
    tracker_top    VDD      3.575  0.2979     0.3254    18.9% Metal1     pass
    tracker_top    VSS      6.884  0.5736     0.5967    23.6% TopVia2    pass
- Mutants: partition 27 of 30 and 19 of 20 (survivors as at 1.1), top 27 of
  30 and 19 of 20 (the four survivors of 1.1's draw); coverage 100% of lines
  and branches at both levels. The top's ``reset_sync`` exclusion is gone:
  ``+test=seeds`` now reaches the bypass.
- Views: ``make views`` and ``make power-reports`` ran on S7's build at
  ``1c85da3`` with a clean tree. The partition's views are those of 1.1,
  file for file. The top's Liberty is within 5.3 ps of its routed port
  timing (``reg_rst_n`` recovery at the slow corner), the partition's within
  1.6 ps, limit 50 ps.

The verdicts of S7 and R3::

  SIGNOFF PASS antenna_pair-1.1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS tracker_top-1.2: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS antenna_pair-1.1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tracker_top-1.2: 32 passed; not applicable: rebuilt, faults

and of the top's frozen comparison, equivalence and goals::

  PASS  frozen       14 of 14 items passed, 128 s
  PASS  equiv        6 of 6 items passed, 88 s
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each),
         nets_rerouted 45 (at most 45)

Releases and manifests
----------------------

``runs/releases/1.2`` holds the layouts' checksums (the partition's 1.1
files and the top's 1.2 files) and the manifests of the hand-off views,
written from S7's build at commit ``1c85da3`` with a clean tree. GDS SHA-256
of the top: ``07857636f466c1953306c8e279ccf1703bcf8731f9cdc60e657865cee61585ab``; the partition's is 1.1's ``83330c67...``.
In the working build, with the 1.2 stage's outputs and stamp removed,
``make release RELEASE=1.2`` rebuilt the top's 1.2 layout in 27 s and found
all six files equal to the record; ``make release`` for 1.0 and 1.1 found
theirs equal as well.

The packaging
-------------

The patched copies are built by ``make release-tree-<release>``: the sources
that a patch may change (``rtl``, ``tb``, ``model``, ``tests``, ``designs``,
``design.json``) are copied under ``build/release/<release>/tree``, the
patches of every release up to that one are applied in order, and
``scripts/release_design.py`` writes a design file that names the copy's
files and gives every bench run ``+release=<release>``, with which the top
bench reads that copy's cases. The copy is rebuilt when a source or a patch
changes in content. Each configuration has its own name and so its own rows
in ``runs/signoff.csv`` and its own run folder: ``antenna_pair`` and
``tracker_top`` (1.0, rows from run S5), ``antenna_pair-1.1`` and
``tracker_top-1.1`` (rows from run S6, then the partition's from S7) and
``tracker_top-1.2`` (S7). CI runs the lock, design and bench checks on 1.0's
configurations and on the newest release's, with coverage and mutants at the
top.

Not checked
-----------

- No metal fill, so the kit's density rules were not run.
- The hold loss on the configuration clock was traced to its net's load, not
  proved to come from coupling.
- The flow's patch timing above is the layout tool's extraction; the sign-off
  command reports only each scene's worst path.

.. image:: pictures/tracker_top_eco12_strip.png
   :width: 800
   :alt: the patch of release 1.2 near the register block, with the cells that it connects coloured

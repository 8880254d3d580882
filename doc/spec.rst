Lijiang-CTR specification
=========================

Lijiang-CTR is the decision-directed channel tracker of an eight-antenna
TD-SCDMA uplink receiver. For each 675 us slot a channel estimator seeds 128
complex taps per antenna from the midamble. The joint detector then returns
hard QPSK or 16QAM decisions one symbol at a time, and the tracker updates
every tap after each symbol with a normalized LMS step, so that the detector
has symbol n's channel before it decides symbol n+1.

The design is built in IHP SG13G2 as one top level, ``tracker_top``, and four
copies of one hardened partition, ``antenna_pair``. Each partition owns two
antennas and their 256 live taps. The top spreads each decision word with
every user's codes, derives the per-user step sizes and broadcasts both to the
four partitions. Each partition rebuilds the received chips from its taps,
forms the error against its buffered samples and updates its taps. The design
comes in two speed grades of the same function: 115.2 MHz, 90 core cycles a
chip, and 128 MHz, 100 cycles a chip, for receivers whose clock generator runs
at 100 times the chip rate (section Speed grades and releases). The 128 MHz
grade also comes on a compact die, with an outline, pins and supply taps of
its own (section Release 3.0, the compact die).

This document describes the delivered releases 1.3, 2.1 and 3.1, one for
each part, and the releases that led to them. Release 1.1 added the
adaptation hold (section Step sizes) and the ``REVISION`` register, both taken
into the routed 1.0 layout by an engineering change order (ECO) at the top,
and spare cells at both levels for later metal-only changes (sections
Partition floorplan and Top floorplan). Release 1.2 adds ``STATUS`` bit 4,
hold in use, made in metal alone from the top's spare cells on the final 1.1
layout (section Spare cells); the partition is that of release 1.1. Release 2.0 is
the 128 MHz grade. It has the function of release 1.2 and is implemented again
at both levels at the faster clock. Release 3.0 is release 2.0 implemented
again on a smaller outline. Releases 1.3, 2.1 and 3.1 change the top's
handling of restarted and cut slots and of register accesses across a core
reset (section Releases 1.3, 2.1 and 3.1), and take the partitions of 2.0 and
3.0. ``REVISION`` reads the release: 0x13 in release 1.3, 0x21 in release 2.1
and 0x31 in release 3.1.

The ports, registers and transfer rules are in the interface description
(``doc/interface.rst``). This document gives the arithmetic, the sequencing,
the floorplan and the clocking.

Slot and symbol timing
----------------------

=====================  ==============================================
Item                   Value
=====================  ==============================================
Chip rate              1.28 Mchip/s
Core clock, 115.2 MHz  8.68 ns, 90 cycles a chip, 1,440 a symbol
Core clock, 128 MHz    7.8125 ns, 100 cycles a chip, 1,600 a symbol
Spreading factor       16 chips a symbol
Slot                   864 chips: data field 1 (352), midamble
                       (144), data field 2 (352), guard (16)
Symbols a slot         44, numbered 0 to 43; 0 to 21 in field 1
User configurations    16 users with 8 taps, or 8 users with 16
Taps                   128 per antenna, 256 per partition
=====================  ==============================================

Chip ``n`` of a slot is written to the sample memories as follows. Field 1
chips (0 to 351) go to ``u_sample_0`` at address ``n``. Midamble chips (352 to
495) go to both memories at address ``n``. Field 2 chips (496 to 847) go to
``u_sample_1`` at address ``n - 496``. Guard chips are not stored. Symbol
``s`` reads chips ``16 (s mod 22) + j`` (j = 0 to 15) of memory ``s / 22``.

Number formats
--------------

Every complex value has its real part (I) in the low half and its imaginary
part (Q) in the high half of its field. All fields are two's complement unless
noted.

=================  ======  ===============================================
Value              Bits    Meaning
=================  ======  ===============================================
Sample             16+16   received chip, in sample units (LSB)
Tap                16+16   channel gain for a chip of unit mean power, in
                           units of 1/16 LSB
Chip code          2+2     per rail: bit 0 sign (1 is negative), bit 1
                           magnitude (0 is 1, 1 is 3)
Decision           2+2     the same code for the symbol
Step               16      unsigned, gradient gain in units of 2^-16
Power estimate     16      unsigned, 4096 is the modulation's mean power
=================  ======  ===============================================

A decision or chip nibble holds I sign in bit 0, I magnitude in bit 1, Q sign
in bit 2 and Q magnitude in bit 3. The value of a rail is
``(1 - 2 sign) (1 + 2 magnitude)``, so each rail is one of -3, -1, +1, +3.
For a QPSK user the magnitude bits of its decisions are ignored and taken as
0.

Tap index
---------

The taps of a partition are numbered ``t`` = 0 to 255. Bit 7 of ``t`` selects
the antenna (0 is antenna 2p, 1 is antenna 2p+1 of partition p). The low seven
bits hold the user ``u`` and the delay ``l``:

====================  ===============  ===============
Configuration         user ``u``       delay ``l``
====================  ===============  ===============
16 users, 8 taps      ``t[6:3]``       ``t[2:0]``
8 users, 16 taps      ``t[6:4]``       ``t[3:0]``
====================  ===============  ===============

The delay count is ``L`` = 8 or 16. In 8-user mode users 8 to 15 are spread
and broadcast like the others, but no tap refers to them.

Spreading
---------

Each user ``u`` has a 16-chip channelization code ``C_u`` and the cell has a
16-chip scrambling code ``V``, both given as bit masks (bit ``j`` is chip
``j``, 1 is -1). The spread chip ``j`` of user ``u`` for decision ``d_u`` is
``d_u`` with both sign bits inverted when ``C_u[j] xor V[j]`` is 1. The
magnitude bits pass unchanged (forced to 0 for QPSK users).

Chip window
-----------

Each partition keeps, for every user, a window of 31 chips: 15 history chips
(positions 0 to 14) and the 16 chips of the current symbol (positions 15 to
30). Every chip carries a valid bit and a midamble bit. A broadcast chip beat
shifts one chip into every user's window at position 30 and moves every other
position down by one. The chip at position 0 is lost.

Before the first chip of symbol 0 of a slot every valid bit is cleared once
(the guard period carries no data), so chips from before the slot count as
zero, while symbol 0's own 16 chips are valid. Before symbol 22 the top sends the last 16 chips of each user's
midamble, flagged as midamble, so that the history of the first symbol of
field 2 holds the midamble tail.

For tap ``t`` (user ``u``, delay ``l``) and chip ``j`` of the current symbol
the chip used is window position ``15 + j - l`` of user ``u``. A chip whose
valid bit is 0 contributes nothing, in reconstruction and in the update.

Midamble tail
-------------

User ``u``'s midamble is ``m_u[i] = B[(i + K_u) mod 128]`` for ``i`` = 0 to
143, where ``B`` is the 128-bit basic midamble code and ``K_u`` the user's
7-bit shift, both set through the register port. The tail sent before symbol
22 is ``m_u[128]`` to ``m_u[143]``, oldest first. A tail chip with bit value
``b`` is the complex chip ``(1 - 2b)(1 + j)``: both sign bits equal ``b``,
both magnitude bits 0, midamble bit set.

Modulation scale
----------------

Taps are defined for chips of unit mean power. The integer chip values have a
mean power of 2 for QPSK and for the midamble, and of 10 for 16QAM. Every tap
read for reconstruction is therefore scaled once, to two values::

    H_qpsk  = (H * 181) >>> 8
    H_16qam = (H *  81) >>> 8

(``>>>`` is an arithmetic shift, so the result is rounded towards minus
infinity; both rails alike). A chip uses ``H_16qam`` if its user is set to
16QAM and its midamble bit is 0, otherwise ``H_qpsk``.

Reconstruction and error
------------------------

For each antenna ``a`` of the partition and each chip ``j`` of the symbol::

    acc_a[j] = sum over t of antenna a:  valid * Hs_t * c_t[j]       (complex)
    y_a[j]   = (acc_a[j] + 8) >>> 4
    e_a[j]   = sat16(r_a[j] - y_a[j])

``Hs_t`` is the scaled tap that the chip selects, ``c_t[j]`` the chip at
window position ``15 + j - l`` and ``r_a[j]`` the buffered sample. The complex
product is ``(HI cI - HQ cQ) + j (HI cQ + HQ cI)``. ``sat16`` limits each rail
to -32768 to 32767.

Tap update
----------

The update uses the integer chip values, without the modulation scale, which
the step carries. For pass ``p`` covering chips ``J_p``::

    G_t   = sum over j in J_p:  valid * e_a[j] * conj(c_t[j])       (complex)
    D_t   = (G_t * step_u + 32768) >>> 16                            (per rail)
    H_t  <- sat16(H_t + D_t)                                         (per rail)

``conj(c)`` negates the Q rail of the chip, so the real part is
``eI cI + eQ cQ`` and the imaginary part ``eQ cI - eI cQ``. The chips of a
symbol are split into ``ceil(16 / P)`` update passes, where ``P`` is
``CHIPS_PER_PASS``: at ``P`` = 8 pass 0 covers chips 0 to 7 and pass 1 chips
8 to 15, and each pass writes its own rounded, saturated result. At ``P`` = 16
one pass covers all 16 chips. All errors of a symbol come from the taps as
they were before the symbol's first update pass.

The midamble chips in the history of symbol 22 are weighted in the gradient
by the user's data step. For a 16QAM user they therefore count about 1/2.24 of
their true weight, which shortens that step but keeps its direction.

Step sizes
----------

The top keeps a power estimate ``Pw_u`` for each user, 4096 after a core reset
and carried on from slot to slot. After each decision that starts a symbol it
is updated with the decision's power (users 8 to 15 too, in 8-user mode; a
discarded decision changes nothing)::

    w_u  = (dI^2 + dQ^2) * 2048     for QPSK   (always 4096)
    w_u  = (dI^2 + dQ^2) * 410      for 16QAM  (820, 4100 or 7380)
    Pw_u <- Pw_u + ((w_u - Pw_u) >>> 3)

The step for user ``u`` is::

    step_u = min(65535, (MU * S_u * 16) / max(Pw_u, 1024))

where ``MU`` is the step register, ``S_u`` is 181 for QPSK and 81 for 16QAM,
and the division truncates. ``MU`` = 4096 is a normalized step of 1.0. The
step used for symbol ``n`` comes from the estimate after decision ``n - 1``
(after reset, from 4096). A decision with ``decision_first`` in mid-slot
starts symbol 0 with the usual step and the live taps; its clear also cancels
a midamble tail already sent.

Adaptation hold
~~~~~~~~~~~~~~~

Bit ``u`` of ``ADAPT_HOLD`` at 1 holds user ``u``'s taps. The top then
broadcasts that user's step as 0 in place of ``step_u``, so that by the tap
update's rounding::

    D_t = (G_t * 0 + 32768) >>> 16 = 0

and every tap of the user keeps its value in every partition. Everything else
goes on as without the hold: the user's chips are still spread, broadcast,
kept in the chip window and used in the reconstruction and the error of the
other users' taps, and its power estimate ``Pw_u`` is still updated after each
decision, so that the step that follows a release of the hold is the one that
the estimate gives at that time. Like CONTROL, MODULATION and STEP, the
tracker works from the copy of ``ADAPT_HOLD`` taken when the word with
``seed_first`` is accepted: a write applies from the next slot on, for every
symbol of that slot, and it reads back at once. With every bit at 1 no tap
changes during the slot.

Tap stream and snapshots
------------------------

``u_snapshot`` holds a ring of four tap sets of 128 words; word ``w`` of set
``k`` (address ``128 k + w``) holds taps ``2w`` (bits 31:0) and ``2w + 1``
(bits 63:32). During the last update pass the written-back taps are paired and
one word is written every second cycle. On the other cycles the stream reads
the oldest unread word, so the stream trails the write-back by a few cycles.
The stream never reads a word that has not been written for the current set.

Each partition sends one tap a cycle, tap 0 first, with ``tap_last`` on tap
255. While the collector's stop is asserted, reads stop and writes go on. The
ring absorbs three symbols of detector stall. A partition reports
``status_set_free`` low when all four sets hold unread taps, and the top then
accepts no decision.

The top joins tap ``k`` of the four partitions into output word ``k``
(partition ``p`` in bits ``32p + 31`` to ``32p``), so word ``k`` holds tap
``k[6:0]`` of antennas ``2p + k[7]``. The collector's FIFO holds 16 words and
stops all four partitions together when it holds 4 or more. The stop takes
effect within a round trip of 7 cycles (2 through the top's registers, 5 from
the partition's ``tap_stop`` to its last ``tap_valid``), so the FIFO holds at
most 11 words and never overflows. A 6-word buffer at the port covers the
east arm's credit loop, so the port can send a word every cycle.

Sequencing
----------

The top's sequencer runs the slot::

    wait for a complete seed set in every partition
    for s in 0 to 43:
        send the steps for symbol s (4 beats)
        before s = 22: send the midamble tail (16 beats)
        wait for decision s with the chips' samples written
        spread and send 16 chip beats (clear flag on s = 0)
        start the passes; wait for done from all partitions
    release the seed set

A partition runs ``ceil(16/P)`` reconstruction passes and then as many update
passes over its 256 taps, one tap a cycle. Passes run back to back. Within a
pass each tap is read once and written back a fixed number of cycles later.
That latency is 3 cycles, far less than the 256 cycles between two reads of
one tap, so a write never meets a read of the same address in the same
cycle. Seeds use the same write port and are only
accepted while no pass runs.

Throughput and latency
----------------------

At ``P`` = 8 a symbol takes about 16 chip beats, 4 x 256 pass cycles and the
pipeline tail: about 1,070 cycles from the decision to the last tap word. The
specification's bounds are 1,300 cycles of latency (decision accepted to the
last tap word sent, with ``tap_ready`` high) and 1,440 cycles of busy time per
symbol. Busy time is the number of cycles from an accepted decision until the
next decision can be accepted. At ``P`` = 16 the passes take 2 x 256 cycles.

With every decision offered as soon as it can be taken, decisions are accepted
1,066 cycles apart, except that decision 22 comes 1,082 cycles after decision
21, because the 16 beats of the midamble tail are sent between them (run Q1
of the records). The busy time is therefore 1,082 cycles. The testbench reports the latency as ``FIGURE
latency_cycles``. Its ``FIGURE symbol_cycles`` runs from an accepted decision
to the later of its last tap word and the next rise of ``decision_ready``, but
a rise in the cycle of a transfer is not counted, so with decisions waiting at
the port it gives 1,066 cycles.

Both bounds are counted in cycles and hold in both speed grades. The RTL has
no symbol timer, so nothing in it follows the clock rate. The time that the
bounds allow therefore differs between the grades:

=======================  ===========================  ===========================
Bound                    115.2 MHz                    128 MHz
=======================  ===========================  ===========================
Latency, 1,300 cycles    11.28 us                     10.16 us
Busy time, 1,440 cycles  12.50 us, 1,440 of the       11.25 us, 1,440 of the
                         1,440 cycles of a symbol     1,600 cycles of a symbol
=======================  ===========================  ===========================

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in each domain and at each level. The register
port of releases 1.3, 2.1 and 3.1 also takes ``core_rst_n`` through a
synchronizer on ``reg_clk``. While ``scan_mode`` is 1 the synchronizer passes the raw reset.

A core reset alone returns every core register to its reset value, including
the configuration registers, clears the seed set, the ring and the power
estimates, and leaves stale taps in ``u_taps``. No decision is accepted until a
full seed set has been written. Every input stream then discards beats until
its first flag (see the interface description).

A register-clock reset alone returns the register port to idle. An access in
flight is completed in the core domain if its request had reached it, and is
not acknowledged. The configuration is kept.

Memories
--------

======================  ==================================  ================
Instance                Macro                               Size (um)
======================  ==================================  ================
``u_sample_0``, ``_1``  RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34
``u_taps``              RM_IHPSG13_2P_256x32_c2_bm_bist     702.83 x 136.97
``u_snapshot``          RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34
======================  ==================================  ================

Every memory is reached only through its wrapper. Read data is registered in
the first flop after the macro pin, because the macros' clock-to-output is
5.25 ns (two-port) and 6.4 ns (single-port) at the slow corner.

Size
----

=====================  ===========  ===========  =========================
Level                  Planned      Synthesized  Memories
=====================  ===========  ===========  =========================
``antenna_pair`` (x4)  24,000       23,818       4
``tracker_top`` own    13,000       14,206       0
Total                  about        109,478      16
                       109,000
=====================  ===========  ===========  =========================

The first plan gave 16,000 cells a partition. Synthesis at 8 chips a pass
gives 23,818 and at 16 gives 34,971, so 8 is kept and the planned size is
corrected. The chip window (16 users of 31 chips) and the error store (32
complex errors) account for most of the difference.
The top's figure is that of release 1.1, whose registers and read path add
76 cells to the 14,130 of release 1.0.

Partition floorplan
-------------------

The partition is set by its south strip: ``u_taps`` (702.83 um),
``u_snapshot`` (784.48 um), a 20 um channel and a port slot of about 200 um
give a core 1,717.44 um wide. Its height follows from utilization, defined as
standard-cell area (scan flops included, before the clock tree and repair)
over the core area outside the macros and their halos. The synthesized
partition has 540,229 um2 of cells after scan replacement, so 52% needs about
1,038,500 um2 outside the memories, which gives a core 948.78 um tall and a
die of 1,727.04 x 956.34 um. The tool's own figure, which counts the
memories, reads 66.7% at that size. The 52% start is the rule of the 1.x and
2.x dies. Release 3.0 starts at 65% on purpose, for the reason given in
section Release 3.0, the compact die.

The north strip holds ``u_sample_0`` and ``u_sample_1`` in R0 with their pins
facing south. The south strip holds ``u_taps`` and ``u_snapshot`` in MX with
their pins facing north. The logic band between the strips carries the lanes
above ``u_taps``, the chip window next to the port slot and the error unit
between the lanes and the sample memories. Channels beside the strips are
blocked for placement. The memories block Metal1 to Metal4, so every signal
pin and the clock sit in the port slot on the south edge, on Metal2 and
Metal4 at a two-track spacing (218 signal pins in 204.9 um). The clock pin
stands in the middle of the slot on Metal4, 0.4 um wide, with 4 um free on
each side, so that the top's trunk reaches it with double cuts.

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
and TopMetal1 straps over the whole partition, which are its supply pins.

Top floorplan
-------------

The die is 1.5 times as wide as tall. Two partitions and a 29.76 um channel
give the width with 45 um margins; the height is the width over 1.5, which
leaves a 378.00 um strip between the rows of partitions. The die of releases
1.0 to 2.0 is 3,574.08 x 2,381.40 um.

``u_pair0`` (north-west) is placed R0, ``u_pair1`` (north-east) MY,
``u_pair2`` (south-west) MX and ``u_pair3`` (south-east) R180, so that every
port slot faces the die centre. The strip holds the top's logic: the spreader,
step control, sequencer and register block at the centre, the sample and seed
pipelines in the west arm and the decision and tap pipelines in the east arm.
Samples and seeds enter on the west edge, decisions and taps leave on the east
edge, and the register port and scan sit on the south edge. The top routes up
to TopMetal1; TopMetal2 carries only supply.

Spare cells
-----------

Release 1.1 adds islands of spare cells to the routed 1.0 layout of both
levels, so that a later fix can be made in metal alone. They stand in free
sites, and no cell of release 1.0 moves. Every logic cell lies within 100 um
of an island, so the islands sit on a staggered grid over each level's logic
area, moved off a memory, a partition or a blocked channel. Each island holds
these cells:

=================  =====  ======================================
Cell               Count  Inputs
=================  =====  ======================================
sg13g2_sdfrbp_1    1      D, SCD, SCE and CLK low, RESET_B high
sg13g2_nand2_1     1      high
sg13g2_nor2_1      1      low
sg13g2_inv_1       1      low
sg13g2_a21oi_1     1      low
sg13g2_o21ai_1     1      high
sg13g2_mux2_1      1      low
sg13g2_xor2_1      1      low
sg13g2_buf_2       1      low
sg13g2_tiehi       1
sg13g2_tielo       2
=================  =====  ======================================

A tie drives at most eight inputs, the library's fanout limit, so an island
has two low ties. Outputs are open, the spare flops are outside the scan
chains, and every spare is fixed and kept from optimization. Instances are
named ``spare_<island>_<kind>_<n>`` and their tie nets ``spare_<island>_tie_*``.

=================  =======  ===========  =============  =========  =========
Level              Islands  Grid (um)    Spares         Area       Leakage
                                                        (um2)      (nW, typ)
=================  =======  ===========  =============  =========  =========
``antenna_pair``   62       142.8 x 170  744 (2.44%)    10,574     129.0
``tracker_top``    69       160 x 160    828 (3.62%)    11,768     143.5
=================  =======  ===========  =============  =========  =========

The share counts each level's cells without fill and decap (30,458 and
22,903). The top's strip is too narrow for two rows of islands to keep every
cell within 100 um, so it takes three, and its share is 3.6% against the
partition's 2.4%.

Release 1.2 takes 16 of the top's spares, in islands 9, 31, 32 and 54 near
the register block, and changes only Metal1 to Metal3 and their vias. The
OR of the 16 ``ADAPT_HOLD`` copy bits is a tree of NOR and NAND functions
(an ``o21ai`` or ``a21oi`` with a tied input serves as a NOR2 or NAND2). An
``a21oi`` at its root ANDs it with an existing net that decodes address
0x0014, and a ``mux2`` used as an AND with an inverted input puts the term
into bit 4 of the read multiplexer, ahead of the gate that zeroes the read
data of a write. The two REVISION bits trade their ties: bit 0 takes bit 1's
low tie and bit 1 takes bit 0's high tie. Each of the two tie cells then
keeps a load, where moving each bit to its own pair's other tie would leave
two ties without a connection and give two unconnected ones their first,
which the frozen comparison counts as cells removed and added. The four
islands keep 32 of their 48 cells, and the other 65 islands are untouched.

Clocking
--------

``core_clk`` enters at the south-west corner. Its trunk runs up the west
margin to the strip and along the strip to the die centre, where it splits
symmetrically to the four partition clock pins and to the top's own tree.
From the port to each partition's first buffer level the trunk is routed at
twice the minimum width with doubled vias on Metal4 and above. The partition's
own tree is built with a skew bound, and the top balances its registers
against the latency that the partition's timing view gives. Over every
register of every level the insertion delay must be at most 5.1 ns and the
skew at most 0.7 ns. A register's arrival is the mean of its early and late
arrival at the clock pin, the insertion delay is the largest arrival from the
port, and the skew is the spread of arrivals between registers. The trunk
is every net from the ``core_clk`` port through the repeaters, the centre
split and the branch delays to each partition's clock pin, and inside the
partition the net from that pin to its root buffer. Its wires are at least
twice the layer's minimum width, apart from tapers of at most 1.5 um into a
pin, and every via from Metal4 up has two cuts or more. ``reg_clk`` has its
own tree and reaches only the register port's logic.

Power
-----

Each rail enters through five TopMetal2 taps on the die edge: three on the
north edge near W/6, W/2 and 5W/6 and two on the south edge near W/4 and 3W/4,
where W is the die width. The two rails' taps stand side by side, VDD to the
west, 10 um apart. The ring nearer the edge belongs to VDD, so a VSS tap
crosses under it on TopMetal1 and climbs back to its own ring. Each pair is
moved east from its nominal place until that crossing clears the VDD straps,
and the one at W/2 further, clear of the channel's straps. The south taps are
28 um wide, because the VDD ring there leaves the VSS pin only 7.36 um of
height for its vias, and stay under the 30 um above which TopMetal1 needs
slits; the north taps are 20 um wide. On the die of releases 1.0 to 2.0 (W =
3,574.08 um) the taps stand here:

=======  ==========  ===========  ===========  ===========
Edge     Nominal     Nominal x    VDD pin      VSS pin
         place       (um)         centre (um)  centre (um)
=======  ==========  ===========  ===========  ===========
north    W/6         595.68       619.0        649.0
north    W/2         1,787.04     1,879.0      1,909.0
north    5W/6        2,978.40     2,988.0      3,018.0
south    W/4         893.52       918.0        956.0
south    3W/4        2,680.56     2,682.0      2,720.0
=======  ==========  ===========  ===========  ===========

TopMetal2 carries a ring and horizontal straps over the whole die. The top
draws TopMetal1 straps exactly over each partition's TopMetal1 supply pins,
and TopMetal1 and Metal5 straps over the strip and the channels.

Static drop is limited to 2% of the supply at 1.25 times the peak power.
Drop is linear in current, so that is 1.6% at the peak workload's power,
split as 1.0% at the top and 0.6% in each partition. Current at 1.25 times
peak must stay under half of the technology LEF's DC limit in every stripe,
ring and via, for fifteen years at 110 C junction.

The SRAM macros are read as their LEF abstracts, which hold their supply pins
but not their internal grid, so the solution ends at a macro's pins. The worst
drop, the drop with the levels added and the drop maps therefore include the
drop up to each macro's supply pins and nothing inside the macro. The current
check judges the straps and vias that feed those pins, and it leaves out the
current that the solver places inside a macro's outline. You should treat the
drop and current density inside a macro as not analysed. The top reads each
partition as its abstract in the same way, which is why the partition's own
worst drop is added to the top's drop at that copy.

Test
----

Every flop is swapped for a scan flop after the floorplan and stitched by
location after the first global placement, in 8 chains a level. A chain never
ends on a synchronizer's first stage. Each of the top's chains enters at
its ``scan_in`` port, runs through the four partitions in order and then
through the top's own flops; chain 7 ends with the top's ``reg_clk`` flops,
behind a lockup latch, so ``scan_out[7]`` is timed on ``reg_clk``. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. ``scan_mode``
bypasses the reset synchronizers, and the tester holds both resets inactive
in shift.

The ECO of release 1.1 stitches its 32 new flops into the top's segments of
chains 0 to 6, each between the two neighbours where it adds the least wire
and at most six to a chain, and leaves chain 7, whose ``reg_clk`` flops must
follow its latch, as it was:

======  =====  =============  ===================================
Chain   Flops  In each        In the top
               partition
======  =====  =============  ===================================
0 to 2  3,807  711            963 ``core_clk``
3       3,801  711            957 ``core_clk``
4, 5    3,807  711            963 ``core_clk``
6       3,803  711            959 ``core_clk``
7       3,864  706            952 ``core_clk``, the latch, 88
                              ``reg_clk``
======  =====  =============  ===================================

Speed grades and releases
-------------------------

The two speed grades differ only in the period of ``core_clk``. Every other
figure holds in the same units in both: ``reg_clk`` at 32.55 ns, scan shift at
40 ns, the port budgets in ns, the clock's insertion delay and skew limits,
the static drop and current limits at 1.25 times the grade's own peak power,
and the clock trunk. Releases 1.0 to 2.0 share one outline and one partition
floorplan, and release 3.0 has its own. The boundary budget between the top
and a partition is derived again for each period (constraints, section
Partition boundary).

From release 1.2 on the releases form one line for each part: 1.x at
115.2 MHz, 2.x at 128 MHz and 3.x at 128 MHz on the compact die. Each release
names its base release, and a release holds only the changes on its own chain
of base releases. A later 1.3 would build on 1.2 and never enter 2.0 or 3.0,
and a 2.1 would build on 2.0 and never enter 3.0.

=======  ==================  ============  ==========  ==============================
Release  Grade               Base release  REVISION    Made by
=======  ==================  ============  ==========  ==============================
1.0      115.2 MHz           none          none        full implementation
1.1      115.2 MHz           1.0           0x11        ECO on the routed 1.0 layout
                                                       of both levels
1.2      115.2 MHz           1.1           0x12        metal-only change at the top
2.0      128 MHz             1.2           0x20        full implementation of both
                                                       levels from the 1.2 RTL
3.0      128 MHz, compact    2.0           0x30        full implementation of both
         die                                           levels from the 2.0 RTL on a
                                                       new outline
1.3      115.2 MHz           1.2           0x13        the top implemented again on
                                                       the partition of 2.0
2.1      128 MHz             2.0           0x21        the top implemented again on
                                                       the partition of 2.0
3.1      128 MHz, compact    3.0           0x31        the top implemented again on
         die                                           the partition of 3.0
=======  ==================  ============  ==========  ==============================

The high digit of ``REVISION`` names the part: 1 for the 115.2 MHz die, 2 for
the 128 MHz die and 3 for the compact 128 MHz die. Software can therefore tell
the parts apart and work around a fault of one part alone. Releases 2.0 and
later each set the value by a patch of the RTL, which is the only RTL change of
release 3.0.

Release 2.0 is not an ECO. Both levels are implemented again from the 1.2 RTL
on the outline, macro placement, pin placement, grid, supply taps and trunk
route of release 1.0. The spare islands of release 1.1, with the same cells
and every logic cell within 100 um of one, are placed as part of the
implementation before detailed placement, so that release 2.0 can take a
metal-only change later.

Dynamic power rises with the clock, by about 11%, so the static drop and the
current density are computed again at 1.25 times the peak power of release
2.0, and the top's analysis takes the measured power of the 2.0 partition. The
grid of release 1.0 is kept. At release 1.2 the worst elements carried 19.9%
(partition) and 23.6% (top) of half the DC limit, and the worst drop was
0.613% against the 2% limit. An element over 90% at the power of release 2.0
would be widened in place, and the Metal5 tracks that it takes would be
counted.

Releases 1.3, 2.1 and 3.1
-------------------------

These releases change three units of the top and nothing in the partition.
The sample router tags each word that starts a slot in mid-slot, and stops
counting the words of a slot that a restart has left, until the next chip 0.
The symbol sequencer releases both fields of the old slot on a restart unless
a newer slot has begun, and gives up the slot in progress when the front end
cuts it. Its decision port is then closed until chips 0 to 15 of the new slot
are written. The register block sees a core reset through a synchronizer on
``reg_clk``, lowers ``cfg_ack`` and has the access carried out again after the
reset, and its core side starts an access only on a request raised after the
reset. The behaviour at the ports is in the interface description (sections
Samples, Decisions and Register port).

The partition keeps its RTL and its layout. Releases 1.3 and 2.1 take the
signed-off partition of release 2.0, and release 3.1 that of release 3.0, and
each implements the top again from its own sources with the flow and settings
of the release whose partition it takes. The partition of release 2.0 was
built at 7.8125 ns, so it meets the 1.x clock and its larger boundary budget
(4.3 ns for the top's side) as well, and it is signed off again at 8.68 ns for
release 1.3. The outline, pins, grid, supply taps and spare islands of each
part stay as they were. Release 1.3's top stops its clock balance within
0.12 ns and routes again a trunk net whose cuts stay single, as release 3.0
does.

Release 3.0, the compact die
----------------------------

Release 3.0 has the function and clock of release 2.0 (``core_clk`` at
7.8125 ns) on a smaller outline, for boards where the block's area sets the
cost. It is a new hard block with its own LEF, pins and supply taps. Both
levels are implemented again from the 2.0 RTL with ``REVISION`` at 0x30, the
spare islands are placed as in release 2.0, and the constraint files are
those of release 2.0. Every other figure of this document holds as in
release 2.0: the port budgets, the uncertainty and derates, the insertion
delay and skew limits, the static drop and current density at 1.25 times
release 3.0's own peak power, the clock trunk rule, the latency and busy-time
bounds, the spare cells, scan, both modes, the layers of each level and the
five taps per rail.

Targets
~~~~~~~

==========================  ====================================================
Target                      Release 3.0
==========================  ====================================================
Partition utilization       at least 65% by the definition of section Partition
                            floorplan, measured by the project's floorplan
                            check with release 3.0's figures
Partition die               at most 1,480,000 um2
Top die                     at most 7,600,000 um2, aspect 1.5 within 2%
Functional setup slack,     at least +0.10 ns at each level and in the flat
slow corner                 timing over every register
==========================  ====================================================

The flat timing check of a release takes that release's setup floor, which
is 0.10 ns for release 3.0.

Outline
~~~~~~~

With two rows of two partitions, a channel ``c`` between them and margins
``m``, the die is ``W = 2w + c + 2m`` wide, where ``w`` is the partition's die
width, and ``H = W / 1.5`` tall. The partition's width therefore sets the die,
and its height only divides ``H`` between the partitions and the top's strip.

The widest row of macros is the north strip of two sample memories with their
halo, which gives a core 1,599.36 um wide and a partition die 1,608.96 um wide.
At the 52% of the 1.x and 2.x dies a partition of that width would be about
1,035 um tall and leave a strip of about 63 um for the top's 678,733 um2 of
cells. At 65% it is about 892 um tall and leaves 347.76 um. Utilization beyond
what the strip needs buys no area, because the width alone sets the die. For
that reason the partitions of release 3.0 start at 65% and not at 52%. The
7,600,000 um2 limit allows a partition die up to about 1,628 um wide.

=================  ======================  =============  ==========================
Level              Die (um)                Area (um2)     Core and strip
=================  ======================  =============  ==========================
``antenna_pair``   1,608.96 x 892.08       1,435,321      core 1,599.36 x 884.52 um
``tracker_top``    3,337.92 x 2,222.64     7,418,995      strip 347.76 um, channel
                                                          29.76 um, margins about
                                                          45 um
=================  ======================  =============  ==========================

The partition keeps the margins of 4.8 um and 3.78 um of the earlier
releases. Its core is sized for 66%, so that the placed netlist reads at
least 65% once the height is rounded to whole rows. It reads 66.6% by the
definition, and 77.2% in the tool's own figure, which counts the memories.
The top's aspect is 1.502.

Compact partition floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's floorplan is a script of release 3.0's own, selected by
release, and the floorplan script of releases 1.0 to 2.0 is unchanged. The
south strip of release 1.0 (``u_taps``, ``u_snapshot``, a 20 um channel and a
200 um slot, about 1,707 um) does not fit a 1,599 um core. A 512x64 macro
turned on its side is 784.48 um tall, which would make the partition too tall
or too wide, and it would turn the macro's Metal4 supply pins parallel to the
Metal5 straps. The floorplan rule allows a memory only R0 and MX.
``u_snapshot`` is therefore placed upright in the logic band:

==============  ============================================  ===========  =========
Instance        Place                                         Orientation  Pins face
==============  ============================================  ===========  =========
``u_sample_0``  north strip, at the core's west edge          R0           south
``u_sample_1``  north strip, 20 um east of ``u_sample_0``     R0           south
``u_taps``      south-west corner of the core, under the      MX           north
                lanes
``u_snapshot``  logic band, against the core's east edge,     R0           south
                its lower edge 151.2 um above the core's
                south edge (origin at 819.36, 154.98 um)
==============  ============================================  ===========  =========

The logic follows the data flow. The lanes and the error unit fill the band
west of ``u_snapshot``, above ``u_taps`` and below the sample memories. The
placer puts most of the chip window east of them, between ``u_snapshot`` and
``u_sample_1``, and the rest in the channel under ``u_snapshot`` with the tap
update's write-back, the tap stream, the pass control and the port registers,
next to the slot. The port slot is the east end of the south edge, from
1,404.16 to 1,604.16 um, under ``u_snapshot``, with the clock pin at 1,504.32
um, 2.8 um wide (section Clock trunk below). The 218 signal pins stand on
Metal2 and Metal4 at a two-track spacing, as in the earlier releases. The grid
is the same in kind: Metal1 rails, Metal5 straps over the logic band and
TopMetal1 straps every 50.4 um, which are the partition's supply pins.

Top floorplan and supply taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions keep the mirrored placement of section Top floorplan, with
every port slot facing the die centre, and the top's logic stays in the strip
in data-flow order. The grid keeps its layers and is laid out again over the
new outline. The taps keep the widths, spacing and placement rule of section
Power, and on the new die (W = 3,337.92 um) they stand here:

=======  ==========  ===========  ===========  ===========
Edge     Nominal     Nominal x    VDD pin      VSS pin
         place       (um)         centre (um)  centre (um)
=======  ==========  ===========  ===========  ===========
north    W/6         556.32       541.0        571.0
north    W/2         1,668.96     1,745.0      1,775.0
north    5W/6        2,781.60     2,766.0      2,796.0
south    W/4         834.48       833.0        871.0
south    3W/4        2,503.44     2,497.0      2,535.0
=======  ==========  ===========  ===========  ===========

The strip's TopMetal1 straps stand midway between the partitions' own supply
straps, VDD and VSS 25.2 um apart as in the partitions, instead of in pairs
8 um apart up the middle of the channel. On this outline such a pair met a
partition strap of the other net within the spacing, and the grid then kept
only one net's straps over each half of the die. Every VSS crossing of a tap
holds one VSS strap between two VDD straps. The placement rule, starting from
the channel's edge, stepped past every such place for the north tap at W/2,
so release 3.0 asks for that tap east of the channel, at 1,760 um.

Clock trunk
~~~~~~~~~~~

The trunk is routed again on the new outline, from the south-west corner up
the west margin, along the strip to the centre and on to each partition's
clock pin. The kit's technology LEF has double-cut vias only between Metal4
and Metal5, so a trunk wire above Metal5 could not meet the doubled-via rule
of section Clocking. The top's route stage therefore holds the trunk to
Metal4 and Metal5. After detailed routing, a trunk net that the router took
above Metal5 is routed again with its guides moved into Metal4 and Metal5 and
the metal that it used above them blocked. From the second round the layers
above Metal5 are blocked over the whole of the net's extent. A trunk net that
is still above Metal5 after four rounds stops the route stage with an error.
The project's clock trunk check reports every trunk wire and via above Metal5
as a miss.

Two more rules keep every trunk cut doubled on the new outline. Where the
trunk climbs the west margin past the ring's via stacks, the router can leave
two vias of one net a track or two apart, with no room for both second cuts.
After the trunk's widening, a trunk net that kept a single cut or a router
marker is routed again with those places blocked on Metal4 and Metal5, and its
cuts are doubled again, for up to three rounds. At each partition the trunk
keeps its full width up to 0.2 um from the partition's edge, and the
partition's clock pin is 2.8 um wide instead of 0.4 um. The top's antenna
diode beside the pin puts the trunk's last Metal4 run up to 1.1 um east of
the pin's middle, and into the narrow pin the router tapered that run over
about 2 um. The wide pin stays within the pin's 4 um room, which no signal pin
enters.

Timing on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the compact partition the router took some long read-data nets under the
sample memories onto Metal1 and Metal3, which the global routes had not
foreseen. A read-data flop driving about 600 um of such wire lost about
0.8 ns, and the error unit missed setup by 0.2 ns after routing, by the flow's
own extraction. After detailed routing the partition's route stage therefore
extracts the layout, repairs setup with 0.45 ns in hand and hold on the
extracted parasitics, and routes the changed nets again. The margin is wide
because sign-off's extraction gave about 0.2 ns less slack than the flow's on
these paths in release 2.0.

Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries, the clock and power plans, and the design's own hazards. Each
row below is a case that broke the plan, with the fix that is now in the
specification and the test or run that shows it. A later change of the
architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tap stream that reads a finished snapshot set sends its last word
       about 1,346 cycles after the decision, over the 1,300-cycle bound.
     - high
     - The last update pass writes one snapshot word every second cycle and
       the stream reads on the other cycles, a few cycles behind the
       write-back.
     - ``+test=workload`` prints ``FIGURE latency_cycles``; RTL assertion
       that the stream never reads an unwritten word.
   * - R2
     - The first symbol of field 2 with 8 users and 16 taps rebuilds chips 0
       to 14 from field 1's tail instead of the midamble; before field 1 the
       history must be empty.
     - medium
     - History valid bits cleared before symbol 0; the top sends each user's
       midamble tail before symbol 22.
     - ``+test=qpsk8`` and ``+test=workload`` compare symbols 0 and 22 with
       the model in both user configurations; model tests on the history.
   * - R3
     - A chips-per-pass value of 12 still needs two passes of each kind and
       leaves 8 of 12 lanes idle in the second.
     - medium
     - Only 8 and 16 are used; the value that synthesizes nearer the
       planned size is kept.
     - Synthesis counts at both values in the run records; the testbench
       passes at both.
   * - R4
     - With ``tap_ready`` low for 10 cycles, the words in flight across the
       registered boundary and the east arm overrun a two-word skid buffer.
     - medium
     - A 16-word collector FIFO that stops all four partitions together
       at a threshold below its depth minus the round trip.
     - ``+test=backpressure``; RTL assertion that the FIFO never
       overflows.
   * - R5
     - A decision accepted during seed loading tracks stale taps, and seed
       writes then collide with write-back; after a core reset alone the
       decision port accepts at once.
     - high
     - ``seed_ready`` low while a slot is tracked; ``decision_ready`` low
       until every partition holds a complete set, also after a core reset.
     - ``+test=seeds`` and ``+test=reset_core``; RTL assertion on seed
       writes during passes.
   * - R6
     - Shifting a 0 through a partition's reset synchronizer resets the
       partition and its chain.
     - medium
     - ``reset_sync`` passes the raw reset while ``scan_mode`` is 1; the
       tester holds the resets inactive in shift.
     - Scan shift simulation through every chain on the final netlist (next
       step of the flow).
   * - R7
     - A 150 um port slot gives 312 pin sites for about 400 pins.
     - high
     - A 200 um slot and about 210 partition ports (samples and seeds in
       32-bit beats, static configuration fields).
     - The floorplan check holds pin count and slot; global route of the
       partition (next step of the flow).
   * - R8
     - 52% counted over the logic band reads about 66% in the tool's own
       figure, which includes the macros.
     - medium
     - Utilization is defined as standard-cell area over the core outside
       the macros and their halos, measured by the project's own script.
     - The floorplan check reports the defined figure at every placed run.
   * - S1
     - The plan waits for a seed set every half-slot, but the estimator sends
       one set per slot, so the tracker stalls before field 2 and then
       drifts a slot behind.
     - high
     - One set of 256 words per slot (64 per partition), loaded before
       symbol 0; field 2 continues from the live taps.
     - Every case sends one set a slot; ``+test=two_slots``.
   * - S2
     - ``seed_ready`` high between symbols lets the next slot's seeds
       overwrite the taps of a slot still being tracked when the detector
       lags by eleven symbols.
     - high
     - The seed set is held from its first word until symbol 43 has
       finished; only then is the next set accepted.
     - ``+test=two_slots`` holds the next set valid through a data field.
   * - S3
     - Integer chips of power 2 (QPSK) and 10 (16QAM) reconstruct the same
       seed 2.24 times apart, and the midamble history cannot be given the
       16QAM power in the chip format.
     - high
     - Taps are defined for unit chip power; each tap read is scaled by 181
       or 81 (in 1/256) for the chip's modulation, and midamble chips always
       take the QPSK scale; the step carries the scale of the gradient.
     - Model test on reconstruction at equal power for both modulations and
       on tracking a drifting channel; ``+test=mixed``.
   * - S4
     - After a core reset in mid-slot nothing realigns the streams, so seeds
       and samples land at wrong addresses for every later slot.
     - medium
     - First flags on samples, seeds and decisions; after a reset each
       stream discards words until its flag; a flag always restarts the
       count.
     - ``+test=reset_core`` resends the streams from mid-slot after the
       reset; ``+test=registers`` checks the sync status bits.
   * - S5
     - A detector that lags by two symbols meets the next slot's sample
       writes on a single-port memory still being read.
     - medium
     - Writes go first and the error read waits a cycle; the next slot's
       field waits (``sample_ready`` low, overrun bit set) while its memory
       holds chips that no symbol has used.
     - ``+test=two_slots`` with a lagging detector.
   * - S6
     - The 2-bit chip code has no zero, so clearing the history before field
       1 selects a real chip value.
     - medium
     - Every window position carries a valid bit; an invalid chip
       contributes nothing in reconstruction or update.
     - Model test on symbol 0; every case compares symbol 0 with the model.

Releases after 1.0
------------------

The plan for releases after 1.0 (release 1.1's change, the packaging of
releases as patches and ECO scripts, and release 1.2's metal-only change) got
the same review, in two parts. Rows R9 to R13 came from reviewing the plan
of release 1.2 against the routed 1.1 layout's record. Rows E1 to E7 came from
a reviewer who had no part in either release and was given only the
requirements and the plan. Release 1.1's change was reviewed only after 1.1
had been built and signed off, so its rows did not shape it; none of them
found a fault in 1.1 itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - Only the patch's nets are meant to change, but the router moves
       neighbouring nets of a routed database on its own (at 1.1 the top
       rerouted 1,590 nets), which would fail a frozen layer and could move
       a clock trunk.
     - high
     - Every net outside the patch is held as special wiring in a scratch
       session from the DEF, only the patch's nets are routed there, and
       their wiring is spliced into the patched DEF. A tapped net keeps its
       wiring and gains a branch.
     - ``[frozen]`` with ``base_layers`` and ``layers`` in the 1.2
       configuration; the ``nets_rerouted`` goal at the patch's 45 nets; the
       clock trunk check on the 1.2 layout.
   * - R10
     - A 1.2 ECO started from 1.1's pre-finish database would run the finish
       steps again and resize and move the port driver ``output8411``.
     - medium
     - Release 1.2 starts from 1.1's final database and runs only routing,
       the checks and the GDS stream.
     - 1.2 frozen figures: 0 added, removed, moved and resized.
   * - R11
     - Reusing the top's 1.1 ECO script for 1.2 adds cells, or, if edited,
       changes 1.1's scripts and reruns 1.1.
     - medium
     - One ECO script per level and release with its own make stamp; new
       procedures in a new file; 1.1's scripts unchanged.
     - ``make release RELEASE=1.1`` equal to its record after 1.2.
   * - R12
     - A STATUS select from the address alone sets ``read_hold[4]`` on a
       STATUS write, so the write reads back 0x10 instead of 0.
     - medium
     - The hold term enters the read path ahead of the write-zero logic,
       at an input of the read multiplexer's bit 4, from an existing net that
       decodes 0x0014 (found in 1.1's routed netlist by evaluating net
       functions).
     - ``+test=hold``: a STATUS write with a hold in use reads 0;
       equivalence with the 1.2 synthesis.
   * - R13
     - With CONTROL at 0 (8 users), a leftover ``ADAPT_HOLD`` bit 8 to 15
       makes bit 4 read 1 although no tap is held.
     - low
     - The specification counts all 16 copy bits in both configurations.
     - ``+test=hold``, segment 1: 8 users with only bit 8 set reads 1.
   * - E1
     - A select that ORs into ``read_hold[4]``'s data after its load enable
       would load the hold bit in the cycle after a write, or change the
       held read data while the register clock samples it.
     - high
     - No fault in the design: ``read_hold`` is clocked only through its
       clock gate on an access, and the patch enters the read data ahead of
       the write-zero logic.
     - Equivalence with the 1.2 synthesis; ``+test=hold`` STATUS write with
       a hold in use; the crossings check of the top.
   * - E2
     - A select built from the address bits needs 31 to 33 two-input
       functions, over the planned 22, and a partial decode would alias.
     - medium
     - The 1.1 netlist already holds the full 0x0014 decode, so the patch
       takes 16 spares in four islands (15 for the OR and the select, one
       for the join).
     - The stage's mapping report; equivalence with the 1.2 synthesis.
   * - E3
     - A tapped net or a tie net held as special wiring would short or
       block the new pin, and the rerouted count would miss them.
     - medium
     - The tie nets of the used spares and the REVISION nets are routed
       again as patch nets; each tapped net keeps its wiring with a gap at
       one anchor where its branch joins; the patch's count names all 45.
     - LVS of the 1.2 top; the frozen comparison's ``nets_rerouted``.
   * - E4
     - Metal fill crossed by the patch's wires would break spacing or
       density.
     - medium
     - No release has metal fill (an open item of the project), so nothing
       is crossed; the kit's density rules are not run.
     - DRC of the 1.2 GDS with the main and extra rules.
   * - E5
     - A GDS writer that stamps the date in its headers would make every
       rebuild on a later day differ from its record.
     - medium
     - No fault: the stream writes zero dates in the library and structure
       headers (read in the 1.1 GDS).
     - ``make release`` for 1.0, 1.1 and 1.2 on a later day than their
       records.
   * - E6
     - A NAND2 made from an o21ai moves an input to a low tie that already
       drives 8 inputs.
     - low
     - The mapping checks the fanout of each tie net that it adds a load
       to, and the sign-off's fanout check covers every tie net.
     - The electrical check of the 1.2 sign-off.
   * - E7
     - With 8 users and ``ADAPT_HOLD`` 0x0100 left over, bit 4 reads 1
       although no tap is held.
     - low
     - As specified (R13): the interface states that a leftover 1 in bits
       15:8 reads as a hold with 8 users.
     - ``+test=hold``, segment 1.

Release 2.0
-----------

Rows R14 to R18 came from reviewing the plan of release 2.0, the 128 MHz
grade, before it was built. Each fix is in the plan and in the specification
or the constraints, and the test or run that covers it is one of the 2.0
build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Current rises by about 11% at 128 MHz on the grid of release 1.0. An
       element above 90% of half the DC limit at 1.2, or a drop above 0.675%
       in a partition, would fail only at the final sign-off, when no change
       of the grid is allowed.
     - low
     - No fault at the measured figures: at 1.2 the worst elements carry
       19.9% (partition) and 23.6% (top) of half the DC limit, and the drop
       is 0.613% against 2%. The plan gives these figures and lets an
       element over 90% at the power of 2.0 be widened in place, with the
       Metal5 tracks that it takes counted.
     - Drop and current-density checks at 1.25 times the measured peak of
       2.0; the 2.0 record gives the ratio to 1.2. Run S10: drop 0.677%
       (1.10 times 1.2's), worst elements 23.2% (partition) and 26.4% (top);
       no element widened.
   * - R15
     - Useful skew delays a read-data flop's clock by about 0.2 ns. Its scan
       input from a neighbouring chain flop with an undelayed clock (Q to SI
       about 0.1 ns at the fast corner, 0.05 ns uncertainty) then reads about
       -0.15 ns of hold, which only shift mode times and functional hold
       repair never sees. The plan had named the wrong path, the next stage.
     - medium
     - The hazard is corrected in the constraints: delaying a clock takes
       hold margin from every path into the flop. Hold is repaired after the
       clock tree in both modes, or the chains keep flops with delayed
       clocks together.
     - Shift-mode hold at the fast corner in the 2.0 sign-off; scan shift
       simulation on the 2.0 netlists. Run S10: shift hold +0.082 ns
       (partition) and +0.062 ns (top) at the fast corner, 8 of 8 chains
       shifted at each level. Release 2.0 delays no clock for skew.
   * - R16
     - The release order was one line, but the grades split after 1.2. A
       later 1.3 applied in release order would enter the rebuild of 2.0
       and change its checksums, a 2.1 would sit on the patches of 2.0, and
       signing off only the newest release leaves one grade unchecked.
     - medium
     - Each release names its base release in ``eco/<release>/``. Make
       applies patches and takes frozen databases along that chain.
       ``make signoff`` signs off the newest release and
       ``make signoff RELEASE=x.y`` the newest of the other grade.
     - ``make release`` for 1.0, 1.1, 1.2 and 2.0 equal to their records:
       all four in S8's clean build of ``65ee18f``, 2.0 rebuilt there from
       an empty folder; 1.0, 1.1 and 1.2 again in S10's clean build of
       ``e8fe9ac``, whose 2.0 layouts are the new record.
   * - R17
     - Release 2.0 needs steps that 1.0 lacks (spare islands before
       detailed placement, skew settings) and new boundary budgets. Putting
       them in 1.0's stage scripts or constraints changes frozen scripts, a
       wrong release guard places islands in 1.0, whose GDS then differs,
       and one period variable per level cannot serve 8.68 ns and 7.8125 ns
       in one build.
     - medium
     - The scripts and constraints of 1.0 stay byte for byte where they
       can. Release 2.0 has its own constraint files and settings per
       level, and its extra steps are scripts of their own, selected by
       release. A script that every release runs may change only where it
       leaves what 1.0 to 1.2 build unchanged.
     - ``make release RELEASE=1.0``, 1.1 and 1.2 equal to their records
       before 2.0 lands: in the working build with the hooks in place, and
       again in the clean builds of S8 and S10.
   * - R18
     - Releases 1.2 and 2.0 would both read ``REVISION`` 0x12, although 2.0
       may carry RTL patches and timing that 1.2 lacks. Software could not
       work around a fault of one grade alone, and the next 1.x value, 0x13,
       would collide with a metal change of 2.0.
     - low
     - ``REVISION`` reads 0x20 in 2.0 (0x1N for the 115.2 MHz line, 0x2N
       for 128 MHz), set by an RTL patch of 2.0. The bench patch of 2.0
       replaces the expected value, so the check is no looser.
     - The top bench's ``REVISION`` check at 0x20 on the 2.0 RTL and
       netlists: bench and netlist simulation pass in S8 and S10, and the same
       bench fails on the 1.2 RTL at its first ``REVISION`` read.

Releases after 2.0
------------------

The plans that followed release 2.0 got the same review against the
requirements, before anything was built from them. A power-recovery release
of the 128 MHz grade was withdrawn at its review, and the plan of release 3.0,
the compact die, carries the fixes of its rows.

Power recovery of the 128 MHz grade (withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan asked for at most 30.0 mW a partition and 128.0 mW at the top on the
peak workload at 7.8125 ns. The review found the target mis-stated, so the
plan was withdrawn and no release was built from it. No power release is
planned until a paced workload at the air-interface rate has been specified
and measured on releases 1.2 and 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Both testbenches offer the next decision as soon as the tracker is
       ready, so the passes run back to back. The top's energy a symbol is
       then 143.08 mW x 1,066 x 7.8125 ns = 1,191.6 nJ in release 2.0 against
       127.96 mW x 1,066 x 8.68 ns = 1,184.0 nJ in release 1.2, 0.6% apart.
       The rise of 1.12 times is the clock alone. The target asks about 10%
       less energy a symbol than release 1.2, and the power in the field, at
       one symbol in 1,600 cycles, is never measured.
     - high
     - Plan withdrawn. A power release first needs a paced workload at the
       air-interface rate, specified and then measured on 1.2 and 2.0 with
       the same run.
     - None built.
   * - R20
     - The listed levers have little to act on. The memory accesses take
       about 67 nJ a symbol (about 8 mW, 24% of a partition), and all of them
       are used but 16 sample reads (about 0.13 mW). About 4,400 of a
       partition's 5,683 flops are already behind the RTL's clock gates, and
       the leaf clusters are set by the Liberty fanout limit of 8. The top's
       own logic (about 9.0 mW) would also have to fall by 1.0 mW, which no
       item of the plan took on.
     - medium
     - Withdrawn with R19. A later power plan starts from a breakdown by unit
       and component, with a saving estimated for each lever.
     - None built.
   * - R21
     - Savings judged at placement see neither the clock gates' nor the
       tree's power, because the clocks are ideal there. Nor do they see the
       delay of a new gate and the common-path credit that it loses on the
       worst path (``read_data_q[1][33]`` to ``error_word_q[0]``, +0.128 ns,
       28 ps above the floor).
     - medium
     - Withdrawn with R19. A clock change is judged after the clock-tree
       stage, with propagated clocks.
     - None built.
   * - R22
     - A setup floor on each level's own run leaves the flat timing checked
       only against 0. In release 2.0 the flat slack was +0.127 ns, 1 ps
       below the partition's.
     - low
     - A release's own flat check takes the release's floor. Carried into
       release 3.0 (R27).
     - Flat timing check of release 3.0 against 0.10 ns (+0.175 ns in run
       S13).

Release 3.0
~~~~~~~~~~~

Rows R23 to R27 came from reviewing the plan of release 3.0, the 128 MHz grade
on the compact die, before it was built. Each fix is in the plan and in the
specification (section Release 3.0, the compact die). The review also worked
through the top's floorplan, pins, grid, taps and trunk from the partition's
LEF, the pin capacity of the west edge, the current through the taps and the
drop, the single-port read budget, insertion delay and skew, the scan chains
and the choice of each part's newest release, and found them sound. The built
layout later showed one fault that the review had not found: on this outline
the strip's TopMetal1 straps of release 1.0 lost one net over each half of the
die, which raised the top's drop. The run record Release 3.0 (section Top grid
and supply taps) gives the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Nothing measures the 65% target. No goal of release 3.0 is
       utilization, and the tool's own figure counts the macros (66.7% at the
       defined 52%). The project's floorplan check had 52% within 2 points
       and 1.0's memory places written into it, and read 1.0's settings. CI
       placed and checked only 1.0's partition, so a 3.0 floorplan with a
       misplaced memory or an unconnected memory supply would pass CI. The
       plan also left the specification's 52% rule unaddressed.
     - high
     - The floorplan check takes each release's figures from the release's
       settings: at least 65%, 3.0's memory places, orientations and slot,
       the die area and a connected supply on every memory. CI runs it and
       the early sign-off on the newest release's partition as well. The
       plan states that 3.0 departs from the 52% start on purpose, and the
       specification gives the reason.
     - ``tests/test_check_floorplan.py``: seeded bad 3.0 floorplans (the
       snapshot memory in the south strip, a turned memory, a memory with
       its supply vias removed, 60% utilization, a die over its limit) each
       fail the check. CI places the 3.0 partition and runs the floorplan
       check and the early sign-off on it as well as on 1.0's. On S13's
       partition the check passes 27 of 27 items at 66.6%.
   * - R24
     - The floorplan stage always ran 1.0's partition floorplan script, which
       puts the snapshot memory in the south strip and makes the core
       1,717.44 um wide. With 3.0's settings alone the build made the
       3,574.08 x 2,381.40 um die again, and editing that script would change
       the inputs of the 1.0 to 2.0 stamps.
     - medium
     - 3.0's partition floorplan is a script of its own, selected by release,
       and 1.0's script is unchanged. Two stage scripts that every release
       runs gained a hook that only a release's settings fill, so what 1.0 to
       2.0 build stays the same.
     - The 3.0 partition floorplan's logged die width of 1,608.96 um;
       ``make release`` for 1.0, 1.1, 1.2 and 2.0 equal to their records in
       run S13.
   * - R25
     - The plan's step toward 70% cannot shrink the die. The north strip
       needs 1,598.96 um of the core's width (a partition die 1,608.96 um
       wide), so the planned 1,580 um partition stops on the floorplan
       script's own width error. At a fixed width more utilization only
       shortens the partition and widens the strip, with a die of about
       7.52 mm2 either way, while it spends routing margin.
     - medium
     - The 70% step and its 7.17 mm2 figure are struck. The plan gives the
       width window, a partition die from 1,608.96 to about 1,628 um wide,
       and says that utilization beyond what the strip needs buys nothing.
     - The top floorplan's logged die size, 3,337.92 x 2,222.64 um.
   * - R26
     - A 512x64 macro stood on its side is 784.48 um tall. Under the north
       strip it makes the partition at least about 1,003 um tall (1.63 mm2,
       over the 1.48 mm2 limit), and beside it about 1,810 um wide (a die
       over 3,376 um). The floorplan rule allows only R0 and MX, and the
       macro's Metal4 supply pins would run parallel to the Metal5 straps.
     - medium
     - The rotation is struck. The snapshot memory moves into the logic band,
       upright in R0.
     - The floorplan check on memory orientation; the partition die of
       1,435,321 um2 against 1,480,000 um2.
   * - R27
     - The flat timing check compares with 0, so a flat worst slack of
       +0.05 ns passes while each level's own run meets its +0.10 ns goal.
       In release 2.0 the flat slack was 1 ps below the partition's.
     - low
     - The flat check takes the release's floor (R22), 0.10 ns for release
       3.0.
     - Flat timing of release 3.0 reported against 0.10 ns: +0.175 ns in
       run S13.
   * - R28
     - A decision with ``decision_first`` in place of a field 1 symbol, with
       the front end still sending the old slot: symbol 0 starts at once on
       the old slot's chips 0 to 15, the old slot's later chips are counted
       for the restarted slot, and the new slot's chip 496 waits for the
       restarted slot's symbol 43. With the front end a slot ahead, field 2
       keeps the old slot's chips, so symbols 22 to 43 read them.
     - high
     - A restart releases both fields of the old slot unless a newer slot has
       begun, and the old slot's later words are written but not counted
       until the next chip 0 (releases 1.3, 2.1 and 3.1).
     - The sections of ``+test=restart`` at one word every 60 cycles, in
       field 1 and field 2, and with the front end a slot ahead.
   * - R29
     - The front end gives up a slot in field 2 and sends the next one from
       chip 0 with ``sample_first``. The new slot's chip 496 waits for the
       old slot's symbol 43, and ``decision_ready`` for the old slot's next
       symbol, so the block hangs until a core reset. In field 1 the
       decision with ``decision_first`` waits over 20,000 cycles.
     - high
     - A word with ``sample_first`` in mid-slot ends the slot, drops its
       chips in field 2, and gives up the tracked slot, so that the next
       decision is symbol 0 of the new slot.
     - The sections of ``+test=restart`` that end the tracked slot in field
       1 and in field 2.
   * - R30
     - A core reset meets a register access. An acknowledge still in the
       register clock's synchronizer raises ``cfg_ack`` after the reset has
       cleared the write; a read captures ``read_hold`` while the reset
       clears it and returns 0; ``cfg_ack`` stays high through the reset;
       and whether the access is carried out again depends on when the host
       lowers ``cfg_req``.
     - high
     - The register side takes the core reset through a synchronizer on
       ``reg_clk``, lowers ``cfg_ack`` and the request, and raises the
       request again after the reset; the core side starts an access only on
       a request raised after a reset, and ``read_hold`` has no reset. The
       interface gives the windows in ``reg_clk`` cycles.
     - The five register sections of ``+test=reset_core`` and the register
       port checker of release 1.3.
   * - R31
     - The front end ends the tracked slot while the port is open for a
       symbol whose chips are written. The opening stays set for the new
       slot's symbol 0, so its decision is accepted about 130 cycles after
       chip 0 and its last tap word leaves over 2,000 cycles after it.
     - medium
     - The opening of the decision port also needs the next symbol's chips,
       so ``decision_ready`` falls at most 8 cycles after the word with
       ``sample_first`` and rises once chips 0 to 15 of the new slot are
       written (releases 1.3, 2.1 and 3.1).
     - The section ``slot_ended_ready`` of ``+test=two_slots``, in field 1
       and in field 2.

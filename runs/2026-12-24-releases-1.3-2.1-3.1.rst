Releases 1.3, 2.1 and 3.1: restarts, slot cuts and the register port across a core reset
========================================================================================

Releases 1.2, 2.0 and 3.0 carry four faults of the 1.0 RTL at the top: a
restart with ``decision_first`` could track the new slot on the old slot's
samples, a ``sample_first`` in mid-slot could hang the block, and a core
reset could lose, misread or fail to repeat a register access. Releases 1.3,
2.1 and 3.1 mend them in the sample router, the symbol sequencer and the
register block, with the same patch on each part, and implement each top
again on the partition of release 2.0 (1.3, 2.1) or 3.0 (3.1). The partition
is unchanged and signed off again.

Causes and fixes
----------------

================================  ==============================================  ==============================================
Fault                             Cause                                           Fix
================================  ==============================================  ==============================================
restart in field 1, front end     The sequencer released field 2 only for a       A restart releases both fields unless a newer
still in the old slot: symbol 0   restart at symbol 22 or later, and the router   slot has begun; the router writes the old
started at once on the old        went on counting the old slot's words for       slot's later words but does not count them
slot's chips                      the new slot (a counted word also won over a    until the next chip 0 (``skip_slot``,
                                  release in the same cycle)                      ``stale``)
front end gives up a slot in      The hold of chip 496 waited for the old slot's  A word with ``sample_first`` in mid-slot is
field 2: the block hung until a   symbol 43, and ``decision_ready`` for the old   tagged at the port (``cut``); at the centre it
core reset                        slot's next symbol, neither of which could      drops the ended slot's chips in field 2, and
                                  come                                            when that slot is tracked the sequencer gives
                                                                                  it up, so the next decision is symbol 0
access across a core reset:       The register clock side did not see the core    The core reset reaches the register side
lost write, read of 0, cfg_ack    reset; an acknowledge in its synchronizer       through a ``reset_sync`` on ``reg_clk`` and a
high through the reset            still raised ``cfg_ack``, ``read_hold`` was     ``sync_bit`` (``core_down``), which lowers
                                  cleared under the capture, and the request      ``cfg_ack`` and the request and raises the
                                  fell as soon as ``cfg_req`` did                 request again after the reset; the core side
                                                                                  starts only on a request raised after a reset,
                                                                                  ``read_hold`` has no reset, and the request
                                                                                  stays up two edges after ``cfg_req`` falls
================================  ==============================================  ==============================================

The patch is ``eco/1.3/mend.patch``, linked from ``eco/2.1`` and
``eco/3.1``. It adds 14 registers to the top (7,785 against 7,771). The
twelve runs of the existing bench passed on the mended RTL at 8.68 ns before
any new test was written. The windows that the interface description now
gives follow from the design: ``cfg_ack`` can rise at the first three edges
of ``reg_clk`` after ``core_rst_n`` falls, because ``core_down`` is two stages
behind the reset's asynchronous assertion and an acknowledge already in the
synchronizer leaves it first; the request clears at the third edge after
``cfg_req`` is sampled low, so a core reset asserted before ``cfg_req`` falls
always has the access carried out again, and one asserted up to two cycles
after may or may not.

Tests
-----

Ten checks were written from the interface description for the cases above
and now stand as sections at the end of ``+test=reset_core`` (five register
sections) and ``+test=restart`` (five slot sections), each after a core
reset, because the sign-off command takes at most twelve runs. The register
port checker counts ``reg_clk`` edges from each assertion of ``core_rst_n``.

Run B1 is the bench of ``fe9fec5`` on the mended RTL of release 1.3 and, with
the same bench, on the 1.2 RTL. On the mended RTL all twelve runs pass, at
8.68 and 7.8125 ns, and with seeds 1 to 3 for the two runs that hold the
sections. On the 1.2 RTL the other ten runs pass and the two fail; each
section run alone (a switch in a scratch copy, not committed) fails on the
1.2 RTL with its own message and passes on the mended one:

=========================  ==========================================================================
Section                    Failure on the 1.2 RTL
=========================  ==========================================================================
``reset_write``            register 000c reads 00000100, expected 00000459
``reset_read``             read of STEP over a short core reset returns 00000000
``reset_held``             cfg_ack still high 4 edges after a core reset met an acknowledged request
``reset_lowered``          the same checker message
``reset_window``           register 000c reads 00000100, expected 0000fb08
``restart_slow_field1``    tap word 0 of symbol 0 sent before sample word 1743 was accepted
``restart_slow_field2``    sample word 1360 (chip 496 of slot 1) held for 16 cycles
``restart_samples_ahead``  sample word 2224 (chip 496 of slot 2) held for 16 cycles
``slot_ended_field1``      decision_ready still low 300 cycles after chip 15 of slot 2 was taken
``slot_ended_field2``      decision_ready still low 300 cycles after chip 15 of slot 1 was taken
=========================  ==========================================================================

With its bound raised in a scratch build, ``slot_ended_field2`` on the 1.2
RTL reports no transfer for 20,000 cycles, the hang. The first list of ten
separate runs stopped the command's design check with "22 runs (at most
12)" in the working sign-off runs W32, which led to the sections.

Limits of the tests: the case data hold restarts only after symbol 21 of
slot 0 and symbol 9 of slot 1, so the sections restart in place of symbols
10 and 22 rather than 6 and 30, and slot 1 is run on to chip 863 with
inverted chips of slot 0 that no compared symbol reads. In ``reset_read`` the
mended RTL always acknowledged within the window, so the branch that expects
the reset value is not reached; in ``reset_window`` the part within two
cycles of the fall of ``cfg_req`` always carried the write out again. A
failing section hides the sections after it in the same run.

Run Q1, the workload run with the acceptance cycle of each decision printed
(a scratch copy of the bench), gave 42 intervals of 1,066 cycles and one of
1,082, from decision 21 to decision 22, on the mended RTL and on the 1.2 RTL
alike. That is the busy time that the
specification now gives; the bench's ``FIGURE symbol_cycles`` does not count
a rise of ``decision_ready`` in the cycle of a transfer and stays at 1,066.

Layouts
-------

Each top runs the stages of release 1.0 from its own sources, with the
settings of the release whose partition it takes. Release 2.1's and 3.1's
first builds passed the project's trunk check. Release 1.3, the 2.0 settings
at 8.68 ns, did not:

==========================================  ==================================================
Top build of release 1.3 (route stage)      Trunk check
==========================================  ==================================================
T13-1: settings of release 2.0              7 misses: one ``sg13g2_buf_2`` of the balance
                                            beside each branch repeater, single Via4 cuts
                                            there and beside a VSS strap on ``core_clk_trunk_2``
T13-2: balance within 0.12 ns               5 misses: no delay cell, single Via4 cuts where
                                            two branch repeaters meet the trunk and beside
                                            the VSS strap
T13-3: T13-2 and release 3.0's route again  0 misses (11 nets, 140 wires, 183 vias)
of trunk nets whose cuts stay single
==========================================  ==================================================

At 8.68 ns the top's registers came out 0.10 ns later than the partitions'
at the slow corner (2.1: 0.055 ns), which made the balance add one buffer
per branch. Within 0.12 ns the partitions stand 0.096 ns early, well within
the 0.7 ns of skew that the port budgets allow. The remaining single cuts
were at places that the trunk rounds could not clear, and the step that
routes such nets again, written for release 3.0, cleared them in one
attempt. Both changes are in ``flow/1.3/tracker_top.tcl``.

=======  ===============  ==============  ===================  ============  =================
Top      Setup at route   Hold at route   Global route         Spares        Trunk check
         (flow)           (flow)          overflow (edges)
=======  ===============  ==============  ===================  ============  =================
1.3      +2.362 ns        +0.089 ns       15                   804 (4.20%)   0 misses
2.1      +1.482 ns        +0.091 ns       19                   780 (4.09%)   0 misses
3.1      +1.557 ns        +0.078 ns       617                  720 (3.71%)   0 misses
=======  ===============  ==============  ===================  ============  =================

The partitions of releases 2.0 and 3.0 rebuilt to their recorded bytes on
this machine (``e02c3718...`` and ``34d80911...``), and a fresh clone built
the three tops to the same bytes as the working build.

Sign-off
--------

The working runs W32 found the layouts sound but stopped the tops at the
design check, whose bench may hold at most twelve runs; the sections followed.
Their coverage left two branches of the mended RTL unreached, and the section
``slot_ended_in_passes`` now reaches one of them.

The clean build was made from empty in a fresh clone at ``c8976ae``, whose
layout inputs are those of ``14b7eb5``, and the clone then moved to
``14b7eb5``, where make found every stage up to date. The partitions were
signed off by ``make signoff`` at ``33f57fb`` (their configurations, RTL and
bench are the same at ``14b7eb5``) and the tops by ``signoff run
... --record`` at ``14b7eb5``, after which the own checks ran for each
release. In S15 the partitions' build step, started beside S16's, stopped at
a stamp file that both wrote; the layouts were already built, and the step
was repeated alone afterwards, with nothing to do. The ``--release`` runs
were not made. From the summary of S14::

  antenna_pair   signoff          pass     SIGNOFF PASS
  tracker_top    signoff          pass     SIGNOFF PASS
  tracker_top    coverage         pass     lines_percent 100
  tracker_top    mutants          pass     mutants_percent 86.67
  all            flat_timing      pass     setup 0.175 ns, hold 0.031 ns, latency 2.876 ns, skew 0.405 ns
  all            ir_levels        pass     0.659% at 1.25 times peak over 2 levels (limit 2.0%)
  tracker_top    electromigration pass     worst 67.4% of half the DC limit at 1.25 times peak, 371581 items
  tracker_top    clock_trunk      pass     11 nets, 151 wires, 165 vias, 0 misses
  SIGNOFF PASS

================================  ===============  ===============  ===============
Figure                            1.3 (S16)        2.1 (S15)        3.1 (S14)
================================  ===============  ===============  ===============
partition setup, slow             +0.995 ns        +0.128 ns        +0.177 ns
top setup, slow                   +2.318 ns        +1.377 ns        +1.540 ns
(1.2, 2.0, 3.0)                   (+2.012)         (+1.366)         (+1.639)
hold, worst level                 +0.041 ns        +0.068 ns        +0.036 ns
flat setup, hold                  +0.995, +0.034   +0.127, +0.068   +0.175, +0.031
drop, levels added                0.610%           0.674%           0.659%
top current density               23.8%            26.4%            67.4%
top power                         128.74 mW        143.00 mW        144.98 mW
top cells synthesized             14,256           14,250           14,296
top coverage, lines, branches     100%, 99.8%      100%, 99.8%      100%, 99.8%
top mutants                       26/30, 19/20     26/30, 19/20     26/30, 19/20
strict antenna deck, top          0 markers        0 markers        0 markers
timing views, partition, top      1.0, 5.3 ps      1.0, 5.2 ps      1.7, 5.1 ps
================================  ===============  ===============  ===============

The top's fifth mutant survivor is the first stage of ``u_core_down_sync``
without its reset, which shows only while both resets are asserted; its
reason is in the verification plan. The branch that no run reaches is the
register side's wait for an acknowledge still in its synchronizer when it
raises a request again after a short core reset.

The first ``make views`` of release 3.1 failed its Liberty check on
``core_rst_n``, which now also reaches a ``reg_clk`` synchronizer; the view
check's reference then took the cross-clock path into the ``core_clk``
figure (-6,830.9 ps). The reference now times an input against each clock
whose registers it reaches (``a3e6f0c``), and the views of all three parts
pass, with ``core_rst_n`` at 1.428 ns against ``core_clk`` and 1.543 ns
against ``reg_clk`` (3.1, slow).

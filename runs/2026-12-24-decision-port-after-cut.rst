Releases 1.3, 2.1 and 3.1: the decision port after a cut of the tracked slot
============================================================================

In releases 1.3, 2.1 and 3.1, a word with ``sample_first`` that ended the
tracked slot while the decision port was open for a symbol whose chips were
written left the port open. The new slot's symbol 0 was then accepted about
130 cycles after its chip 0, before its chips 0 to 15, and its last tap word
left 2,437 cycles after the acceptance in 3.1 and 2,199 in 1.3, against the
bound of 1,300. The partition is unchanged; each top was implemented again
and both levels of each part were signed off again.

Cause and fix
-------------

In the symbol sequencer the opening of the decision port
(``decision_allowed``) was set once every condition held and then kept until
a decision arrived, because the port takes one decision per opening. A cut
(``cut_tracked``, then ``abandon``) did not clear it. The opening now also
needs the next symbol's chips in every cycle:

.. code-block:: systemverilog

   decision_allowed <= samples_now & (decision_allowed | (seed_set_loaded & alive & all_free));

The field count and ``abandon`` change at the edge that takes the cut into
the sequencer, so ``samples_now`` is low in the next cycle, and the opening
closes at the edge after it. The port
follows through its two-stage return arm and its own register, so
``decision_ready`` falls at most 8 cycles after the word (7 measured), and
rises again once chips 0 to 15 of the new slot are written. A slot that is
not yet tracked and whose chips a newer slot replaces closes the port in the
same way. The change is one line of ``eco/1.3/mend.patch`` (``4598c83``),
which ``eco/2.1`` and ``eco/3.1`` link to.

Tests
-----

Run B2 is the bench of ``276b885``. The section ``slot_ended_ready`` at the
end of ``+test=two_slots`` was written from the interface description, not
by the RTL's author. It loads the restart case and ends the tracked slot
twice while the port is open: in field 2 (slot 0 stopped after chip 519,
symbol 22 waiting) and in field 1 (slot 1 stopped after chip 183, symbol 10
waiting), because the case data hold restarts only in place of symbols 10
and 22. Symbol 0 of the new slot is offered with ``decision_first`` 20 to 200
cycles after chip 0, drawn from the seed, and held.

=================================  ====================================================================================
RTL                                Result of ``+test=two_slots``, seeds 1 to 3 at 8.68 and 7.8125 ns
=================================  ====================================================================================
before the mend (``008b7c9``)      6 of 6 fail: decision_ready still high 16 cycles after chip 0 of slot 1 ended the
                                   tracked slot, the limit for a port to follow a sample word is 16 cycles
the same, with that bound lifted   fails: symbol 0 of slot 1 offered with decision_ready high 198 cycles after chip 0,
(scratch build, not committed)     before chip 15 was taken
mended (``276b885``)               6 of 6 pass: decision_ready low 7 cycles after chip 0, symbol 0 accepted 8 cycles
                                   after chip 15, last tap word 1,066 cycles after the acceptance
=================================  ====================================================================================

All twelve runs pass on the mended RTL of 1.3, 2.1 and 3.1 (``make sim-all
SIM_RELEASE=...``); on the old RTL the other eleven runs pass at seed 1.
``+test=two_slots`` grows from 97,847 to 136,817 cycles, about 2 s. Limits:
the 16-cycle bound on the fall is the verification plan's bound for a port
to follow a sample word, not a figure of the specification; the two cuts run
after one core reset, so a failure of the first hides the second; and the
300-cycle bound on the acceptance after chip 15 can only fail on a port that
never opens again, since the detector holds its decision.

Layouts
-------

Each top was built again from its release's sources at ``4598c83`` (builds
T13-4, T21-2 and T31-2). The partitions' layouts are those of releases 2.0 and
3.0, unchanged, and the working build rebuilt them to their recorded bytes.

On the new netlists the balance of 1.3 and 2.1 put one delay cell beside each
branch repeater (4 cells; 1.3 had needed none within 0.12 ns before). The
1.3 top's route step already routes again a trunk net whose cuts stay single.
Release 2.1 took release 2.0's settings, which do not, and its whole sign-off
run passed while the project's trunk check found 3 misses::

  clock trunk: MISS core_clk_branch_delay_u_pair08881: via Via4_YX at (1664.64, 1366.68) has 1 cut, under 2
  clock trunk: MISS core_clk_branch_delay_u_pair18882: via Via4_YX at (1906.08, 1366.68) has 1 cut, under 2
  clock trunk: MISS core_clk_branch_delay_u_pair28883: via Via4_YX at (1658.88, 1018.92) has 1 cut, under 2

Release 2.1 now has its own settings, ``flow/2.1`` (``621e7f0``), which add
release 3.0's step to 2.0's. In build T21-3 the step routed the three nets
once, and the check passes. The flow's slack at finish did not change.

=======  ============  ===========  ====================  ============  ========================
Top      Setup at      Hold at      Global route          Spares        Trunk check
         finish        finish       overflow (edges)
=======  ============  ===========  ====================  ============  ========================
1.3      +2.132 ns     +0.070 ns    12                    780 (4.10%)   0 misses, 15 nets
2.1      +1.291 ns     +0.087 ns    25                    792 (4.14%)   0 misses, 15 nets (T21-3)
3.1      +1.586 ns     +0.083 ns    543                   720 (3.71%)   0 misses, 11 nets
=======  ============  ===========  ====================  ============  ========================

Run C17 built releases 3.1, 2.1 and 1.3 from empty in a fresh clone of
``692e3ec``, whose layout inputs differ from ``4598c83`` only in a comment of
``flow/1.3``, and made the same bytes as the working build for each top and
partition. The same clone, moved to ``621e7f0``, built release 2.1's top
again to the bytes of build T21-3.

Sign-off
--------

The runs were made in the working build, one ``signoff run`` for each level,
the tops with ``--record``. The partitions of 2.0 and 3.0 were signed off at
``4598c83`` and that of 1.3 at ``276b885``; their configurations, RTL and
bench are the same at both commits. The tops were signed off at ``276b885``
(2.1 at ``621e7f0``, its layout commit). Runs S17 (3.1), S18 (2.1) and S19
(1.3) end ``SIGNOFF PASS`` at both levels: 30 checks passed at each
partition and each top, the lock included; ``record`` is not applicable in a
run that records.

The first top runs of 2.1 and 1.3 started beside their partitions' runs,
which empty their folders first, and stopped: the top reads the partition's
report for its ``power``, ``ir``, ``drc`` and ``lvs`` checks, and found none
("there is no file build/signoff/antenna_pair-1.3/report.json"). They were
run again once the partitions had passed. Run S18 is the run on build T21-3;
the run on T21-2 had passed too, before the trunk check failed.

The view check of ``make views RELEASE=3.1`` then failed on ``core_rst_n``
against ``core_clk`` (330.6 ps at the slow corner). Its reference searched
one path for each path group and kept the last, the partitions' pins (slack
6.438 ns), rather than the recovery check of ``u_core_reset_sync`` in the
asynchronous group (6.104 ns), which the view holds. The reference now keeps
the least slack (``dc009e5``), and the views of the three parts pass.

From the summary of S17::

  antenna_pair   signoff          pass     SIGNOFF PASS
  tracker_top    signoff          pass     SIGNOFF PASS
  tracker_top    coverage         pass     lines_percent 100
  tracker_top    mutants          pass     mutants_percent 86.67
  all            flat_timing      pass     setup 0.175 ns, hold 0.064 ns, latency 2.870 ns, skew 0.395 ns
  all            ir_levels        pass     0.647% at 1.25 times peak over 2 levels (limit 2.0%)
  tracker_top    electromigration pass     worst 67.4% of half the DC limit at 1.25 times peak, 370447 items
  tracker_top    clock_trunk      pass     11 nets, 127 wires, 158 vias, 0 misses
  SIGNOFF PASS

================================  ===============  ===============  ===============
Figure                            1.3 (S19)        2.1 (S18)        3.1 (S17)
================================  ===============  ===============  ===============
partition setup, slow             +0.995 ns        +0.128 ns        +0.177 ns
top setup, slow                   +2.026 ns        +1.263 ns        +1.485 ns
(before the fix, S16 to S14)      (+2.318)         (+1.377)         (+1.540)
hold, worst level                 +0.060 ns        +0.045 ns        +0.064 ns
flat setup, hold                  +0.995, +0.060   +0.127, +0.045   +0.175, +0.064
drop, levels added                0.612%           0.677%           0.647%
top current density               23.8%            26.4%            67.4%
top power                         128.79 mW        142.95 mW        144.89 mW
top cells synthesized             14,259           14,285           14,261
top coverage, lines, branches     100%, 99.8%      100%, 99.8%      100%, 99.8%
top mutants                       26/30, 19/20     26/30, 19/20     26/30, 19/20
strict antenna deck, top          0 markers        0 markers        0 markers
timing views, partition, top      1.0, 5.3 ps      1.0, 5.4 ps      1.7, 5.2 ps
================================  ===============  ===============  ===============

The top's survivors and its unreached branch are those of the earlier runs.
The ``--release`` runs were not made.

CI (``.ci/run`` in a fresh clone, with an empty ``HOME``) passed 24 of 24
steps at ``dc009e5`` in 28 minutes and at ``160c7db`` in 25 minutes, over the
20-minute aim.

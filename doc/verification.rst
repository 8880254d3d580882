Lijiang-CTR verification plan
=============================

The design is checked against a bit-exact reference model in Python
(``model/``). The model turns each test case into stimulus and expected tap
words, which the self-checking testbench (``tb/``) drives into ``tracker_top``
and compares word by word. The testbench owns all timing: back-pressure,
resets, the order of streams. The model owns all data.

Running the checks
------------------

You run the checks from the repository root:

=========================  ==================================================
Command                    What it does
=========================  ==================================================
``make model-test``        checks the model against floating-point
                           references and every case file against an
                           independent formulation of the arithmetic
``make cases``             writes every case folder again, byte for byte
                           the same
``make sim TEST=NAME``     builds the testbench and runs one run (``SEED``
                           and ``CORE_PERIOD_NS`` are optional)
``make sim-all``           runs every run and prints its verdict and time
=========================  ==================================================

The sign-off command runs the same runs for its bench, coverage and mutant
checks. All twelve runs together take about 20 s in the simulator, under
the 40 s that these checks allow.

Test case files
---------------

Each case is a folder ``tests/cases/NAME/`` written by
``model/make_cases.py``. A case has one or more segments. Segment ``k`` is an
independent run of the model from reset, and the testbench applies a core
reset between segments where the case calls for one. Every file holds one
value a line in hexadecimal, as read by ``$readmemh``:

=========================  ===================================================
File                       Line
=========================  ===================================================
``segK_counts.hex``        five lines: register writes, sample words, seed
                           words, decision words, tap words of the segment;
                           a sixth, writes during traffic, where there are
                           any
``segK_regs.hex``          ``{address[15:0], data[31:0]}``, 12 digits
``segK_writes.hex``        ``{decisions[15:0], address[15:0], data[31:0]}``,
                           16 digits: a write made once that many decisions
                           of the segment have been accepted
``segK_samples.hex``       ``{first, data[255:0]}``, 65 digits
``segK_seeds.hex``         ``{first, data[127:0]}``, 33 digits
``segK_decisions.hex``     ``{first, data[63:0]}``, 17 digits
``segK_taps_p8.hex``       expected ``{last, data[127:0]}`` at
                           ``CHIPS_PER_PASS`` = 8, 33 digits
``segK_taps_p16.hex``      the same at ``CHIPS_PER_PASS`` = 16
=========================  ===================================================

Register writes are applied through the register port before the seed word
with the first flag, so the configuration copy taken with it holds them. A
write during traffic is placed inside a slot, well before the next slot's
seed set, so the model applies it to that next set's copy. The files of
``hold`` begin with a comment line that marks them as generated. The cases
of release 1.0 keep their files as they were, without it.
Samples, seeds and decisions of a segment are sent in file order. The expected
tap words come in file order, 256 for each decision.

A slot of samples starts at each sample word with the first flag, and a seed
set at each seed word with the first flag. A decision with the first flag
starts symbol 0 on the next slot of samples, and every other decision takes
the next symbol of its slot. The first slot, and every slot after a full one,
takes the next seed set. A slot that starts in place of another symbol (a
restart) keeps the live taps. The testbench and the independent formulation in
``model/test_model.py`` both number the symbols this way.

The partition testbench has cases of its own, in ``tests/cases/pair_NAME/``,
written by ``model/make_pair_cases.py`` (``make pair-cases`` writes only
these). The generator feeds the model as the top does and keeps what one
partition sees: the samples and seeds of its two antennas, the steps, midamble
tail and spread chips that the top broadcasts, and the partition's 256 taps
after each symbol. Chips are spread as the top spreads them, with the
magnitude bits of QPSK users cleared. The midamble tail is sent whenever the
slot stands before symbol 22, also ahead of a restart that takes that place.
Each file begins with a comment line that marks it as generated, and ``make
model-test`` fails when a file differs from what the generator writes.

=====================  ===================================================
File                   Line
=====================  ===================================================
``counts.hex``         five lines: sample beats, seed beats, broadcast
                       beats, symbols, tap words
``config.hex``         ``{cfg_users16, cfg_modulation[15:0]}``, 5 digits
``samples.hex``        ``{first, data[31:0]}``, 9 digits, antenna 2p then
                       2p+1 for each chip
``seeds.hex``          ``{first, data[31:0]}``, 9 digits, in tap order
``broadcast.hex``      ``{kind[1:0], data[63:0]}``, 17 digits. Each symbol
                       has 4 step beats, the 16 midamble beats before
                       symbol 22, then 16 chip beats.
``symbols.hex``        ``{number[7:0], need[15:0], hold[15:0]}``, 10
                       digits, one line a symbol: its ``command_symbol``,
                       the sample beats that must be sent before its
                       chips, and the sample beats that may be sent before
                       it is done
``taps_p8.hex``        expected ``{last, data[31:0]}`` at
                       ``CHIPS_PER_PASS`` = 8, 9 digits
``taps_p16.hex``       the same at ``CHIPS_PER_PASS`` = 16
=====================  ===================================================

==================  =========  ==============================================
Case                Partition  What it holds
==================  =========  ==============================================
``pair_mixed``      1          symbols 0 to 23 of a slot, 16 users with 8
                               taps, mixed QPSK and 16QAM, random QPSK
                               magnitude bits, two users on inner 16QAM
                               points
``pair_workload``   0          the top's ``workload`` case: one full slot of
                               44 symbols, 16 users with 8 taps, all 16QAM,
                               all 864 chips
``pair_users8``     2          symbols 0 to 23 of a slot, 8 users with 16
                               taps, ``cfg_modulation`` 0x5AA5, random
                               magnitude bits and random nibbles for users 8
                               to 15, one user on inner 16QAM points
``pair_saturate``   3          the top's ``saturate`` case, 20 symbols
``pair_restart``    2          the top's ``restart`` case: 56 symbols in three
                               slots, with 200 chips without the first flag
                               after chip 863 of slot 0
==================  =========  ==============================================

Symbols 22 and 23 of a slot take the midamble tail into their history and
read field 2. The samples of the last slot of a case end at the last chip
that its last symbol reads (chip 527 after symbol 23), except in
``pair_workload``.

A case taken from a top-level case runs the model on the same stimulus, and
the generator stops with an error unless the partition's taps are exactly its
share of that case's tap words. It also stops when the errors and taps of the
two antennas of ``pair_saturate`` do not saturate on both rails, at both
limits and at both values of ``CHIPS_PER_PASS``. The symbols of slot 0 of
``pair_restart`` wait for its 200 extra chips, which must be discarded: a chip
count that ran on past chip 863 would wrap at 1024 and overwrite chips 0 to
39.

Cases
-----

=================  =========================================================
Case               What it holds
=================  =========================================================
``workload``       one full slot, 16 users with 8 taps, all 16QAM, ``MU``
                   0x0800, with sample writes, snapshots and tap output all
                   active; gives the figures
``qpsk8``          8 users with 16 taps, QPSK with random magnitude bits and
                   random nibbles for users 8 to 15, 24 symbols (history
                   before field 2 in 8-user mode)
``mixed``          16 users with 8 taps, mixed QPSK and 16QAM, two users on
                   inner 16QAM points (power floor), writes to the ID,
                   unmapped addresses and STATUS, 24 symbols
``saturate``       large seeds, samples and ``MU`` 0xFFFF, so that taps,
                   errors and steps saturate at both values of
                   ``CHIPS_PER_PASS``. It runs 20 symbols, since the step of
                   an inner-point 16QAM user reaches 65535 only from symbol 15
                   on.
``two_slots``      two full slots with independent channels and seed sets
``reset_core``     10 symbols of a slot in segment 0, then a full slot in
                   8-user mode in segment 1, after a core reset and with
                   every register written again
``restart``        16 users with 8 taps, mixed QPSK and 16QAM. 22 symbols of
                   slot 0, then a ``decision_first`` in place of symbol 22,
                   after the midamble tail has been sent, that starts slot 1
                   on the live taps. 10 symbols of slot 1, whose samples
                   stop after field 1, then a ``decision_first`` in place of
                   symbol 10 that starts slot 2, for 24 symbols (56 in
                   all).
``hold``           16 users with 8 taps, users 0 to 3 and 8 to 11 on 16QAM,
                   ``MU`` 0x0C00, three slots with their own seed sets.
                   ``ADAPT_HOLD`` holds users 0, 1 and 8 in slot 0, users 4,
                   5 and 8 in slot 1 and every user in slot 2 (6 symbols).
                   The values for slots 1 and 2 are written after decision
                   10 of the slot before. Users 0 and 1 send inner 16QAM
                   points, so their estimates fall to the floor while they
                   are held, and their steps in slot 1 are four times those
                   of an estimate left at 4,096.
=================  =========================================================

In the ``restart`` case the channel goes on from slot to slot, and no seed
set is sent after slot 0.

Testbench runs
--------------

Every run compares every tap word of every set whose decision comes from the
case file, checks ``tap_last`` on word 255, and fails when the last tap word
of a symbol leaves more than 1,300 cycles after its decision with
``tap_ready`` high. The protocol checkers fail a run when a source drops valid
or changes data before the transfer, when the sample or seed port takes words
less than 4 cycles apart, when a ready or ``tap_valid`` is high in a core
reset, or when the register port breaks its handshake. Every STATUS read is
checked against the sticky events that the testbench has caused, and a run
fails after 20,000 cycles without a transfer. ``decision_ready`` must be low
on every edge from a core reset until word 255 of a seed set is accepted, and
again from the acceptance of symbol 43. A core reset that falls between two
edges restarts the checks as a longer one does.

The testbench also keeps its own copy of ``ADAPT_HOLD`` and CONTROL, taken
when it sees the seed word with the first flag accepted and cleared by a core
reset. Every tap of a user that this copy holds must equal the seed that the
testbench sent for it in that slot's set, whatever the model says. A write
to either register that is still in flight when the seed word is accepted
leaves the copy unknown, and its slot is then compared with the model alone.

From release 1.2 every STATUS read also compares bit 4 with this copy. The
bit must be 1 while the copy is not 0, in both user configurations, and 0
otherwise. A read is not judged when a seed word with the first flag or a core
reset changes the copy between its request and its acknowledge, or when the
copy is unknown. Each bit 4 value that the table below names comes from a read
that fails the run if it is not judged. Every write, to STATUS as well, must
return 0 in ``cfg_rdata``.

================================  ============  ========================================
Run                               Case          Checks
================================  ============  ========================================
``+test=workload``                workload      every word; busy time at most 1,440
                                                cycles; prints ``FIGURE latency_cycles``
                                                and ``FIGURE symbol_cycles``
``+test=qpsk8``                   qpsk8         every word, with random gaps in every
                                                stream; history before symbol 22
``+test=mixed``                   mixed         every word, with random gaps
``+test=saturate``                saturate      every word, with random gaps
``+test=backpressure``            workload      ``tap_ready`` low for 2,000 cycles from
                                                word 100, then for 1 to 10 cycles at
                                                random, and once for 5,000 cycles from
                                                set 20, during which exactly four sets
                                                must be outstanding
``+test=seeds``                   workload      a decision and samples offered from the
                                                first cycle after reset, before the
                                                registers and seeds; after a core reset
                                                in traffic, a decision offered from seed
                                                word 40 on; each must wait for the seed
                                                set. Then, after another core reset,
                                                two symbols and a core reset pulse
                                                between two edges with ``scan_mode``
                                                high, while the port is open for
                                                decision 2 and field 1 holds chips. A
                                                mid-slot sample word offered from the
                                                pulse on is discarded, STATUS must
                                                then read 0 but for the sample-sync
                                                bit, and three symbols of a new seed
                                                set follow.
``+test=two_slots``               two_slots     decisions up to 150 cycles late, so that
                                                chip 0 of the next slot is held (overrun
                                                bit, then cleared); the next slot's
                                                seeds offered for at least 1,000 cycles
                                                while a slot is tracked
``+test=reset_core``              reset_core    core reset in traffic with a STEP read
                                                pending, which returns the reset value;
                                                mid-slot words of every stream and an
                                                access in the first cycle after a
                                                second core reset; the words are
                                                discarded and the registers read their
                                                reset values. ``ADAPT_HOLD`` is
                                                written with 0xFFFF before the first
                                                reset and reads 0 after it, and
                                                segment 1, which does not write it,
                                                must track every user
``+test=reset_reg``               mixed         register-clock reset during an
                                                acknowledged write, a waiting write, a
                                                read and with the port idle; access in
                                                the first cycle after; configuration
                                                kept, ``ADAPT_HOLD`` included. STATUS
                                                bit 4 reads 0 after the reset with the
                                                port idle, because ``ADAPT_HOLD`` was
                                                written after the slot's seed set
``+test=registers``               mixed         reset values, ID, the release's ``REVISION``
                                                before and after a write to it,
                                                unmapped addresses and field widths; a
                                                word without its first
                                                flag ahead of every stream; write 1 to
                                                clear; configuration writes and STATUS
                                                during traffic; at the end a
                                                ``decision_first`` in place of symbol 24
                                                whose slot runs to symbol 22 (framed,
                                                not compared). STATUS bit 4 reads 0
                                                after a write of all ones with no hold
                                                in use, and after ``ADAPT_HOLD`` is
                                                written in a slot whose copy holds no
                                                user
``+test=restart``                 restart       every word, in two passes with a core
                                                reset between them; slot 1's samples
                                                held until 1,000 cycles after the first
                                                restart is accepted, so symbol 0 must
                                                wait for them; slot 2's first sample
                                                word in mid-slot once slot 1 is
                                                decided. In the first pass slot 2's
                                                samples also wait 1,000 cycles after
                                                the second restart, so symbol 0 must
                                                not start on slot 1's chips. In the
                                                second pass the second restart follows
                                                slot 2's chips 0 to 15 and the rest
                                                waits 1,000 cycles, so symbol 0 must
                                                use the chips already written and meet
                                                the latency limit. From release 1.3
                                                on, slot 2's first word ends slot 1
                                                while it is tracked, so that decision
                                                starts slot 2 without a restart. No
                                                tap word of a symbol before its
                                                samples; restarts taken ahead of their
                                                samples counted; decision sync bit
``+test=hold``                    hold          every word, with random gaps, and the
                                                held taps against their seeds in all
                                                three slots; each ``ADAPT_HOLD`` write
                                                in traffic read back at once; a
                                                register-clock reset at symbol 20 of
                                                slot 1, after which ``ADAPT_HOLD``
                                                reads the value written in slot 1,
                                                slot 1 keeps its users held and slot
                                                2 holds every user. STATUS is read
                                                every 2,000 cycles, and bit 4 must
                                                read 1 in each slot, after a write of
                                                all ones to STATUS, after each
                                                ``ADAPT_HOLD`` write and in a read
                                                requested in the first register-clock
                                                cycle after that reset ends. A core
                                                reset follows at symbol 6 of slot 2,
                                                and the read in the first cycle after
                                                it must give 0. Segment 1 then runs
                                                with 8 users and only ``ADAPT_HOLD``
                                                bit 8 set, so bit 4 reads 1. The
                                                register is written with 0 after
                                                decision 10, and bit 4 must still read
                                                1 at symbol 40 and read 0 once the
                                                next slot's seed set is taken. Fails
                                                unless some held taps were checked and
                                                every slot's copy was known.
================================  ============  ========================================

A decision with the first flag in mid-slot is taken while ``decision_ready``
is high for the symbol that it replaces, so it may be accepted before the
samples of its own symbol 0 are written. The testbench allows that for a
restart alone. Its latency then counts from the last sample word of the
symbol. Symbol 0 after a restart must wait for chips 0 to 15 of the new slot,
and must not wait when they were written before the restart. A sample word
with the first flag in mid-slot is taken without the hold check, so the
testbench checks the hold of chip 0 only outside a slot.

From release 1.3, ``+test=reset_core``, ``+test=restart`` and
``+test=two_slots`` end with sections of their own, each after a core reset, which print their name in
the run's log and in a failure line:

=========================  ==============  ========================================
Section                    Run             Checks
=========================  ==============  ========================================
``restart_slow_field1``    ``restart``     one sample word every 60 cycles, the
                                           front end going on with the old slot;
                                           a restart in place of symbol 10 taken
                                           at chip 192 of slot 1. No tap word of
                                           the new symbol 0 before chip 15 of
                                           slot 2, no sample word held over 16
                                           cycles, every set compared
``restart_slow_field2``    ``restart``     the same pace, a restart in place of
                                           symbol 22 taken at chip 511 of slot 0,
                                           while its field 2 still arrives; chip
                                           496 of slot 1 and every other word
                                           taken within 16 cycles
``restart_samples_ahead``  ``restart``     slot 1 written whole and chip 0 of
                                           slot 2 held; after 3,000 idle cycles a
                                           restart in place of symbol 10. Chip 0
                                           taken within 16 cycles, chip 496 at
                                           once, the decision of symbol 22 held
                                           until chip 511; overrun bit
``slot_ended_field1``      ``restart``     slot 1 stops after chip 167 with
                                           symbol 10 waiting, and slot 2 follows
                                           from chip 0 in mid-slot. A decision
                                           without the first flag offered after
                                           the first word is taken only after chip
                                           15, sends no taps and sets the
                                           decision sync bit; ``decision_ready``
                                           within 300 cycles of chip 15
``slot_ended_field2``      ``restart``     slot 0 stops after chip 503 with
                                           symbol 22 waiting, ``decision_ready``
                                           low for 1,000 cycles, then slot 1 from
                                           chip 0 in mid-slot; ``decision_ready``
                                           within 300 cycles of its chip 15, no
                                           sync bit, every set compared
``slot_ended_in_passes``   ``restart``     slot 1 ends 200 cycles into the passes
                                           of its symbol 9; that symbol's taps
                                           compared, ``decision_ready`` low for
                                           1,000 cycles, then within 300 cycles
                                           of chip 15, and the next decision is
                                           symbol 0 of slot 2, compared. Slot 2
                                           then ends in the passes of symbol 22,
                                           a decision without the first flag is
                                           discarded and sets the sync bit, and
                                           symbol 0 of the next slot is framed
                                           only
``slot_ended_ready``       ``two_slots``   on the restart case, slot 0 stops after
                                           chip 519 with the port open for symbol
                                           22, and slot 1 follows from chip 0 in
                                           mid-slot. Slot 1 then stops after chip
                                           183 with the port open for symbol 10,
                                           and slot 2 follows. Each time
                                           ``decision_ready`` is low within 16
                                           cycles of chip 0 and until chip 15 is
                                           taken, and symbol 0 with the first flag,
                                           offered 20 to 200 cycles after chip 0
                                           and held, is accepted within 300 cycles
                                           of chip 15. Its taps are compared and
                                           its last tap word leaves within 1,300
                                           cycles
``reset_write``            ``reset_core``  a write of STEP or SCRAMBLE met by a
                                           core reset 13 core cycles after
                                           ``cfg_req`` rose; the register reads
                                           the written value after the reset
``reset_read``             ``reset_core``  a read of STEP met by a core reset of
                                           one cycle; it returns the value from
                                           before the reset if ``cfg_ack`` rose in
                                           the window, else the reset value
``reset_held``             ``reset_core``  a read and a write with ``cfg_req`` held
                                           after ``cfg_ack``, met by a core reset;
                                           ``cfg_ack`` falls and rises again with
                                           the reset value after a read, and the
                                           written value stays
``reset_lowered``          ``reset_core``  as ``reset_held``, a write, with
                                           ``cfg_req`` lowered during the reset;
                                           the write is carried out again, with
                                           no ``cfg_ack``
``reset_window``           ``reset_core``  a core reset more than two cycles after
                                           ``cfg_req`` fell leaves the reset value,
                                           one while ``cfg_req`` is still high
                                           leaves the written value, and one in
                                           between leaves either
=========================  ==============  ========================================

From release 1.3 the testbench numbers the slots of samples and follows the
rules of the interface description for restarts and for a first word in
mid-slot. Words of a slot that a restart has left do not mark a field as in
use, a first word in mid-slot drops the chips of the slot that it ends in
field 2, and when that slot is tracked the next decision is symbol 0. Each of
the sections that end a slot or restart it checks a bound on the wait of a
sample word or of ``decision_ready``. The case data hold restarts
only after symbol 21 of slot 0 and symbol 9 of slot 1, so the runs restart in
place of symbols 10 and 22, and slot 1, which ends at chip 351 in the case,
is run on to chip 863 with inverted chips of slot 0 that no compared symbol
reads.

The register port checker of release 1.3 counts the edges of ``reg_clk`` from
each assertion of ``core_rst_n``. ``cfg_ack`` may rise during a core reset
only on the first three, may fall while ``cfg_req`` is high only on the first
four, and must have fallen by the fourth when ``cfg_ack`` and ``cfg_req`` were
both high at the assertion. The requester's checks apply until ``cfg_ack``
rises for a request, so that the testbench may lower ``cfg_req`` after a core
reset has taken ``cfg_ack`` away. Each of the five register sections draws its
timings from the seed, in six to twelve rounds, and ends each round with a
plain write and read back.

The partition testbench ``tb/pair_tb.sv`` drives one ``antenna_pair`` at its
own ports, as the top would, and compares its tap stream with a partition case
word by word. It is the partition's primary testbench: the partition's
sign-off takes its runs alone for the bench, coverage and mutant checks, and
the run named ``workload`` for the partition's power. You run it with ``make
sim-pair``. Its nine sign-off runs take about a second together. From the
third edge after reset on, every cycle is checked as follows:

- ``status_alive`` is high.
- ``tap_valid`` is high only while a started set still has words to send, and
  never before the last update pass of its symbol (768 cycles after
  ``command_start`` at 8 chips a pass). Each word and ``tap_last`` must equal
  the model's.
- No tap word leaves more than 5 cycles after ``tap_stop`` rises.
- ``status_done`` is a one-cycle pulse, once for each start, no earlier than
  the symbol's pass cycles (1,024 at 8 chips a pass) and no later than 1,440
  cycles after the start.
- ``status_seeds_complete`` is low until tap 255 of a set has been sent, and
  high from 8 cycles after it. A seed beat without the first flag counts only
  within a set.
- ``status_set_free`` is high while fewer than four sets hold unread taps,
  once that count has been steady for 8 cycles. It is low once the partition
  is idle with four such sets, unless the oldest set is within 12 taps of its
  end.

``tap_data`` and ``tap_last`` are not checked while ``tap_valid`` is low. A
core reset in a run clears ``status_alive``, ``tap_valid``, ``status_done`` and
``status_seeds_complete`` at once, and they must stay low on every edge while
it lasts. The checks then start again from an empty ring and no seed set, as
the specification's section "Resets" gives. With ``scan_mode`` high the raw
reset passes the synchronizer, and ``+test=resets`` pulses it between two
edges. The checks then start again after the first edge, on which
``status_alive`` must rise.

The testbench sends a symbol's chips only after the sample beats that
``symbols.hex`` gives for it and while ``status_set_free`` is high. A sample
beat at or past a symbol's hold count waits until that symbol is done, so the
next slot's samples never overwrite chips that the previous slot still reads.
A run fails after 4,000 cycles without a sample beat, tap word or done pulse,
and after 150,000 cycles in all.

=======================  ==============  ======================================
Partition run            Case            Checks
=======================  ==============  ======================================
``+test=workload``       pair_workload   every word of a full slot, with the
                                         timing of ``+test=stream``; the
                                         partition's share of the peak
                                         workload for the power check. Prints
                                         ``FIGURE latency_cycles`` (start to
                                         the last tap word) and ``FIGURE
                                         symbol_cycles`` (start to done).
``+test=reset``          none            ``status_alive`` low in reset and
                                         high from the third edge after
                                         release, after power-on, an
                                         asynchronous reassertion and a pulse
                                         shorter than a cycle; with
                                         ``scan_mode`` high the raw reset
                                         passes the synchronizer and
                                         ``status_alive`` rises on the first
                                         edge
``+test=stream``         pair_mixed      every word, with the beats back to
                                         back as the top sends them: 256 seed
                                         beats in a row, two sample beats
                                         every 4 cycles, the step beats from
                                         the second cycle after done and the
                                         start in the cycle after the last
                                         chip beat; ``tap_stop`` low
``+test=gaps +seed=N``   pair_mixed      every word, with random idle cycles
                                         between seed, sample, step, midamble
                                         and chip beats and before the start,
                                         and random data, kinds and first
                                         flags on idle cycles; 40 random seed
                                         taps first, restarted by the real
                                         set; ``tap_stop`` high for 1 to 8
                                         cycles at random, and held from word
                                         64 of symbol 2 until the ring has
                                         been full for 300 cycles. Sign-off
                                         runs seeds 1 and 2.
``+test=users8``         pair_users8     every word with ``cfg_users16`` 0,
                                         with the timing of ``+test=gaps``
``+test=saturate``       pair_saturate   every word, with the timing of
                                         ``+test=stream``
``+test=restart``        pair_restart    every word, with the timing of
                                         ``+test=gaps``. Slots 1 and 2 start
                                         with chips of kind 1 in place of
                                         symbols 22 (after its midamble tail)
                                         and 10, which must clear the
                                         history; slot 2's first sample beat
                                         comes in mid-slot.
``+test=resets``         pair_mixed      core resets after seed tap 99, in the
                                         pass of symbol 3 while the stream
                                         sends (``tap_stop`` held until three
                                         sets wait), between two edges with
                                         ``scan_mode`` high while a full ring
                                         drains (at tap 45 of its second set)
                                         and between the step beats of
                                         symbol 0; after the first, 300
                                         seed beats without the first flag
                                         must leave the set incomplete; then
                                         every word of the case from the start
=======================  ==============  ======================================

Gaps between step beats must leave the step-beat count alone. The top never
sends them, so only ``+test=gaps`` shows a count that moves on idle cycles.

Assertions in the RTL check that a tap read and write-back never meet on one
address of ``u_taps``, that seed writes never overlap a pass, that the stream
never reads an unwritten snapshot word, and that the collector FIFO never
overflows. They run in every testbench run, and a failed assertion fails the
run. Each judges only once both the raw and the synchronized reset are high,
because the gate-level runs start from random register values, and the
synchronized reset has no defined value before its first clock edge.

Coverage
--------

All runs together must reach 90% of the RTL's lines and branches. They reach
every line and every branch but one, which is excluded in the sign-off
configuration. The ``reset_sync`` bypass is reached by the core reset pulse
that ``+test=seeds`` gives with ``scan_mode`` high.

=============================  ===============================================
Branch                         Why no functional run reaches it
=============================  ===============================================
``symbol_sequencer``,          A step run takes 16 x 21 = 336 cycles after a
``SEND_STEPS`` with            decision or after word 0 of a seed set. The
``steps_ready`` low            sequencer enters ``SEND_STEPS`` at least 512
                               pass cycles after the decision, or 1,020 cycles
                               after word 0.
=============================  ===============================================

The partition's own sign-off runs only the partition testbench, on the
partition's RTL. Its runs reach every line and every branch there, the
``scan_mode`` bypass included, because ``+test=reset`` drives ``scan_mode``
at the partition's port. Its configuration therefore excludes nothing.

Mutants
-------

The sign-off mutant check changes one bit of the RTL at a time and expects a
run to fail. The mutants below survive because they change no output in the
functional mode, where ``scan_en`` and ``scan_mode`` are 0. The check's own
proof does not settle them within its time limit.

===================================  =========================================
Mutant                               Why no output changes
===================================  =========================================
``tap_store``: ``seed_active_q``     The flag then follows ``seed_count_q``
loaded on every cycle                alone. It differs only before the first
                                     seed beat and after beat 255 of a set.
                                     The seed router sends a partition beats
                                     only within a set, each set starting
                                     with a first beat, so no beat without
                                     the first flag arrives there.
``error_unit``: ``hold_real_q``      The hold is loaded with all lanes at
without reset                        ``hold_load`` before any sample read is
                                     requested, and only answered reads
                                     shift it.
``pass_control``: lane 0's           The valid and update tags of stage 4
``accumulate_valid`` without         are both low only between a reset and
``stage_valid_q[4]``                 the first pass. The accumulator then
                                     loads zero products, and tap 0 of every
                                     antenna restarts the sum.
``code_window``: ``window_chip_q``   Each chip moves with its valid bit,
without reset                        which is reset, so a chip left from
                                     before the reset is never valid, and an
                                     invalid chip gives a zero product.
``error_unit``: one error-store      The entry is then written on the
gate clocked on the inverted clock   falling edge, half a cycle early, with
                                     the same enable and data. The update
                                     pass reads it at least 256 cycles later.
``step_control``: bit 13 of the      Every power estimate stays between 820
power update stuck at 0              and 7,380, below 8,192.
``symbol_sequencer``: ``beat``       ``beat`` is 0 whenever the sequencer is
cleared in ``WAIT_SEEDS`` except     in ``WAIT_SEEDS``, because every run of
when it leaves                       step, midamble or chip beats ends with
                                     it wrapping to 0.
``register_block``: first stage of   The stage takes the inverted core reset
``u_core_down_sync`` without reset   of the register side at every
(release 1.3 on)                     ``reg_clk`` edge, during a
                                     register-clock reset too. It differs
                                     only while both resets are asserted,
                                     and then shows the core reset one edge
                                     sooner after the register-clock reset
                                     ends, when the port is idle and waits
                                     for the core reset to end either way.
===================================  =========================================

The top's draw at release 1.1 is the same as at release 1.0, and the top
testbench catches 27 of its 30 mutants and 19 of the 20 in control logic.
The four survivors are rows of the table above. For each, a run was sought
that shows it at the ports whatever the simulator's start state, a core
reset in mid-run included, and none exists:

``tap_store``: ``seed_active_q`` loaded on every cycle (``u_pair2``)
  The flag differs while the partition is outside a set, and in an idle
  cycle between beats 254 and 255. The four beats of a seed word reach the
  partition on consecutive cycles, so no such idle cycle occurs, and the
  fault shows only with a beat that has no first flag outside a set. The
  seed router numbers the words from the one with ``seed_first`` and
  discards the others at the port, so each partition's share of a set begins
  with a flagged beat. Both levels release a core reset through
  synchronizers of the same depth, so a reset opens no gap either. The
  partition testbench catches this mutant.

``code_window``: ``window_chip_q`` without reset (``u_pair2``)
  A core reset in mid-slot leaves old chips in the window but clears their
  valid bits, and each chip moves with its valid bit until it leaves the
  window. A lane whose chip is not valid registers a zero product, in the
  reconstruction and in the update.

``step_control``: bit 13 of the power update stuck at 0
  Each update moves ``Pw_u`` towards the decision's power without passing it,
  so every estimate stays between 820 and 7,380, and the sum never reaches
  8,192. The adaptation hold leaves the estimates running as before.

``symbol_sequencer``: the seed condition inverted for ``beat``
  ``beat`` is then cleared while the sequencer waits for seeds instead of
  when it leaves. It is already 0 there, because every run of step, midamble
  or chip beats ends with it wrapping to 0 and no other state changes it.

A mutant that the proof settles is replaced by another, so a run may list
only some of these.

The top's second draw (``--seed 2``) left five survivors at first, and the
top testbench caught 26 of its 30 mutants and 19 of the 20 in control logic.
``+test=seeds`` now catches the two registers without their reset, which
gives 28 of 30. On any edge within a reset each of them loads its reset
value, so they show only after a core reset pulse between two edges with
``scan_mode`` high. The other three remain, for the reasons below:

``symbol_sequencer``: ``decision_allowed`` without reset
  Caught by ``+test=seeds``. The pulse comes while the port is open for
  decision 2 and no decision is offered. The register keeps its 1, and
  ``decision_ready`` rises on the third edge after the pulse, for one cycle,
  with no seed set.

``sample_router``: ``out_level`` of the return arm without reset
  Caught by ``+test=seeds``, with the same pulse. The arm keeps the partitions'
  alive level and the busy flag of field 1 for one edge, so the mid-slot
  sample word offered on that edge is taken as held at a field start. STATUS
  then reads the overrun bit.

``tracker_top``: the enable of ``u_configuration_gate`` inverted
  No run can catch it. The partitions' copy of CONTROL and MODULATION is then
  clocked on every edge but the one after the copy is taken, so it takes each
  new copy one edge late. The copy is taken with word 0 of a seed set, and no
  pass starts before the other 255 words have arrived, at least 1,020 cycles
  later.

``sram_sp_512x64``: the read enable stuck at 1 (``u_sample_0`` of ``u_pair0``)
  No run can catch it. A write then also puts the written word on the
  macro's output. The sample buffer takes the output only on the edge after
  a read, and a read never shares a cycle with a write, so no write comes
  between a read and the register that takes its data.

``snapshot_buffer``: ``set_start`` inverted in the reserve count (``u_pair2``)
  No check that the documents support can catch it. The count then steps on
  almost every cycle, and ``status_set_free`` of this partition is low one
  cycle in eight. The sequencer takes the AND of the four partitions, whose
  rings stay in step, so the other three still hold decisions back while the
  ring is full. The only change at the ports is that ``decision_ready`` opens
  one cycle later in most symbols. The documents bound that time only by the
  latency of 1,300 cycles and the busy time of 1,440, and the testbench's
  figures of both stay at 1,066 cycles in ``+test=workload`` with the fault.

The partition's sign-off draws its mutants from the partition's RTL and
judges them with the partition testbench alone. The ``tap_store`` mutant
above fails ``+test=resets`` there, which sends seed beats without the first
flag after a reset.

A register that loses its reset still loads its input on each edge of a
reset. The synchronized reset lasts at least two edges, so after it such a
register differs only where its input has a different reset state. With
``scan_mode`` high the raw reset reaches the flops directly, and a pulse
between two edges leaves the register as it was. ``+test=resets`` holds one
such pulse while the stream drains a full ring. These mutants of the
partition's usual draw had survived its testbench:

``snapshot_buffer``: ``emit_low_q`` without reset
  Caught by ``+test=resets``. The reset comes while the port shows the
  second tap of a word, when ``emit_low_q`` already holds 1 for the next
  word. Without its reset the register keeps that 1, and ``tap_valid`` rises
  on the first edge after the reset with no set started. A reset at the first
  tap of a word, where ``emit_low_q`` is 0, does not catch it.

``error_unit``: ``error_write_q`` without reset
  No run can catch it. A reset between two edges can leave the register at
  1, and the one store write that follows puts ``error_word_q`` into the
  entry of antenna 0, chip 0. The reset has cleared both the word and the
  entry to 0, so the entry keeps its reset value.

``error_unit``: ``error_chip_q`` without reset
  No run can catch it. The chip number selects an entry only together with
  ``error_write_q``, which is reset, and it is loaded again on every edge.
  The sign-off command's proof normally settles this mutant, which is then
  replaced. A run in which the proof does not finish in its time limit
  counts it as a survivor.

``code_window``: ``window_chip_q`` without reset
  No run can catch it, as the table above gives. The valid bits are cleared
  by a reset between two edges as well, so a chip from before any reset is
  never valid.

``error_unit``: the store gate of antenna 0, chip 11 on the inverted clock
  No run can catch it. The entry is written on the falling edge instead of
  the next rising edge, with the same enable and data. Its one reader is lane
  3 in the second update pass, at least 256 cycles later, because the passes
  of a symbol have fixed lengths. The reset is the only input that acts
  between edges, and it clears the entry in both versions. No sequence at the
  ports therefore reads the entry in the half cycle in which they differ.

You get a second draw with the sign-off option ``--seed 2``. The partition
testbench catches these numbers of mutants in the two draws:

==============  ========  =======================
Draw            Caught    Caught in control logic
==============  ========  =======================
usual           27 of 30  19 of 20
``--seed 2``    28 of 30  19 of 20
==============  ========  =======================

The usual draw gives 26 of 30 in a run where the proof of ``error_chip_q``
does not finish, as given above.

The three survivors of the second draw change an output only for a sequence
that the top never sends. The check's proof allows any inputs, so it does not
settle them, and no run can catch them:

``code_window``: the pass select of ``preload_valid`` inverted at position 15 or 22
  No run can catch it. The draw holds both positions. At position 15 of the
  working window, pass 0 then loads the valid bit of window position 23 in
  place of 15, and pass 1 that of 15 in place of 23. At position 22 the two
  are window positions 30 and 22. After a clear or a reset the valid bits
  are high from position ``31 - k`` to 30, where ``k`` is the number of chip
  beats since then, the first beat of kind 1 included. Positions 15 and 23
  differ only while ``k`` is 8 to 15, and positions 22 and 30 only while it
  is 1 to 8. The top sends all 16 chip beats of a symbol, each of the same
  kind, before its start, so every pass begins with ``k`` of 16 or more and
  the two bits equal. A symbol whose first 8 chip beats had kind 0 and the
  others kind 1 would change tap 0 of symbol 0 with either mutant.

``pass_control``: ``busy_q`` stuck at 0 in the start condition
  No run can catch it. A start is then taken while the passes run, and
  restarts them. ``busy_q`` falls on the edge that raises ``status_done``,
  and a start acts one edge after the port samples it, so only a start
  sampled before that edge meets the changed condition. The top sends the
  chips of a symbol only while the partition is idle and its start after
  them, so no start comes before the done pulse of the symbol before. The
  assertion in the RTL that a start comes while the passes are idle fails
  such a run on the correct RTL as well.

Release 2.0
-----------

The testbench of release 2.0 is that of release 1.2 with two changes, both in
the release's bench patch. ``REVISION`` must read 0x20, and every run of both
testbenches is listed in the design files with ``+period_ns=7.8125``, so
``core_clk`` runs at 128 MHz while ``reg_clk`` keeps its 32.55 ns. No check is
removed or loosened. Built on the 1.2 RTL instead, the 2.0 testbench fails
``+test=registers``, ``+test=reset_core``, ``+test=reset_reg`` and
``+test=hold`` at their first ``REVISION`` read, which returns 0x12.

The figures of the clean build's whole sign-off of release 2.0 (run S10;
run S8 gave the same figures and survivors):

==========================  ===============  ===============
Figure                      Top              Partition
==========================  ===============  ===============
Latency, cycles             1,066            1,039
Busy time a symbol, cycles  1,082            1,035
Lines covered               100%             100%
Branches covered            100%             100%
Mutants caught              27 of 30         27 of 30
Control mutants caught      19 of 20         19 of 20
==========================  ===============  ===============

Both figures in cycles equal those of release 1.2, because the RTL has no
symbol timer. The partition's survivors are those of release 1.2 (the clock
gate of chip 11's error entry with an inverted clock, ``window_chip_q`` never
reset in two draws and ``error_write_q`` never reset). The four survivors of
the top's draw are those of releases 1.1 and 1.2, given in section Mutants:
``window_chip_q`` without reset, bit 13 of the power update stuck at 0, the partition's ``seed_write`` stuck at 1 (its
``seed_active_q`` loaded on every cycle) and the sequencer's seed condition
inverted for ``beat``. The proof settles ``in_reset`` of the register block
stuck at 0 as equivalent, and two registers without reset are set aside by
rule.

Release 3.0
-----------

The testbench of release 3.0 is that of release 2.0 with one change, in the
release's bench patch: ``REVISION`` must read 0x30. No check is removed or
loosened. Built on the 2.0 RTL instead, the 3.0 testbench fails
``+test=registers`` at its first ``REVISION`` read::

  BENCH FAIL registers: register 001c reads 00000020, expected 00000030 (REVISION) at 3537.00 ns

The figures of the clean build's whole sign-off of release 3.0 (run S13):

==========================  ===============  ===============
Figure                      Top              Partition
==========================  ===============  ===============
Latency, cycles             1,066            1,039
Busy time a symbol, cycles  1,082            1,035
Lines covered               100%             100%
Branches covered            100%             100%
Mutants caught              27 of 30         27 of 30
Control mutants caught      19 of 20         19 of 20
==========================  ===============  ===============

The top's busy time is the 1,082 cycles between decisions 21 and 22 that run
Q1 measured (specification, section Throughput and latency); the
testbench's ``FIGURE symbol_cycles`` reads 1,066 in these runs. The cycle
figures equal those of releases 1.2 and 2.0, because the function and the
RTL are those of release 2.0. The survivors are those of release 2.0,
with the same reasons.

Releases 1.3, 2.1 and 3.1
-------------------------

The testbench of these releases is that of its base release with the
sections of ``+test=reset_core``, ``+test=restart`` and ``+test=two_slots``
given above, the
register port checker's windows, and ``REVISION`` at 0x13, 0x21 or 0x31. The
twelve runs pass on the mended RTL at both clocks. On the 1.2 RTL
``+test=reset_core`` and ``+test=restart`` fail at their first section, and
each section run alone fails there with a message of its own (record of the
releases, section Tests). The partition's testbench and figures are those of
releases 2.0 and 3.0.

The figures of the whole sign-off (runs S17 to S19, the same in all three
parts):

==========================  ===============  ===============
Figure                      Top              Partition
==========================  ===============  ===============
Latency, cycles             1,066            1,039
Busy time a symbol, cycles  1,082            1,035
Lines covered               100%             100%
Branches covered            99.8%            100%
Mutants caught              26 of 30         27 of 30
Control mutants caught      19 of 20         19 of 20
==========================  ===============  ===============

The one branch that no run reaches is the register side's wait, when it
raises a request again after a core reset, for an acknowledge that is still
in its synchronizer. That happens only when a core reset of a few cycles
meets a request raised just before it, so that the core carries the access
out after the reset before the register side has seen the reset. The top's
survivors are the four of release 2.0 and the first stage of
``u_core_down_sync`` without reset, with the reasons given in section
Mutants.

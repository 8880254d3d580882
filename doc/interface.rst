Lijiang-CTR interface
=====================

This is what you see at the ports and registers of ``tracker_top`` and of its
hardened partition ``antenna_pair``. Every data port is valid/ready on
``core_clk``; the register port is a request/acknowledge port on ``reg_clk``.
The arithmetic behind the data is in the specification (``doc/spec.rst``).

Top-level ports
---------------

=====================  =====  ===  ==========================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==========================================
``core_clk``           1      in   core clock, 115.2 MHz in releases 1.x
                                   (8.68 ns), 128 MHz in releases 2.x and
                                   3.x (7.8125 ns)
``core_rst_n``         1      in   core reset, active low, asynchronous
``reg_clk``            1      in   register clock, 30.72 MHz
``reg_rst_n``          1      in   register reset, active low, asynchronous
``sample_data``        256    in   one chip of all 8 antennas; antenna ``a``
                                   in bits ``32a + 31`` to ``32a``
``sample_valid``       1      in
``sample_first``       1      in   chip 0 of a slot
``sample_ready``       1      out
``seed_data``          128    in   four taps of one antenna; tap ``i`` in
                                   bits ``32i + 31`` to ``32i``
``seed_valid``         1      in
``seed_first``         1      in   word 0 of a slot's seed set
``seed_ready``         1      out
``decision_data``      64     in   one nibble a user; user ``u`` in bits
                                   ``4u + 3`` to ``4u``
``decision_valid``     1      in
``decision_first``     1      in   symbol 0 of a slot
``decision_ready``     1      out
``tap_data``           128    out  tap ``k`` of each partition; partition
                                   ``p`` in bits ``32p + 31`` to ``32p``
``tap_valid``          1      out
``tap_last``           1      out  word 255 of a symbol
``tap_ready``          1      in
``cfg_req``            1      in   register request
``cfg_write``          1      in   1 for a write
``cfg_addr``           16     in   byte address
``cfg_wdata``          32     in
``cfg_rdata``          32     out  valid while ``cfg_ack`` is high after a
                                   read
``cfg_ack``            1      out
``scan_en``            1      in   scan shift enable
``scan_mode``          1      in   scan test mode
``scan_in``            8      in   chain inputs
``scan_out``           8      out  chain outputs
=====================  =====  ===  ==========================================

A transfer takes place on a rising edge of ``core_clk`` where valid and ready
are both high. The source must hold valid and its data until the transfer.
Ready may fall at any time. While the core reset is asserted, and until every
partition has left reset, all ready outputs and ``tap_valid`` are low.

Samples
~~~~~~~

The front end sends the 864 chips of every slot in order, with
``sample_first`` on chip 0, guard chips included. The block accepts at most one
word every 4 cycles. ``sample_ready`` is also low while the next word would
start a data field (chip 0 or chip 496) whose memory still holds chips of the
previous slot that no symbol has used yet. The sample-overrun status bit is
set while a word is offered and held back in this way. The memory of field 1 is released when symbol 21 has finished its
passes, and that of field 2 when symbol 43 has.

A word with ``sample_first`` always restarts the chip count at 0. After chip
863, and after a core reset, words without ``sample_first`` are accepted and
discarded, and the sample-sync status bit is set. Because ready cannot depend
on the flag of the word it admits, a word with ``sample_first`` in mid-slot is
taken as chip 0 without the hold check; outside a slot the hold applies to
every word.

A word with ``sample_first`` in mid-slot ends the slot whose chips were
arriving, and drops that slot's chips in field 2. If the ended slot is the one
being tracked, the tracker gives it up. The tracked slot is the one whose
symbol 0 has started its passes and whose symbol 43 has not finished them, if
no decision with ``decision_first`` has
restarted it since and no chip 0 of a later slot has arrived since. The symbol
whose passes are running then finishes and sends its taps, and the next
decision is symbol 0 of the new slot. That decision must carry
``decision_first``, and one without the flag is accepted, discarded and sets
the decision-sync status bit. Symbol 0 starts with the live taps, the seed set
and the steps already sent, and waits for chips 0 to 15 of the new slot.
``decision_ready`` falls at most 8 cycles after the word with ``sample_first``
is transferred and stays low until these chips are written. A decision
transferred in the meantime is symbol 0 of the new slot and also waits for
them. A decision transferred in the same cycle as the word with ``sample_first``, or
earlier, is still tracked as a symbol of the old slot. A slot that is not the
tracked one is ended without any effect on tracking.

Seeds
~~~~~

The estimator sends one seed set a slot, 256 words, before symbol 0: word
``w`` holds taps ``4 (w mod 32)`` to ``4 (w mod 32) + 3`` of antenna
``w / 32``. The block accepts at most one word every 4 cycles, and only while
it waits for a seed set: after a core reset, and after symbol 43 of the
previous slot has finished. From word 0 of a set until that point
``seed_ready`` is otherwise low, so the next slot's set waits and never
overwrites the taps of a slot that is still being tracked.

A word with ``seed_first`` always restarts the set at word 0. Words without it
at word 0 are accepted, discarded and set the seed-sync status bit.

Decisions
~~~~~~~~~

``decision_ready`` is high only when all of these hold:

- every partition holds a complete seed set for the slot,
- the previous symbol's passes are done, and the steps (and before symbol 22
  the midamble tail) for the next symbol have been sent,
- the snapshot ring of every partition has a free set,
- the samples of the next symbol's 16 chips have been written.

A decision with ``decision_first`` is symbol 0 of a slot and clears the chip
history. If it arrives in place of any of symbols 1 to 43, it still starts
symbol 0 with the live taps and the steps already sent, and sets the
decision-sync status bit. The old slot's sample fields are then released and
the seed set is kept. The new slot is the latest slot whose chip 0 was
transferred after symbol 0 of the old slot started its passes, and no later
than the decision. If there is none, the new slot is the next one to begin
with ``sample_first``, and words of the old slot that arrive before it are
accepted and not used. Symbol 0 waits for chips 0 to 15 of the new slot, and
every later symbol reads the new slot's chips. A decision without the flag in
place of symbol 0 is accepted, discarded and sets the same bit. It changes no
power estimate.

Tap output
~~~~~~~~~~

After each decision that starts a symbol the block sends 256 words, tap 0
first, with ``tap_last`` on word 255. Word ``k`` holds tap ``k[6:0]`` of antenna
``2p + k[7]`` in bits ``32p + 31`` to ``32p``. With ``tap_ready`` held high
the last word leaves at most 1,300 cycles after the decision was accepted.
While ``tap_ready`` is low the words wait and tracking goes on for up to three
symbols; after that ``decision_ready`` stays low until a set has been sent.
Up to 22 words of a set can wait in the collector after they have left the
partitions' rings, so counted at the port up to five sets may be accepted and
not yet sent when a stall starts within the last words of a set; a stall that
starts earlier in a set allows four.

Register port
~~~~~~~~~~~~~

The port uses a four-phase handshake on ``reg_clk``:

1. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable.
2. The block carries out the access in the core domain and raises
   ``cfg_ack``; after a read ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. You lower ``cfg_req``; the block then lowers ``cfg_ack``.

You must hold the request inputs until ``cfg_ack`` rises, and keep
``cfg_req`` low until ``cfg_ack`` has fallen. ``cfg_ack`` rises about 6
register-clock cycles after ``cfg_req`` and falls about 7 after ``cfg_req``
falls. Every address is acknowledged. All 16 address bits are
decoded: unmapped addresses read 0 and ignore writes, and bits outside a
register's fields read 0.

``cfg_rdata`` reads 0 after a write.

The register side sees a core reset through a synchronizer on ``reg_clk``,
so what a core reset does to an access depends on when ``core_rst_n`` is
asserted:

- ``cfg_ack`` can still rise at the first three rising edges of ``reg_clk``
  after the assertion. Such an access counts as acknowledged before the reset. After a read,
  ``cfg_rdata`` holds the value from before the reset.
- Apart from that window, no access is acknowledged during a core reset. An
  access that is pending when the reset is asserted, or that you start
  during it, is carried out once the reset ends, on the reset values, and then
  acknowledged.
- A core reset that is asserted after ``cfg_ack`` has risen and before
  ``cfg_req`` falls lowers ``cfg_ack`` by the fourth rising edge of
  ``reg_clk``, and the access is carried out again after the reset. If
  ``cfg_req`` is still high, ``cfg_ack`` then rises again, with the new read
  data after a read. If you have lowered ``cfg_req`` in the meantime, the
  access is carried out again without an acknowledge.
- A core reset that is asserted within two ``reg_clk`` cycles after
  ``cfg_req`` falls may or may not carry the access out again. One asserted
  later does not.

A register-clock reset returns the port to idle with ``cfg_ack`` low. An
access whose request had already reached the core domain is carried out there
but not acknowledged.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reset values apply after a
core reset.

=========  ============  ======  ========================================
Address    Name          Reset   Fields
=========  ============  ======  ========================================
0x0000     ID            fixed   0x4C435452
0x0004     CONTROL       0x1     bit 0: 1 for 16 users with 8 taps, 0 for
                                 8 users with 16 taps
0x0008     MODULATION    0x0     bit ``u``: 1 if user ``u`` sends 16QAM
0x000C     STEP          0x100   bits 15:0: ``MU``, 4096 is a step of 1.0
0x0010     SCRAMBLE      0x0     bits 15:0: scrambling code, bit ``j`` is
                                 chip ``j``, 1 is -1
0x0014     STATUS        0x0     bit 0: sample overrun; bit 1: sample sync;
                                 bit 2: seed sync; bit 3: decision sync
                                 (each sticky, write 1 to clear); bit 4:
                                 hold in use (from release 1.2); bit 8:
                                 seed set complete in every partition,
                                 cleared when the set is released after
                                 symbol 43; bits 21:16: the symbol in
                                 progress, counted up when its passes
                                 end (0 between slots)
0x0018     ADAPT_HOLD    0x0     bit ``u``: 1 holds user ``u``'s taps, whose
                                 step is broadcast as 0 (specification,
                                 section Step sizes); bits 15:0
0x001C     REVISION      fixed   read only: bits 7:4 major and bits 3:0
                                 minor release, 0x11 in release 1.1,
                                 0x12 in 1.2, 0x13 in 1.3, 0x20 in 2.0,
                                 0x21 in 2.1, 0x30 in 3.0 and 0x31 in
                                 3.1; writes are ignored
0x0040     USER0         0x0     bits 15:0: channelization code of user
 + 4u                            ``u``; bits 22:16: midamble shift ``K_u``
0x0080     MIDAMBLE0     0x0     basic midamble code bits 31:0; MIDAMBLE1
 + 4i                            to 3 at 0x0084 to 0x008C hold bits 63:32
                                 to 127:96
=========  ============  ======  ========================================

A write lands at once and reads back at once. The tracker works from a copy
of CONTROL, MODULATION, STEP, SCRAMBLE, ADAPT_HOLD, USER and MIDAMBLE that is
taken when the word with ``seed_first`` is accepted, so a write during a slot
applies from the next slot on. A core reset returns ADAPT_HOLD and its copy
to 0, so that no user is held until it is written again and a new slot has
started; a register-clock reset keeps both. REVISION is wired from tie cells
and is the same in every reset state: each of its eight bits has a pair of
tie cells, one high and one low, side by side near the read path, with only
one of them connected, so that a later release can change the value in metal
alone. The major digit names the part: 0x1N is the 115.2 MHz die, 0x2N the
128 MHz die and 0x3N the compact 128 MHz die. A fault of one part can
therefore be worked around in software without touching the others. Status
bits are set and cleared in the same cycle in the core domain, and setting
wins.

STATUS bit 4 (hold in use, from release 1.2) is 1 while the copy of
ADAPT_HOLD that the tracker works from is not 0. ADAPT_HOLD itself reads back
a write at once, but the copy is taken with the next ``seed_first`` word, so
bit 4 tells you whether the slot in progress holds a user. All 16 copy bits
count in both user configurations, so with CONTROL at 0 (8 users) a leftover
1 in bits 15:8 still reads as a hold. The bit is not sticky and a write to
STATUS leaves it as it is. Like every bit of the read data it reads 0 in the
access of a write. A core reset clears the copy, so the bit reads 0 from the
first access after it; a register-clock reset keeps the copy and the bit.

Where requests meet
-------------------

====================================  =========================================
Case                                  Outcome
====================================  =========================================
Seed word and a running pass          Cannot meet: seeds are accepted only
                                      while no slot is tracked
Next slot's seeds during a data       ``seed_ready`` stays low until symbol 43
field                                 has finished
Snapshot write and stream read on     Writes on every second cycle, reads on
``u_snapshot``                        the others; a read never passes the
                                      write of its set
Sample write and error read on one    The write goes first; the read waits a
sample memory                         cycle, which never stalls a pass
Tap write-back and tap read on        Never on one address in one cycle: a
``u_taps``                            tap is written back less than 256
                                      cycles after its read
Register write during traffic         Lands at once, used from the next slot;
                                      a write within 4 cycles of the word
                                      with ``seed_first`` may or may not be
                                      in that slot's copy (order free)
Register read of STATUS during        Returns the state at the core-domain
traffic                               access
ADAPT_HOLD write and a read of        Bit 4 follows the copy, from the slot
STATUS bit 4                          that the next seed set starts; a write
                                      within 4 cycles of that set's
                                      ``seed_first`` word may or may not be
                                      in its copy (order free)
Decision and a full snapshot ring     ``decision_ready`` stays low
Core reset alone                      All core state and configuration reset;
                                      streams resynchronize on their first
                                      flags; taps are stale until the next
                                      seed set
Register-clock reset alone            Port to idle; configuration and core
                                      state kept
====================================  =========================================

Partition ports
---------------

Every signal between the top and a partition is registered on both sides of
the boundary.

=========================  =====  ===  ======================================
Port                       Width  Dir  Meaning
=========================  =====  ===  ======================================
``core_clk``               1      in
``core_rst_n``             1      in   raw core reset; the partition has its
                                       own synchronizer
``sample_data``            32     in   one antenna of one chip; antenna 2p
                                       then 2p+1
``sample_valid``           1      in
``sample_first``           1      in   first beat of chip 0 of a slot
``seed_data``              32     in   one tap, in tap order
``seed_valid``             1      in
``seed_first``             1      in   tap 0 of a set
``broadcast_data``         64     in   chips (one nibble a user) or steps
                                       (16 bits a user, four users a beat)
``broadcast_valid``        1      in
``broadcast_kind``         2      in   0 chips, 1 chips with history clear,
                                       2 midamble tail, 3 steps
``command_start``          1      in   start the passes
``command_symbol``         6      in   symbol number, 0 to 43
``tap_data``               32     out  one tap a cycle
``tap_valid``              1      out
``tap_last``               1      out  tap 255
``tap_stop``               1      in   stop reading the ring
``status_alive``           1      out  out of reset
``status_seeds_complete``  1      out  256 seed taps written since the last
                                       ``seed_first``
``status_done``            1      out  one-cycle pulse: the symbol's last
                                       write-back and snapshot are done
``status_set_free``        1      out  the ring can take another set
``cfg_users16``            1      in   CONTROL bit 0, held during a slot
``cfg_modulation``         16     in   MODULATION, held during a slot
``scan_en``                1      in
``scan_mode``              1      in
``scan_in``                8      in   chains
``scan_out``               8      out
=========================  =====  ===  ======================================

``status_alive`` rises on the third ``core_clk`` edge after ``core_rst_n`` is
released, as the partition's own synchronizer lets go. ``tap_data`` and
``tap_last`` carry no meaning while ``tap_valid`` is low.

The partition accepts every beat it is sent, without a ready. The top sends
samples and seeds only within the rules above and never while a pass runs
(except sample beats), and the steps, midamble and chips of a symbol only
while the partition is idle. Step beat ``b`` carries the steps of users
``4b`` to ``4b + 3`` (user ``4b + i`` in bits ``16i + 15`` to ``16i``); any
other beat resets the step-beat count. The top sends kind 1 on all 16 chip
beats of symbol 0; the partition clears the valid bits on the first beat of
such a run only, so symbol 0's own chips stay valid.

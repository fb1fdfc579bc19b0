Readout
=======

The readout unit takes the accepts from the timing line, keeps every event of the board in a
ring of sixteen slots, copies each own accepted event unchanged into a buffer of sixteen
slots, builds its fragment from the buffer and hands the fragment to the Ethernet sender
through the fragment FIFO. It also drives BUSY. Everything except the read side of the FIFO
runs on the proc clock. The accept strobes come from ``event_scheduler``, which already takes
the bunch registers at their known phase, so the unit reads only three bunch-domain signals
of its own: the BCR flag, the parity error flag and the bunch reset.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clocks
     - Contents
   * - ``readout``
     - proc, eth
     - the unit's top level and the sticky bus
   * - ``accept_control``
     - proc
     - event numbers, slot BCN table, own-accept test, L1ID, ECRID and orbit count, accept
       queue, copy schedule, ECR flush
   * - ``ttype_match``
     - proc
     - crossing time, trigger type matching, timeouts, types owed at an ECR
   * - ``event_ring``
     - proc
     - ring write schedule and 11 DP16KD
   * - ``event_buffer``
     - proc
     - 11 DP16KD, written by the copy and read by the builder, and the pair indices with a
       word of every slot
   * - ``fragment_builder``
     - proc
     - record read, header, tower or raw words, jets, tail, length word and commit
   * - ``fragment_fifo``
     - proc, eth
     - 4 DP16KD, stepped published pointer, Gray pointers, reset sequence
   * - ``busy_control``
     - proc
     - event and word flags, the BUSY register
   * - ``event_ring_ram``
     - any
     - one DP16KD in 2048 x 9 or 512 x 36 mode with the output register

Ports
-----

Settings arrive as the registers of the settings crossing, already applied at
``event_tick`` 0. Counters and status leave under the lower-case names of their registers.

.. list-table:: ``readout`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``clk_eth``, ``rst_eth``
     - in
     - 1
     - proc and eth clocks with their domain resets
   * - ``event_tick``, ``frame_valid``, ``event_bcn``
     - in
     - 7, 1, 12
     - from ``event_scheduler``
   * - ``accept_strobe``, ``accept_bcn``, ``ecr_strobe``, ``trigger_type_strobe``,
       ``trigger_type_data``
     - in
     - 1, 12, 1, 1, 8
     - proc strobes of ``event_scheduler``, one cycle per crossing at a fixed phase
   * - ``bunch_reset``, ``parity_error``, ``bunch_rst``
     - in
     - 1, 1, 1
     - BCR flag and parity error flag of ``timing_rx``, and the bunch domain reset
   * - ``link_word``, ``link_word_valid``
     - in
     - 80, 1
     - from ``link_align``, word ``k`` in cycle ``9 + k``
   * - ``record_tick``, ``record_tick_valid``
     - in
     - 40, 1
     - the ten record ticks as they enter the transmit output register, cycles 108 to 117
   * - ``event_row_good``, ``event_uncovered_count``, ``event_seed_overflow``
     - in
     - 20, 10, 1
     - event entry, valid from cycle 108
   * - ``accept_latency``, ``ttype_timeout``, ``ttype_default``, ``busy_events``,
       ``busy_words_on``, ``busy_words_off``, ``jet_cap``, ``readout_mode``, ``source_id``,
       ``run_number``
     - in
     - 9, 16, 8, 5, 12, 12, 4, 2, 32, 32
     - settings
   * - ``counter_clear``
     - in
     - 1
     - one-cycle pulse, clears every counter of the unit
   * - ``geo_addr``
     - in
     - 6
     - ``GEO_ADDR``, static once the eth reset has ended
   * - ``frag_level``, ``frag_read``, ``frag_data``, ``frag_sending``
     - out, in, out, in
     - 12, 1, 32, 1
     - FIFO read port on eth, ``frag_data`` two cycles after ``frag_read``
   * - ``fragment_fifo_reset``
     - out
     - 1
     - eth, ``STATUS`` bit 13
   * - ``busy``
     - out
     - 1
     - the BUSY register, to ``busy_p`` and to the record header
   * - ``event_flag``, ``word_flag``, ``l1id_valid``, ``l1id``
     - out
     - 1, 1, 1, 32
     - ``STATUS`` bits 6, 7 and 4, register ``L1ID``
   * - ``accept_count``, ``own_accept_count``, ``own_accept_ignored``, ``fragment_count``,
       ``overflow_count``, ``ecr_discard_count``, ``ttype_timeout_count``,
       ``ttype_late_count``, ``ttype_spare_count``, ``ttype_lost_count``, ``busy_cycles``
     - out
     - 32 each
     - counters
   * - ``sticky_set``
     - out
     - 17
     - one-cycle pulses at the ``STICKY`` bit numbers 4 to 11

Accepts
-------

``event_number`` counts at tick 0 of every frame with ``frame_valid`` and is 0 in the frame
that aligned the schedule, which gives no record. It therefore equals the record's event
sequence, and its low four bits are the ring slot. At tick 8 the slot's BCN entry takes
``event_bcn`` and its live flag the frame's validity.

The own-accept test runs in three stages after the strobe:

- stage A subtracts ``ACCEPT_LATENCY`` from the bunch count, with both the plain and the
  wrapped difference formed in parallel
- stage M compares the target with the sixteen slot BCNs
- stage B encodes the slot and rebuilds the 12-bit event number of that slot

The accept is taken from stage B when it is own, readout is enabled, the L1ID is valid, its
slot has not been taken since the slot was written, and the accept queue is not full (see
Accept queue). Every accept advances the L1ID. The ECR strobe moves through the same stages
and acts after the
accept of its own crossing, so that accept is numbered in the old period and is discarded with
it. An accept at latency 0 reaches stage M in tick 9, after its slot was written in tick 8.

The L1ID becomes valid at the first ECR that finds a BCR seen since the last reset and the
frames aligned. A proc reset or the bunch reset, taken through a two-flip-flop synchronizer
(``bunch_state_meta``), makes it invalid. ``bunch_reset`` is taken like the scheduler's
strobes, one proc cycle after its bunch edge, and a rising edge counts one BCR for the orbit
count.

Accept queue
~~~~~~~~~~~~

Each own accept taken gets one entry of a 64-entry queue in distributed RAM, with its event
number, BCN, L1ID, orbit count, raw flag, ``JET_CAP``, ``SOURCE_ID`` and ``RUN_NUMBER``. The
ECRID is not stored, because an ECR empties the queue and every entry belongs to the current
period. Four pointers run over it in accept order: write, copy, build and, in
``ttype_match``, type. The type pointer passes an entry when its type message arrives or its
deadline passes, and the builder commits an entry only after that. An entry is therefore free
once its fragment is committed, whether or not its message ever comes, and the queue is full
when 64 entries lie between the build and write pointers. ``E`` for BUSY is the same distance.

The depth is chosen so that only the event buffer refuses an accept. We count the entries
that a burst of own accepts on consecutive events can hold at once:

- Own accepts come at most once per event, every 72 cycles. An accept at the longest latency
  reaches proc by cycle 777 of its event and leaves the copy stage by cycle 1152, so at most
  six entries wait for a copy. At shorter latencies it is at most the sixteen events of the
  ring.
- At most 16 entries hold a buffer slot.
- Every further entry is an overflow that waits for the builder, which waits for room in the
  fragment FIFO. ``E`` counts all of these, so BUSY is asserted once ``E`` reaches
  ``BUSY_EVENTS``, at most 31. The central trigger sends at most eight more own accepts after
  BUSY (Jet finder specification, BUSY), so ``E`` stays at or below 39.

Sixty-four entries cover this count with a margin of 25, and a power of two keeps the
pointers simple. The full-length rate run, in which the bench ignores BUSY and sends 44 own
accepts at the longest latency, reaches ``E = 37`` in the model and takes every accept. The
full flag is kept as a guard for the cases outside this count. It is registered, which is
exact because accepts come at least three cycles apart.

Event ring and buffer
---------------------

.. list-table:: Memories (both REGMODE set to OUTREG)
   :header-rows: 1

   * - Memory
     - Blocks
     - Address
     - Word
   * - ring and buffer, frame words
     - 9 each, 2048 x 9
     - ``{slot, k}``, 16 x 128
     - ``link_word`` of word ``k``, link ``r`` in bits ``4r + 3`` to ``4r``, bit 80 spare
   * - ring and buffer, record
     - 2 each, 512 x 36
     - ``{slot, 0, t}``, 16 x 32
     - tick ``t`` in bits 39 to 0. Tick 0 also holds ``row_good`` (59 to 40), ``n`` (69 to
       60) and ``seed_overflow`` (70).
   * - fragment FIFO
     - 4, 512 x 36
     - pointer bits 10 to 9 select the block
     - one fragment word in bits 31 to 0

The ring writes through one register stage, so word ``k`` lands in cycle ``10 + k`` and record
tick ``t`` in cycle ``109 + t``. The record is complete in cycle 118.

The copy schedule looks only at the head of the copy pointer. A copy starts when no copy is
running, a buffer slot is free, the event has reached cycle 118 and it is at most in cycle
1152. The age tests are registered, so they are made one cycle ahead against 117 and 1152.
The event number of the head is registered too, so the tests rest for three cycles after the
copy pointer moves or an accept enters an empty queue. The copy then reads one ring
address of each memory per cycle for 72 cycles, and each word is written into the buffer two
cycles after its read, at the slot of the buffer write pointer. A head past cycle 1152 is
marked as an overflow and skipped in one cycle, without a slot. A copy that starts in cycle
1152 reads word ``k`` in cycle ``1153 + k``, nine cycles before the next event writes it in
cycle ``1162 + k``.

The copy and build pointers advance in order, so buffer slots are allocated round-robin with a
write pointer (advanced when a copy ends) and a read pointer (advanced when a fragment that has
a slot is committed). The builder may start an entry as soon as its last ring word has been
read. The last two buffer writes are then still on their way, but the builder reads the record
first and the frame words only after more than ten cycles.

An ECR flushes the queue: the copy and build pointers jump to the write pointer, a running copy
stops, and the buffer read pointer jumps to the buffer write pointer. Writes of a stopped copy
still in flight only touch a free slot, before any later copy writes the same addresses.

Trigger type
------------

``ttype_match`` counts crossings from reset with an 18-bit count, one step every three cycles.
The accept and type strobes come at one phase of the crossing, so the difference of two counts
taken at that phase is exact in crossings. The deadline of an own accept is its count plus
``TTYPE_TIMEOUT``. A deadline has passed when the count is ahead of it by less than 2^17,
which holds for twice the longest timeout.

Type messages reach the matcher six cycles after their strobe, two cycles after the accepts of
the same crossing reach the queue, and the checks are registered one cycle before. A message
is taken in this order:

- while types are owed to the period before an ECR and their deadline has not passed, it pays
  one of them and counts in ``TTYPE_LATE_COUNT``
- when its number is at or above the accepts since the ECR, it counts in
  ``TTYPE_SPARE_COUNT`` and does not advance the number
- otherwise it advances the number. When the head, the entry at the type pointer, has that
  L1ID, the message goes to it or, past the deadline, counts in ``TTYPE_LATE_COUNT``.
- otherwise its accept is older than the head. It counts in ``TTYPE_LATE_COUNT`` when the own
  flag of its L1ID is set, or when more than 16,384 accepts of the period lie at or after its
  number, so that the flag has been overwritten. The message of a foreign accept is consumed.

The head is marked expired, and the type pointer moves past it, once its deadline has passed.
This waits in the cycle before a message, so the checks of a message are always made for the
pointer it is taken with. The builder takes an entry once it has a type or is expired, and uses
``TTYPE_DEFAULT`` for an expired entry without a type. When ``TTYPE_TIMEOUT`` is changed
while accepts wait, deadlines are no longer in order and a later entry expires only after the
one before it.

The own flags are one DP16KD in 16384 x 1 mode. Every accept writes the taken bit at its L1ID
modulo 16,384, one cycle after stage B, and the flag is read at the message number in every
cycle. Its output is registered once more in the fabric, and a write in either of the two
cycles after the read is taken from its own register instead. The flag of a message is thus
read three cycles before the message and includes the accept of the message's own crossing,
written two cycles before it. Accepts and messages come at fixed phases of the crossing, so no
flag is written in the cycle of its read, and the bypass of that cycle is a guard that no test
can reach (a listed miss of the unit's planted faults). An ECR adds the accepts of the old period less its type messages to the owed
count. When the owed deadline (ECR count plus ``TTYPE_TIMEOUT``) has passed, the rest is
written off into ``TTYPE_LOST_COUNT``, and a second ECR moves that deadline.

Fragment builder
----------------

The builder writes each word at an offset from the fragment's length word, so the FIFO can take
words out of order. It aims at one word per cycle, as the model does, because the buffer
slots free at the commits and the commits decide which later copies overflow. A start is
followed at once by the ROD header and the user header at offsets 1 to 10. The ten record
addresses are read beside them (three cycles from request to data), and the sub-block
header, which needs the jet count of the record, is written at offset 11 among the tail
words.

Tower words are read in groups into a 640-bit load register, four buffer words per pair
index ``q`` in zero-suppressed mode and eight per frame word ``j`` in raw mode. The first group
is read during the header words. A full group moves into a hold register, and a one-hot
select picks the lowest row still to write, so a row without a word takes no cycle. A row is
written when its mask bit is set: a non-zero pair of a good row in zero-suppressed mode, every
row in raw mode. The next group moves in during the cycle of the last word of the one before.
Raw word ``j`` of link ``r`` goes to offset ``12 + 9r + j``, so the buffer is read only once. Jets
follow from the record payload, shifted one slot per cycle, and the jet phase ends with the
last valid slot or at ``JET_CAP``. The tail words follow, with the density and sub-status words
passed over without a cycle when they do not apply. The length word comes last and the commit
one cycle after it.

In zero-suppressed mode the builder reads only the pair indices that hold a word. The copy
notes them per buffer slot (``slot_groups`` in ``event_buffer``, 16 bits from the non-zero
nibbles of the good rows). Reading a pair index takes four cycles, so a group with fewer
words than that would leave the writer idle. The reads of the next group may therefore follow
the last read of a group directly. The first word of the next group reaches the load register
three cycles later, in the only cycle in which the hold can take the group before it, so we
chain the reads only when the hold has four words left at most and the FIFO has room for six
more. Otherwise the next reads wait until the load register is free.

.. list-table:: Builder time in proc cycles from start to commit, FIFO never full
   :header-rows: 1

   * - Fragment
     - Cycles
   * - overflow (17 words)
     - 19
   * - zero-suppressed, ``n`` words in dense pair indices
     - ``n + 2``
   * - zero-suppressed, all towers zero (18 words)
     - 24, waiting for the record
   * - zero-suppressed, sparse
     - about 4 per pair index with a word, plus the header and tail words
   * - raw (up to 210 words)
     - ``n + 2`` to ``n + 4``

The figures follow from the state sequence. The unit tests show the full zero-suppressed case,
where fragments of 349 words built back to back are committed 353 cycles apart. The model
writes one word per cycle with a gap of 0 to 12 cycles between fragments and matches this. A
sparse fragment is limited by the buffer reads and can take 60 to 100 cycles more than its
words (see Open points).

The room check is registered. The next cycle's word must fit whether or not the current cycle
writes, so the check is made against the current offset plus one (plus two in the header,
whose last word is followed by offset 12, plus nine during the raw words, and zero for the
last trailer word, which is followed by the length word at offset 0). It forms the space above
each offset register first and compares that with the small constant. ``write_space`` already
counts a commit of the same cycle, and a start comes at least two cycles after a commit, so a
new fragment never writes against the old committed end.

The commit is not registered. It is high in the FINISH cycle unless an ECR acts in that cycle
or the FIFO write side is in reset, so an ECR in the cycle of a commit always wins. An ECR or
a FIFO reset at any other point drops the open fragment with ``abort``. After an eth reset the
same entry is built again from its buffer slot once the write side is released.

Fragment FIFO
-------------

The write side keeps ``base``, the committed end, and writes word ``base + offset``. A commit
moves ``base`` by the fragment's words with its length word. The published pointer steps
toward ``base`` by one word per cycle and leaves as a registered Gray code
(``fragment_write_gray``). Eth takes it through ``fragment_write_gray_meta`` and ``_sync``,
converts it to binary in a second register, and publishes ``frag_level`` from it. Proc takes
the eth read pointer the same way through ``fragment_read_gray_meta``. Both conversions use a
separate XOR tree per bit.

The read side follows the fragment being read. The first read after a reset or after the end
of a fragment is its length word, and four cycles later the read side knows where that
fragment ends.

``frag_read`` comes late in the eth cycle from the sender's word queue. The read side therefore
forms the next read pointer, level, words remaining and end match for both values of
``frag_read`` from its registers and selects with ``frag_read`` last. It also registers the
smaller of the level and the words remaining (``level_limit``), so that ``frag_level`` reaches
the sender without a compare. On the first complete routed design the eth clock failed on
both paths (``runs/2026-12-22-full-size-keep-bits/``). ``scripts/equiv_rtl.sh fragment_fifo
e282894`` proves the module equal to the earlier one, register for register.

A read is enabled only by ``frag_read``, and the block select follows the address by two
cycles, so ``frag_data`` is valid two eth cycles after its ``frag_read``. ``W`` for BUSY is
``base`` less the synchronized read pointer plus the words written into the open fragment.

Resets
~~~~~~

.. list-table:: Reset sequence
   :header-rows: 1

   * - Step
     - Proc reset
     - Eth reset
   * - write side enters reset
     - at once, through ``rst``
     - at once, through a reset synchronizer of ``rst_eth`` into proc
   * - read side enters reset
     - at the end of the datagram under way (``frag_sending`` low)
     - at once
   * - committed end and published pointer cleared
     - when proc sees the read side in reset (``fragment_read_reset_meta``)
     - the same
   * - write side released
     - in the same cycle, once ``rst`` is low
     - once the eth reset has ended in proc
   * - read side released
     - after a reset synchronizer of the write side reset into eth shows the release
     - the same

While the read side finishes a datagram, the committed end keeps its value and the published
pointer goes on stepping toward it, because the sender may have read the length word of a
fragment that is not yet wholly published. Eth therefore sees the pointer move forward only.
Meanwhile ``frag_level`` shows only the words left in the fragment being sent, and 0 once
``frag_sending`` is low, so the sender starts no other datagram. This needs ``frag_sending``
high in the cycle of the first read of a datagram. Each reset register has a twin with the same
inputs that serves as data, so no net is both a reset and a data input. An eth reset that finds committed
words in the FIFO sets sticky bit 9 when the write side has been released, because the status
path to eth is held until then.

BUSY
----

BUSY is one register in proc, ``busy`` in ``busy_control``, that drives the pad. Its
asynchronous set is the OR of the proc reset and the FIFO write side reset. Both come from
flip-flops that are themselves set asynchronously: the proc reset by the main PLL lock and
``RESET`` bit 1, the write side by the eth reset synchronizer. The pad therefore holds BUSY
while the proc clock is stopped with the main PLL, and while eth is in reset, without any
clock. The register also starts set at configuration. Everything else is synchronous in proc:

- the event flag, ``E >= BUSY_EVENTS``, without hysteresis
- the word flag, set at ``W >= BUSY_WORDS_ON`` and cleared when ``W`` is below both levels
- the L1ID validity, which holds BUSY from a proc or bunch reset until an ECR has followed a
  BCR with the frames aligned

The flags are compared in every cycle against the current settings, so a changed threshold
acts through the same compare. BUSY in cycle ``c + 1`` follows the flags of cycle ``c``, the
same edge at which the word flag register updates.

Counters and sticky causes
--------------------------

Every counter is cleared by ``counter_clear`` and by the proc reset. ``TTYPE_LOST_COUNT`` adds
the whole owed count at a write-off, and ``ECR_DISCARD_COUNT`` adds the discarded entries one
cycle after the ECR.

.. list-table:: Sticky pulses
   :header-rows: 1

   * - Bit
     - Pulse
   * - 4
     - BUSY rises, including the first cycle after a reset. Eth sets the bit itself when it
       sees the proc reset, which forces BUSY while this bus cannot reach it.
   * - 5
     - a fragment built with ``TTYPE_DEFAULT`` is committed
   * - 6
     - a late or spare type message
   * - 7
     - an event is marked as a buffer overflow
   * - 8
     - an ECR discards at least one event
   * - 9
     - committed fragments lost in an eth reset
   * - 10
     - a timing-line message with a parity error (``parity_error`` rises, taken like the BCR
       flag)
   * - 11
     - a fragment whose record held more jets than ``JET_CAP`` is committed

Resources and timing
--------------------

We measured the unit out of context at grade 8 with proc at 160 MHz and eth at 167 MHz, a
third above their clocks, placer heap (``make ooc UNIT=readout SCALE=1.3333 SEED=n``). The
cell counts are from yosys ``synth_ecp5``. The first column is the unit with the 32-entry
queue and the shifting hold register, measured again with the same command, and the last is
the unit of ``b27c878`` with the own flags and one type pointer.

.. list-table:: ``readout`` out of context
   :header-rows: 1

   * - Figure
     - 32 entries
     - 64 entries, row select
     - own flags
   * - LUT4
     - 3,724
     - 4,719
     - 4,374
   * - TRELLIS_DPR16X4 (accept queue and type entries)
     - 110
     - 216
     - 196
   * - CCU2C
     - 538
     - 592
     - 583
   * - TRELLIS_FF
     - 3,664
     - 3,925
     - 3,974
   * - DP16KD
     - 26
     - 26
     - 27
   * - TRELLIS_COMB after packing (nextpnr)
     - 5,778
     - 7,537
     - 7,042
   * - eth, seeds 1 to 3
     - 199.6, 197.6, 180.6 MHz
     - 200.9, 191.3, 200.5 MHz
     - 147.3, 149.1, 152.5 MHz
   * - proc, seeds 1 to 3
     - 147.6, 147.8, 143.6 MHz
     - 131.0, 130.6, 131.9 MHz
     - 135.0, 132.2, 133.2 MHz

The unit uses 27 blocks, as the specification's memory table gives, against 28 estimated.
It uses 4,374 LUT4 against the 4,500 estimated for the accept pipeline, zero suppression and
builder, 5,540 with two per CCU2C. The 64-entry queue costs most of the growth over 32
entries, in the read multiplexers of its distributed RAM. Proc meets its 120 MHz clock on
every seed but falls short of the 160 MHz margin. The worst paths run from the type pointer
through the type entries into the head checks, and from the build pointer through the type
flags into the builder's start. In the last column eth is limited by the fragment FIFO's read
pointer into its Gray code; the earlier columns predate the later changes to the FIFO's read
side and were not measured again.

Open points
-----------

- Proc is short of the 160 MHz margin (see Resources and timing). The worst paths run from the
  type pointer through the 64-entry distributed RAM of the type entries into the head checks,
  and in the builder from the load register's row flags through the row count and the lowest
  set row into the hold, and from the group pick into the read address. A registered head
  entry was tried and gave no gain, because synthesis moved the register to the read address.
- The unit uses more than the 4,500 LUT4 estimated for it when each CCU2C counts as two,
  mostly for the read multiplexers of the 64-entry queue and type tables and the row select
  of the builder.
- A full queue still refuses an own accept, which the specification's causes for an ignored
  accept do not include. It takes 64 own events taken and not committed, which needs the
  central trigger to ignore BUSY for long.
- A sparse zero-suppressed fragment takes about four cycles per pair index with a word, where
  the model writes one word per cycle. Reading a pair index needs four buffer words, so only
  a mask of the non-zero towers per row, kept by the copy, would remove this.
- ``TTYPE_TIMEOUT`` changed while accepts wait delays the timeout of a later entry until the
  entry before it has expired.
- The orbit count of an accept in the crossing of a BCR's parity bit depends on the phase of
  ``bunch_reset`` against the accept strobe and is not checked.
- Which events of a long burst overflow depends on the cycles of the builder and of the
  sender, so a model that predicts them must follow both.

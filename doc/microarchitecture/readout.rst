Readout
=======

The readout unit takes the accepts from the timing line, keeps every event of the board in a
ring of sixteen slots, copies each own accepted event unchanged into a buffer of sixteen
slots, builds its fragment from the buffer and hands the fragment to the Ethernet sender
through the fragment FIFO. It also drives BUSY. Everything except the read side of the FIFO
runs on the proc clock. The accept strobes come from ``event_scheduler``, which already takes
the bunch registers at their known phase, so the unit reads only two bunch-domain signals of
its own: the BCR flag and the bunch reset.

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
     - 11 DP16KD, written by the copy and read by the builder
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
   * - ``bunch_reset``, ``bunch_rst``
     - in
     - 1, 1
     - BCR flag of ``timing_rx`` and the bunch domain reset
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
     - one-cycle pulses at the ``STICKY`` bit numbers 4 to 9 and 11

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
slot has not been taken since the slot was written, and the accept queue is not full. Every
accept advances the L1ID. The ECR strobe moves through the same stages and acts after the
accept of its own crossing, so that accept is numbered in the old period and is discarded with
it. An accept at latency 0 reaches stage M in tick 9, after its slot was written in tick 8.

The L1ID becomes valid at the first ECR that finds a BCR seen since the last reset and the
frames aligned. A proc reset or the bunch reset, taken through a two-flip-flop synchronizer
(``bunch_state_meta``), makes it invalid. ``bunch_reset`` is taken like the scheduler's
strobes, one proc cycle after its bunch edge, and a rising edge counts one BCR for the orbit
count.

Accept queue
~~~~~~~~~~~~

Each own accept taken gets one entry of a 32-entry queue in distributed RAM, with its event
number, BCN, ECRID and L1ID, orbit count, raw flag, ``JET_CAP``, ``SOURCE_ID`` and
``RUN_NUMBER``. Four pointers run over it in accept order: write, copy, build and, in
``ttype_match``, type. An entry is free when both its fragment is committed and its type
message has been matched. ``E`` for BUSY is the distance from the build pointer to the write
pointer.

Thirty-two entries cover the worst case of sixteen events in the ring that wait for their copy
and sixteen in the buffer. Should the queue still be full, for example when a type message is
very late, the own accept is not taken and counts in ``OWN_ACCEPT_IGNORED``. The full flag is
registered, which is exact because accepts come at least three cycles apart.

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
- otherwise it advances the number, and when the oldest own accept without a type has that
  L1ID, it goes to that entry or, past the deadline, counts in ``TTYPE_LATE_COUNT``

A walker moves through the waiting entries in order and marks each whose deadline has passed as
expired. The builder takes an entry once it has a type or is expired, and uses
``TTYPE_DEFAULT`` for an expired entry without a type. When ``TTYPE_TIMEOUT`` is changed
while accepts wait, deadlines are no longer in order and a later entry expires only after the
one before it. An ECR adds the accepts of the old period less its type messages to the owed
count. When the owed deadline (ECR count plus ``TTYPE_TIMEOUT``) has passed, the rest is
written off into ``TTYPE_LOST_COUNT``, and a second ECR moves that deadline.

Fragment builder
----------------

The builder writes each word at an offset from the fragment's length word, so the FIFO can take
words out of order. It reads the ten record addresses first (three cycles from request to
data), then writes the ROD header, the user header and the sub-block header at offsets 1 to
11.

Tower words are read in groups into a 640-bit load register, four buffer words per pair
index ``q`` in zero-suppressed mode and eight per frame word ``j`` in raw mode. A full group
moves into a hold register, which shifts out one row per cycle while the next group loads.
A row is written when its mask bit is set: a non-zero pair of a good row in zero-suppressed
mode, every row in raw mode. Raw word ``j`` of link ``r`` goes to offset ``12 + 9r + j``, so the
buffer is read only once. Jets follow from the record payload, shifted one slot per cycle, up
to ``JET_CAP``, then the density word, the sub-status word when an error bit is set, the two
status words and the trailer. The length word comes last and the commit one cycle after it.

.. list-table:: Builder time in proc cycles from start to commit, FIFO never full
   :header-rows: 1

   * - Fragment
     - Cycles
   * - overflow
     - 21
   * - zero-suppressed, all towers zero
     - 174
   * - zero-suppressed, all 640 towers non-zero
     - 389
   * - raw
     - 246

The worst zero-suppressed fragment therefore takes 389 cycles (3.2 us), not the 351 of the
specification's worst case, because a group whose last non-zero pair is in row 19 takes 20
cycles. The fragment still takes 11.76 us on the wire, so the argument of that section holds.

The room check is registered. It compares the highest offset that the next cycle can write
(the current offset plus one, or 192 during the raw words) with ``write_space``, and it is held
low in the cycle after IDLE. ``write_space`` already counts a commit of the same cycle, so a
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
     - BUSY rises, including the first cycle after a reset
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
   * - 11
     - a fragment whose record held more jets than ``JET_CAP`` is committed

Resources and timing
--------------------

We measured the unit out of context at grade 8 with proc at 160 MHz and eth at 167 MHz, a
third above their clocks, placer heap, seeds 1 to 3. The cell counts are from yosys
``synth_ecp5``.

.. list-table:: ``readout`` out of context
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4
     - 3,703
   * - TRELLIS_DPR16X4 (accept queue and type entries)
     - 110
   * - CCU2C
     - 538
   * - TRELLIS_FF
     - 3,664
   * - DP16KD
     - 26
   * - TRELLIS_COMB after packing (nextpnr)
     - 5,757
   * - eth, seeds 1 to 3
     - 186, 202, 201 MHz
   * - proc, seeds 1 to 3
     - 153, 146, 148 MHz

The accept pipeline, zero suppression and builder were estimated at 4,500 LUTs and 28 block
RAMs. The unit uses 26 blocks, as the specification's memory table gives.

Open points
-----------

- Proc reaches 146 to 153 MHz out of context, above its 120 MHz clock but short of the
  160 MHz margin. The worst paths run from the type pointer through the distributed RAM of
  the type entries into the head checks, and from the builder's tower control into the
  enables of its 640-bit hold register.
- ``TTYPE_TIMEOUT`` changed while accepts wait delays the timeout of a later entry until the
  entry before it has expired.
- The orbit count of an accept in the crossing of a BCR's parity bit depends on the phase of
  ``bunch_reset`` against the accept strobe and is not checked.
- Which events of a long burst overflow depends on the cycles of the builder and of the
  sender, so a model that predicts them must follow both.

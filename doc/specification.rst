Jet finder specification
========================

The board is one of 24 time-multiplexed processors of the calorimeter trigger. Every 24 bunch
crossings it receives one whole event of 640 coarse towers (20 rows in eta by 32 columns in
phi, 8 bits of ET each) on twenty tower links, finds up to twelve large-radius jets, subtracts
the pileup energy density from each, and sends the ranked jets to the global trigger exactly
40 crossings after the event started to arrive. The same event waits in an accept pipeline,
and when the central trigger accepts it, a readout fragment leaves on Ethernet.

This document is the reference for the RTL, the bit-exact model and every testbench. Where it
gives a number, the architecture notes and the code follow it.

Tower ET is an unsigned 8-bit count. The value 255 means that the tower is saturated. All
energies below are in tower counts unless stated otherwise.

Event schedule and latency
--------------------------

Release 1 runs the processing logic (proc) at 120 MHz, three cycles per crossing, so one event
lasts 72 cycles and the latency is 120 cycles. We number the cycles of an event from its
nominal start ``T0``, the rising edge of the bunch clock at the input pins for the first crossing
of the event's frame. Cycle ``c`` spans ``T0 + c * 8.333 ns`` to ``T0 + (c + 1) * 8.333 ns``.

Links may deliver their first header bit anywhere in the skew window from ``T0`` to
``T0 + 12.5 ns`` (six bit times). The output record does not move with the skew. Its last bit
ends at the output pins at ``T0 + 1000 ns`` for every event.

The processing chain is a fixed schedule. The cycles below are the contract between the units
and are checked by the top-level testbench. A value "in cycle c" is held in a register during
that cycle.

.. list-table:: Release-1 schedule (proc cycles from ``T0``)
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - first header bit at the input pins (nominal)
   * - 8 + k
     - word ``k`` (0 to 71) of every link read from the tower FIFOs
   * - 9 + k
     - word ``k`` on the proc side of the tower FIFOs
   * - 13
     - header verdict of every row, rows that are down or mismatched are zeroed from here
   * - 15 + 2p
     - tower column ``p`` (0 to 31), 20 towers, presented to the seed finder and the store
   * - 81
     - CRC verdict of every row (``row_good``, ``row_late_fail``)
   * - 83
     - the twelve seeds in seed order
   * - 83, 84
     - gather requests, seeds 0 to 3 in cycle 83 and 4 to 7 in 84
   * - 85
     - whole-row request for the uncovered sum
   * - 86
     - gather request of seeds 8 to 11
   * - 91
     - uncovered tower count ``n``
   * - 93
     - uncovered ET sum ``U`` in the multiplier input register, ``1/n`` beside it, and the
       disc sums and saturation flags of all twelve jets
   * - 95
     - density ``rho``
   * - 96
     - record header complete
   * - 97
     - subtracted ET of every jet
   * - 98
     - rank of every jet
   * - 99
     - record payload complete, held until its output cycle
   * - 108
     - record tick 0 (header) in the transmit output register
   * - 110 + t
     - record tick ``t`` (0 to 9) at the output pins
   * - 120
     - end of the last output bit, ``T0 + 1000 ns``

The chain that the latency depends on starts with the read of word 67, the last tower column,
in cycle 75. The seeds wait for that column and not for the CRC verdict, which only selects
among candidates found already. From cycle 75 the header is complete after 21 stages and the
whole record after 24. Release 1 holds the finished record for nine cycles, because the second
release runs the same stages at 10 ns and needs that room (see Second release).

Events overlap, so every unit acts on the event phase ``event_tick = c mod 72`` given by the
event scheduler. No unit holds more than one event in any one stage.

The column stream is driven by ``column_valid``, and every unit of the main path advances on it
and on the completion strobes of the unit before it, not on fixed cycles. In release 1 a column
arrives every second cycle as listed above. The second release reads six words in five cycles,
so it delivers three columns in every five cycles, two of them sometimes in consecutive
cycles. Every unit must accept that pattern. Only the first read of a frame (cycle 8), the CRC
verdict and the record's output cycle are fixed to ``event_tick``. The seed finder takes the
verdict four cycles after it has column 31, which is cycle 81 in release 1. The second release
reads each word as soon as it has arrived, so there the verdict of a row is given two cycles
after its word 71 is read, and not at a fixed tick. Word 71 of the latest link is read at most
four cycles after its word 67, so the verdict is never later than the seed finder takes it.

The second release runs proc at 100 MHz and keeps the link rates, the record and the 1000 ns
latency. Its budget is given in nanoseconds in the section on the second release.

Tower links
-----------

Frame
~~~~~

Each of the twenty links carries one eta row of one event as a 288-bit frame at 480 Mb/s,
which is exactly 24 crossings. Frames follow each other without gaps. Link ``r`` carries eta
row ``r``. Bits are sent most significant first.

.. list-table:: Link frame
   :header-rows: 1

   * - Bits (sent first to last)
     - Words
     - Content
   * - 287 to 282
     - 0 to 1
     - marker ``101100`` (0x2C)
   * - 281 to 277
     - 1 to 2
     - link number (0 to 19)
   * - 276 to 272
     - 2 to 3
     - bunch count bits, the low 5 bits of the event's bunch crossing number
   * - 271 to 16
     - 4 to 67
     - towers phi 0 to 31, 8 bits each, tower ``p`` in bits ``271 - 8p`` to ``264 - 8p``
   * - 15 to 0
     - 68 to 71
     - CRC-16 of bits 287 to 16

Each receive group of five links (links ``5g`` to ``5g + 4``) comes with its own forwarded clock
at 240 MHz. At the pins its edges fall in the middle of the data bits of its links, within
plus or minus 300 ps, so the receiver samples with a fixed input delay. The four groups are
independent of each other and of the bunch clock in phase, but not in frequency.

A word is 4 bits, the unit in which the receiver's deserializer delivers the stream on its
120 MHz clock. Word ``k`` holds frame bits ``287 - 4k`` to ``284 - 4k``, and its most
significant bit is the first on the wire.

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no
reflection and no final inversion, fed most significant bit first. Over the ASCII string
``123456789`` it gives 0x29B1.

Lock and loss
~~~~~~~~~~~~~

There is no idle word, so the receiver aligns on the header. A frame is good when its marker,
its link number and its CRC all match.

- A link in hunt tries each of the 72 word positions once at its bit alignment and then moves
  the alignment (ALIGNWD) by one bit.
- A marker and link number found in hunt start a frame. When that frame fails before lock, the
  hunt goes on with the next word position, and the failed position is not tried again before
  the alignment moves.
- After three good frames in a row at one alignment the link is locked.
- A locked link that sees three frames in a row with a bad marker or link number returns to
  hunt. A CRC error alone never unlocks a link.
- A link returns to hunt, and relocks by itself, when its receive group is reset or its
  forwarded clock stops and comes back. No board reset is needed.
- A locked link is read again from its next frame that starts inside the skew window, whatever
  its earlier frames did. After the frames are aligned, every locked link is read from the
  second aligned frame on.

Hunting takes at most four passes of 76 words, one per bit offset, and each false marker match
that it finds in tower data adds exactly one frame. Locking takes 213 words from the find. A
link is therefore up again within twelve frames (864 words, 7.2 us) of its clock and data
returning when its tower data give at most four false finds, which is the window that the
testbench allows. Each further false find adds one frame. Data that return on a running clock
can meet the hunt in the middle of a pass, which costs up to one pass more, so there the
window holds three false finds.

Row status
~~~~~~~~~~

Each event gives each row one of the following states. The proc side decides it from the words
that arrive by cycle 81.

.. list-table:: Row states
   :header-rows: 1

   * - State
     - Condition
     - Towers seen by the seed finder
     - Towers in the store and the readout
   * - good
     - link locked and aligned, header matches, CRC matches
     - as received
     - as received
   * - down
     - link not locked or not aligned at cycle 9, or link disabled
     - zero
     - zero
   * - header
     - marker, link number or bunch count bits differ from the expected ones
     - zero
     - zero
   * - crc
     - header good, CRC differs
     - as received
     - zero
   * - cut
     - a word of the frame did not arrive by its cycle (clock or FIFO stopped)
     - as received up to the first missing word, zero after it
     - zero

Rows in state ``down`` or ``header`` are known before the first tower (cycle 13), so they are
zeroed at the input. Rows in state ``crc`` or ``cut`` are known only at cycle 81. They are
called late-failed rows. A row that is not good is called a failed row. Every failed row is
zeroed for the disc sums, the coverage sums, the density and the readout, and sets its bit in
the event's row error mask. A missing word reads as zero.

The expected bunch count bits are the low 5 bits of the event's bunch crossing number (see the
event scheduler). The marker check and the link number check use the same header.

Timing line and event scheduler
-------------------------------

Timing line
~~~~~~~~~~~

The timing pair carries two bits per crossing at 80 Mb/s, sampled on both edges of the bunch
clock. The bit in the first half of a crossing is the accept channel (1 means a level-1 accept
for that crossing). The bit in the second half is the broadcast channel, a serial line that
idles at 1.

A broadcast message is 12 bits long, one per crossing: a start bit 0, a 2-bit command, 8 data
bits and an odd parity bit over command and data, each field most significant bit first.

.. list-table:: Broadcast commands
   :header-rows: 1

   * - Command
     - Name
     - Action
   * - 00
     - BCR
     - the bunch counter is ``BCR_VALUE`` (default 0) in the crossing after the parity bit
   * - 01
     - ECR
     - event-counter reset (see the accept pipeline)
   * - 10
     - trigger type
     - data is the trigger type of the oldest accept whose type has not arrived (see Trigger
       type)
   * - 11
     - reserved
     - ignored and counted

A message with a parity error is ignored and counted. Data bits are ignored for BCR and ECR.

Bunch counter and event frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bunch counter counts crossings from 0 to 3563 and wraps. The event frames are aligned once,
at the first BCR after the proc domain leaves reset: the first frame starts at the first
crossing, from the one in which the BCR takes effect on, whose bunch count is congruent to
``FRAME_PHASE`` (default 0) modulo 24. From there frames follow every 24 crossings, free running. The BCR reaches the proc domain a
few crossings after it arrives, so the first frame only starts the schedule and gives no record.
Records start with the second frame. Later BCRs reset the bunch
counter only. Because an orbit of 3564 crossings is not a multiple of 24, a frame's bunch count
moves by 12 from one orbit to the next, which is expected.

The event's bunch crossing number (BCN) is the bunch count at its frame start. Its low 5 bits
are the expected bunch count bits of the link headers, and all 12 bits go into the record
header. The proc cycle counter ``event_tick`` is 0 in the first proc cycle of a frame's first
crossing. No record is sent for a frame that starts before the alignment.

Jet algorithm
-------------

The algorithm works on the towers of one event, ``ET[eta][phi]``, eta 0 to 19 and phi 0 to 31.
Phi wraps around, eta does not. The seed finder sees the towers as streamed (late-failed rows
as received). The gather, the coverage and the density see the stored towers, in which every
failed row is zero.

Block sums and seed keys
~~~~~~~~~~~~~~~~~~~~~~~~

The block sum ``B[eta][phi]`` is the sum of the 3x3 towers centred on the tower, with phi taken
modulo 32 and rows outside 0 to 19 left out. It fits in 12 bits (at most 9 x 255 = 2295).

The seed key is ``K = B * 256 + ET``, a 20-bit value. A lone tower therefore makes a plateau of
equal block sums, but its own ET breaks the tie and it seeds on itself.

Local maxima
~~~~~~~~~~~~

A tower is compared with each of its up to eight neighbours (eta clipped, phi wrapped). Across
eta, including the diagonals, its key must be greater than or equal to the key of a neighbour in
the next row up (higher eta) and strictly greater than the key of a neighbour in the row below.
Along phi the rule runs around the ring: the key must be greater than or equal to that of the
next tower in phi (phi + 1 modulo 32) and strictly greater than that of the previous one. When
every key of the row is equal, phi 0 compares greater-or-equal with phi 31 instead, because the
circular rule would otherwise leave a closed ring without a maximum. The row test needs no extra
comparator, since the 32 phi comparisons of a row all pass exactly when its keys are equal.

Of two neighbours with equal keys at most one can be a maximum. A plateau of equal keys whose
towers all touch each other gives one seed, and so do a rectangle, a row that closes around phi,
a uniform event and a plateau that crosses from phi 31 to phi 0. A plateau with a concave outline
(for example a V of three towers whose ends do not touch) can give two seeds, because no rule on
a 3x3 window can see its far end.

A local maximum passes the threshold when its block sum is at least the seed threshold
(register ``SEED_THRESHOLD``, default 16).

Candidate list and seeds
~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are taken in list order: by block sum ``B``, highest first, and equal block sums in
evaluation order. The evaluation order takes the columns in the order 2, 3, ..., 31, 0, 1 (the
order in which the streaming finder completes them), and within a column the rows by eta,
lowest first. The full key ``K`` decides only the local maxima.

The event is divided into 40 blocks of 4 by 4 towers. A block spans four consecutive columns of
the evaluation order (2 to 5, 6 to 9, ..., 26 to 29, and 30, 31, 0, 1) and four rows (0 to 3, 4
to 7, ..., 16 to 19). Of the local maxima that pass the threshold in one block, only the first
in list order is a candidate. An event therefore has at most 40 candidates. The candidate list
holds the first 16 candidates in list order.

Two maxima of one block are at most three towers apart in eta and in phi, inside the disc
radius of five, and their discs share 38 to 61 of their 81 towers. We keep one seed for such a
pair, as a large-radius jet would. The rule is tied to the block grid, so two maxima as close
as that in neighbouring blocks both stay candidates, and whether two close jets give one seed
or two depends on where the block borders fall.

At cycle 81 every candidate in a late-failed row, or in a row directly next to one (eta
distance 1), is dropped from the list. The seeds are the first twelve remaining candidates, in
list order. This order is the seed order used by the coverage and by the tie rule of the rank.
An event has between 0 and 12 seeds. The flag ``seed_overflow`` is set when the event had more
than twelve candidates before the drop, so it can be set in an event that has fewer than twelve
seeds after the drop.

Zeroing a row can only lower the block sums of its direct neighbours, so a candidate two or
more rows from a late-failed row keeps its key and stays a maximum in the zeroed event. Candidates
next to the failed row can change either way and are dropped. The zeroed event can still have
seeds that the stream did not find, next to the failed row and two rows from it, where the lowered
neighbours no longer hide a maximum, and in a block whose first candidate is dropped, where
another maximum of the block, up to four rows from the failed row, would be the zeroed event's
candidate. This falls short of the requirement that a CRC error zeroes
the row for every purpose and is listed as a known deviation (see Known deviations).

Disc and area
~~~~~~~~~~~~~

The disc of a seed at ``(e, p)`` is every tower with ``d_eta^2 + d_phi^2 <= 25``, phi wrapped and
rows outside 0 to 19 left out. A full disc holds 81 towers. Its row half-widths are 5, 4, 4, 4,
3 and 0 for ``|d_eta|`` of 0 to 5.

The area ``A`` is the number of disc towers inside the eta range and depends only on the seed
row. Failed rows do not reduce it.

.. list-table:: Area classes
   :header-rows: 1

   * - Seed eta
     - Area class
     - Area ``A``
   * - 0, 19
     - 0
     - 46
   * - 1, 18
     - 1
     - 55
   * - 2, 17
     - 2
     - 64
   * - 3, 16
     - 3
     - 73
   * - 4, 15
     - 4
     - 80
   * - 5 to 14
     - 5
     - 81

A jet is clipped when its area class is below 5.

Disc sum and saturation
~~~~~~~~~~~~~~~~~~~~~~~

The disc sum ``E`` is the sum of the stored towers in the disc (failed rows are zero). It fits
in 15 bits (at most 81 x 255 = 20655). A jet is saturated when any stored tower of its disc is
255.

Coverage and density
~~~~~~~~~~~~~~~~~~~~

A tower is covered when it lies in the disc of at least one seed. The uncovered count ``n`` is
the number of towers in good rows that are not covered (0 to 640). The uncovered sum ``U`` is
the sum of their ET (at most 163,200, 18 bits). Both depend only on the seeds and on which rows
are good.

The density ``rho`` is an unsigned 14-bit value in units of 1/64 count (Q8.6). It is computed
with a reciprocal table:

- For ``n >= 1``, ``s = floor(log2(n))`` and ``R[n] = floor((2^(17 + s) + floor(n / 2)) / n)``,
  an 18-bit value between 65,664 and 131,072. ``R[0] = 0``.
- ``rho = min(16383, (U * R[n] + 2^(10 + s)) >> (11 + s))``, and ``rho = 0`` when ``n = 0``.

The result is within 0.62 of ``64 U / n``. The table has 641 entries and lives in one block RAM.

Subtraction
~~~~~~~~~~~

For a jet with disc sum ``E`` and area ``A`` the subtracted ET is

``E_sub = max(0, E - ((rho * A + 32) >> 6))``

which fits in 15 bits. The product ``rho * A`` is exact (at most 21 bits). A saturated jet is
not subtracted and reports full scale, ``E_sub = 32767``.

Rank
~~~~

The rank key of a jet is its ``E_sub``. The rank of jet ``j`` is the number of jets with a
larger key plus the number of jets earlier in seed order with an equal key. Ranks of the seeds
are therefore 0 to ``count - 1`` and distinct. Empty slots follow the jets.

Output record
-------------

The record leaves on ten lanes at 480 Mb/s, which carry 40 bits in every cycle of the lanes'
120 MHz clock. One such cycle is a tick. In release 1 the lane clock is the proc clock. Lane ``l`` carries bits ``4l + 3`` to ``4l`` of the 40-bit tick word,
bit ``4l + 3`` first. The two forwarded clocks run at 240 MHz with their edges on the bit
boundaries (pattern 1010 per tick). Lanes 0 to 4 and clock 0 form output group 0, lanes 5 to 9
and clock 1 group 1.

A record has ten ticks, a header tick and nine payload ticks. Between records every tick is
the idle word 0xCCCCCCCCCC, so every lane repeats ``1100`` and a receiver can find the nibble
boundary on idle.

.. list-table:: Header tick
   :header-rows: 1

   * - Bits
     - Field
   * - 39 to 32
     - marker 0xF0
   * - 31 to 20
     - bunch crossing number of the event (12 bits)
   * - 19 to 6
     - density ``rho`` (Q8.6)
   * - 5
     - link error (at least one failed row)
   * - 4
     - BUSY was asserted in cycle 9 of the event
   * - 3
     - ``seed_overflow``
   * - 2
     - ``n = 0`` (density forced to zero)
   * - 1 to 0
     - event sequence, the low 2 bits of the board's event count since the alignment, in
       which the alignment frame is event 0, so the first record carries 1

The payload is 360 bits, sent in ticks 1 to 9, bits 359 to 320 in tick 1 and bits 39 to 0 in
tick 9. Jet slot ``i`` (0 to 11) holds the jet of rank ``i`` in bits ``359 - 28i`` to
``332 - 28i``. Bits 23 to 16 are zero and bits 15 to 0 are the CRC-16 of the links (section
Tower links) over header bits 39 to 0 followed by payload bits 359 to 16, most significant bit
first.

.. list-table:: Jet word (28 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 27
     - valid
   * - 26
     - saturated
   * - 25
     - clipped at an eta edge (area class below 5)
   * - 24 to 20
     - seed eta
   * - 19 to 15
     - seed phi
   * - 14 to 0
     - ``E_sub``

The jet's area is given by its seed eta through the table of area classes (section Disc and
area), so the record carries it as the eta and sends no area field. An explicit 3-bit area
class per jet would take 36 more bits, 388 of payload, which needs an eleventh tick. Ten ticks
leave the second release one more transmit cycle for the record (see Second release).

An empty slot is all zeros.

Known deviations
----------------

CRC errors found after the seed search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is that a CRC error zeroes the row for every purpose, seeds included. The
verdict arrives at cycle 81, four words after the row's last tower, when the seed finder has
already used the row. Repeating the seed search for the rows within reach of a failed row would
need either the store's read ports, which the gather holds from cycle 83, or a second copy of
the block sums with row multiplexers (5,000 to 10,000 LUTs), and six to ten more cycles. A
whole receive group lost in mid-frame puts nine rows within reach, which takes more than the
release-1 margin, and any such repeat exceeds the release-2 budget.

We therefore drop the candidates in and next to a late-failed row and refill from the candidate
list. Every candidate kept is still a local maximum of the zeroed event, but it can fall out of
the zeroed event's first twelve when the zeroed row creates a new seed with a larger key. The
record can therefore differ from that of the zeroed event in five ways: a seed that the zeroed
event has within two rows of the failed row is missing, a seed of the zeroed event is missing
because it shares its block with a dropped candidate (up to four rows from the failed row), a
kept candidate is a seed that the
zeroed event pushes out of its twelve, a seed that the zeroed event has elsewhere is missing because the
corrupted row pushed it out of the 16-entry list, and the disc sums, coverage and density follow
from the changed seed set. The model measures how often the record differs from a run on the
zeroed event.

Area in the record
~~~~~~~~~~~~~~~~~~

The requirement gives every jet of the record a position, an area and flags. The record carries
the area as the seed eta, from which the table of area classes gives it, and has no separate
area field. A 3-bit area class per jet takes 36 bits, so the payload would need 388 bits and an
eleventh tick. That tick costs 8.3 ns on every record tick of the second release, whose
smallest margin is then below the 10 ns that we keep (see Second release). The receiver must
therefore take the area from the eta field, as the interface description states in its
section on the output lanes.

Reference model and test vectors
--------------------------------

The model in ``model/`` is written in Python with NumPy and defines every number of this
document. Each unit has its own entry point, so a unit can be compared alone.

.. list-table:: Model entry points (module ``jfmodel``)
   :header-rows: 1

   * - Function
     - Returns
   * - ``crc16(bits)``
     - CRC-16 of a sequence of bits, first bit first
   * - ``link_frame(link, bcn, towers)``
     - the 288-bit frame as an integer
   * - ``block_sums(et)``
     - ``B``, a (20, 32) array
   * - ``seed_keys(et)``
     - ``K``, a (20, 32) array
   * - ``local_maxima(et)``
     - boolean (20, 32) array
   * - ``candidate_list(et, threshold)``
     - list of (eta, phi, key), at most 16, in list order, and the candidate count
   * - ``select_seeds(candidates, late_failed_rows)``
     - list of (eta, phi), at most 12, in seed order
   * - ``disc_mask(eta, phi)``
     - boolean (20, 32) array
   * - ``area_class(eta)``, ``area(eta)``
     - 0 to 5, and 46 to 81
   * - ``disc_sums(stored_et, seeds)``
     - list of (E, saturated)
   * - ``uncovered(stored_et, seeds, good_rows)``
     - (n, U)
   * - ``reciprocal(n)``
     - ``R[n]``
   * - ``density(n, U)``
     - ``rho``
   * - ``subtract(E, saturated, area, rho)``
     - ``E_sub``
   * - ``ranks(keys)``
     - list of ranks
   * - ``record_ticks(result)``
     - ten 40-bit integers
   * - ``process_event(event)``
     - all of the above for one event

Case files
~~~~~~~~~~

A case file (``tests/cases/*.case``) describes a sequence of events as text. Blank lines and
text after ``#`` are ignored. Tower values and XOR masks are hexadecimal, all other numbers
decimal.

.. list-table:: Case file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``config NAME VALUE``
     - a register setting for the whole case (for example ``config SEED_THRESHOLD 16``)
   * - ``first_bcn N``
     - the BCN of the first event (default 0), the next ones follow every 24 crossings
   * - ``event``
     - starts an event, all towers zero
   * - ``row R V0 V1 ... V31``
     - the 32 towers of row ``R`` in hexadecimal
   * - ``tower R P V``
     - one tower
   * - ``fault R down``, ``fault R header``
     - row ``R`` of this event is in that state
   * - ``fault R crc P X``
     - tower ``P`` of row ``R`` is sent XORed with ``X``, with the CRC of the original frame
   * - ``fault R cut W``
     - row ``R`` stops after word ``W - 1``, ``W`` from 1 to 71
   * - ``end``
     - ends the event

A header fault sends the bunch count bits plus one (modulo 32) with a CRC over the frame as sent.
When several faults name one row, down wins over header, header over cut and cut over crc. The
faults are applied to the frame first, and the state follows from what arrives: a cut inside the
header leaves zeros in the missing words, so it can hide a header fault, and the row is then cut.

Vector files
~~~~~~~~~~~~

The model turns a case file into a vector file (``build/vectors/*.vec``, generated, never
committed). It holds one line per item, a tag letter first, numbers in hexadecimal, so that a
Verilog testbench reads it with ``$fscanf``.

.. list-table:: Vector file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``C NAME value``
     - a register setting of the case, before the first event
   * - ``E i bcn``
     - start of event ``i`` with its 12-bit BCN
   * - ``L r state cut frame``
     - the frame of link ``r`` as sent (288 bits, faults applied), ``state`` 0 good, 1 down,
       2 header, 3 crc, 4 cut, and the cut word (0 when not cut)
   * - ``R t word``
     - expected record tick ``t`` (0 to 9)
   * - ``J i eta phi E sat Esub rank``
     - expected jet ``i`` in seed order
   * - ``D n U rho``
     - expected density figures
   * - ``Z``
     - end of event

Accept pipeline
---------------

Accepts and event numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every accept bit on the timing line is a level-1 accept of the central trigger, for an event of
this board or of one of the other 23 boards. The board numbers all of them. The 24-bit L1ID of
an accept is the number of accepts since the last ECR, so the first accept after an ECR has
L1ID 0. The 8-bit ECRID counts the ECRs since the proc domain left reset and wraps. Together
they form the 32-bit event number of the fragment header.

An accept in the crossing whose bunch count is ``c`` selects the bunch crossing
``(c - ACCEPT_LATENCY) mod 3564``. It is an own accept when this board processed an event with
that BCN, which holds only for frame starts after the alignment. Only own accepts are read out.
The event ring spans 384 crossings, far less than an orbit, so a BCN names at most one event in
it.

An own accept is not taken, and is counted in ``OWN_ACCEPT_IGNORED``, when readout is disabled
(``READOUT_MODE`` bit 0), when the L1ID is not valid (see Event-counter reset), or when its
event was already taken by an earlier accept. The last case needs a change of
``ACCEPT_LATENCY`` while accepts are arriving.

Event ring and event buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every event of this board is written into the event ring, accepted or not. A ring slot holds
the 72 words of all twenty links as received (``link_word`` of cycles 9 to 80, a missing word
reads as zero), the ten record ticks and an event entry with ``row_good``, ``n`` and
``seed_overflow``. Word ``k`` is taken in cycle ``9 + k`` of its event and the record ticks in
cycles 108 to 117, as they enter the transmit output register. The event entry is taken with
tick 0 and is stored in the upper bits of its word (``row_good`` in bits 59 to 40, ``n`` in 69
to 60, ``seed_overflow`` in 70). The ring writes each word one cycle after it is taken, so the
record is complete in the ring in cycle 118. The slot of an event is its event count since the
alignment modulo 16.

An own accept copies its event unchanged from the ring into a free slot of the event buffer.
The frame words move one ring address (80 bits) per cycle, which is the input rate of the
links, so they take 72 cycles. The record ticks and the event entry move through their own
memory in the same cycles. A copy starts in the first cycle in which all of the following hold:

- the accept has reached proc
- the record of the event is complete in the ring (cycle 118 of the event)
- the previous copy has ended
- the event buffer has a free slot

Copies run in accept order. A copy that cannot start by cycle 1152 of its event, the first
cycle of the event that reuses its ring slot, never starts. Its event takes no buffer slot and
its fragment reports a buffer overflow.

The fragment builder reads the event buffer in accept order, one fragment at a time. Zero
suppression and the fragment format are applied on this read and never on the copy, so the
time that a copy takes does not depend on the data. The builder frees a buffer slot when the
last word of its fragment is committed to the fragment FIFO.

.. list-table:: Accept pipeline memories
   :header-rows: 1

   * - Memory
     - Shape
     - DP16KD blocks
   * - Event ring, frame words
     - 16 slots of 128 addresses (72 used), 81 bits, 2048 x 9 mode
     - 9
   * - Event ring, record ticks and event entry
     - 16 slots of 32 addresses (10 used), 72 bits, 512 x 36 mode
     - 2
   * - Event buffer, frame words
     - as the ring
     - 9
   * - Event buffer, record ticks and event entry
     - as the ring
     - 2
   * - Fragment FIFO
     - 2048 words of 36 bits, 512 x 36 mode
     - 4
   * - Own flags of the accepts (see Trigger type)
     - 16,384 accepts of one bit, 16384 x 1 mode
     - 1
   * - Total
     -
     - 27

Sizes and the worst case
~~~~~~~~~~~~~~~~~~~~~~~~

The ring depth follows from the longest accept latency:

- The accept of the event with BCN ``b`` at 256 crossings is on the line in crossing
  ``b + 256``. Timing capture takes two crossings and the proc capture less than one, so the
  accept reaches proc by cycle ``3 x 256 + 9 = 777`` of the event and its copy ends by cycle
  849.
- The event 16 frames later writes the same slot from cycle ``16 x 72 + 9 = 1161``. A copy
  that starts by cycle 1152 reads every word at least 9 cycles before it is overwritten, since
  the copy and the new event advance through the slot at the same rate.
- Twelve slots (864 cycles) would be enough. We use sixteen, a power of two, which cover 384
  crossings and leave 375 cycles between the copy start at the longest latency and the limit
  of cycle 1152.

Own accepts on consecutive events at a fixed latency arrive 72 cycles apart, and each copy
lasts 72 cycles, so copies never wait for each other. They can wait only for a buffer slot.

The worst case for the readout is zero suppression that enlarges the event. With all 640
towers non-zero a zero-suppressed fragment has 350 words (see Readout fragment), against 210 in
raw mode. The builder writes it in 351 cycles (2.9 us) with its length word, as long as the
fragment FIFO has room, and the FIFO holds five such fragments. Ethernet sends it as a
datagram of 1,470 bytes on the wire (preamble, headers, fragment number, fragment, FCS and
gap), which takes 11.76 us. With own accepts on consecutive events, one every 0.6 us:

- the event count reaches the default ``BUSY_EVENTS`` after about ten events (6 us), since
  about two fragments are built meanwhile
- the sixteen buffer slots are full after about twenty events (12 us)
- the FIFO is full after about 22 us, and from then on a slot frees only every 11.76 us
  (1,411 cycles)
- an own accept at the longest latency can wait for a slot only 375 cycles, so it then
  overflows and its fragment carries the overflow flag

Throughout, every copy lasts 72 cycles and starts no later than cycle 1152, so no ring word is
read after it has been rewritten, whatever the data and the Ethernet rate. The content of an
event decides only how long it stays in the buffer, and the buffer's occupancy counts toward
BUSY.

Trigger type
~~~~~~~~~~~~

Trigger type messages come in accept order. The ``i``-th trigger type message after an ECR,
counting from 0, is the type of the accept with L1ID ``i``. An own accept uses its type when
the parity bit of the type message arrives no later than ``TTYPE_TIMEOUT`` crossings after the
crossing of the accept. Otherwise its fragment carries ``TTYPE_DEFAULT`` and sets the trigger
type timeout bit in the status word and the sub-status word.

- A type message that arrives after its accept's timeout is dropped and counted in
  ``TTYPE_LATE_COUNT``, whether or not the fragment has been built. A type message whose own
  event was cleared by an ECR is dropped and counted there as well.
- A type message for which no accept is waiting (its number is at or above the number of
  accepts since the ECR) is dropped and counted in ``TTYPE_SPARE_COUNT``. A spare message takes
  no number.
- A type message of a foreign accept is consumed and not used.

``TTYPE_TIMEOUT`` defaults to 512 crossings (12.8 us). A message takes 12 crossings, and the
broadcast channel also carries a BCR every orbit and the ECRs, so in a burst of accepts the
type of the ``k``-th accept can arrive up to ``12 k + 24`` crossings after the first accept of
the burst. The default covers a burst of 40 accepts on consecutive crossings. The worst case
that the readout driver introduction sets for BUSY (Generation of ROD-Busy), eight accepts five
crossings apart, has all its types within 120 crossings. A longer timeout only keeps an event
longer in the buffer, where it counts toward BUSY.

A type message lost on the line (a parity error, or a bunch domain reset) shifts the matching
by one until the next ECR, and every later own fragment carries the type of the accept after
its own. The board cannot see this, because the message carries no event number. The next ECR
ends it.

The type of an own accept is settled when its message arrives or its timeout passes, whichever
comes first, and a settled type holds nothing that a later accept needs. However many messages
are lost or never sent, every own accept is taken under the rules of Accepts and event
numbers. To tell the late message of an own accept from the message of a foreign one, the
board keeps one flag per accept, set when the accept was own and taken, for the last 16,384
accepts of the period (one block RAM in 16384 x 1 mode). A message numbered ``i`` finds no flag
when more than 16,384 accepts of the period have L1ID ``i`` or above. Unless it goes to an own
accept still waiting for its type, such a message is counted in ``TTYPE_LATE_COUNT``, whether
its accept was own or foreign, as the messages owed at an ECR are. It happens only after some
16,000 messages have been lost in one ECR period. A flag for every L1ID of a period would take 2^24 bits
(16.8 Mbit), four and a half times the 3.74 Mbit of block RAM in the device (208 blocks of
18 kbit).

Event-counter reset
~~~~~~~~~~~~~~~~~~~

An ECR takes effect in the crossing after its parity bit. Following the readout driver
introduction (Event Counter Reset), it does three things:

- The L1ID returns to 0 for the next accept and the ECRID increments. The orbit count of the
  fragment header returns to 0.
- Every own event accepted before the ECR that is not yet committed to the fragment FIFO is
  discarded. This covers accepts that wait for their copy, a copy in progress, the events in
  the buffer and the fragment being written, whose words are dropped on the write side (see
  Fragment FIFO). Committed fragments are sent as usual. A fragment whose commit falls in the
  proc cycle in which the ECR takes effect is not committed and is discarded too.
  ``ECR_DISCARD_COUNT`` counts the discarded events.
- The type messages still owed to accepts before the ECR (their number minus the type
  messages of the old period) are taken as they arrive, dropped and counted in
  ``TTYPE_LATE_COUNT``. Owed types that have not arrived ``TTYPE_TIMEOUT`` crossings after the
  ECR are written off and counted in ``TTYPE_LOST_COUNT``. Types still owed at a later ECR stay
  owed, and every ECR moves the write-off of all owed types to ``TTYPE_TIMEOUT`` crossings after
  it.

A reset of the proc or bunch domain makes the L1ID invalid, because accepts may have been
lost. The first ECR after the next BCR makes it valid again. Until then no own accept is taken
and BUSY is held.

BUSY
----

BUSY (``busy_p``, high when the pair reads 1) asks the central trigger to hold accepts. It is
one register in proc that drives the pad directly. Its asynchronous set is the OR of the proc
reset and the reset of the fragment FIFO's write side. Both are flip-flops set asynchronously
themselves, the proc reset by the main PLL lock and ``RESET`` bit 1, the write side by the eth
reset through a reset synchronizer, so BUSY holds without any clock. The register also starts
set at configuration. The flags, the thresholds and the L1ID validity are synchronous in proc,
and BUSY in a cycle follows the flags of the cycle before. Its value in cycle 9 of an event (``event_tick`` 9, when
the scheduler has published the event's BCN) is the BUSY bit of that event's record header.

BUSY watches two counts:

- ``E``, the own events taken and not yet committed, whether they wait for their copy, sit in
  the buffer or are being built
- ``W``, the words of the fragment FIFO as proc sees them, every word written (committed or
  not) less the eth read pointer as synchronized into proc

The event flag is set while ``E >= BUSY_EVENTS`` and has no hysteresis, because ``E`` changes
only at accepts and at fragment commits, a few times per event at most. The word flag is set
when ``W >= BUSY_WORDS_ON`` and cleared when ``W`` is below both ``BUSY_WORDS_ON`` and
``BUSY_WORDS_OFF``. It has two levels because ``W`` falls by one word every 32 ns while
Ethernet sends. BUSY is asserted while either flag is set or a forcing cause holds.

The default of ``BUSY_EVENTS`` leaves half of the sixteen buffer slots free when BUSY rises,
which covers eight own accepts, or 192 crossings of consecutive own events, while the central
trigger reacts. ``BUSY_WORDS_ON`` by default leaves room for almost three fragments of the
largest size in the FIFO.

BUSY is forced, whatever the counts:

- while the proc domain is in reset, which includes every unlock of the main PLL
- while the fragment FIFO is in reset (the eth domain is in reset), because no fragment can
  leave
- from a reset of the proc or bunch domain until a BCR has set the bunch counter again (and
  aligned the frames, after a proc reset) and an ECR has followed it, because accepts may have
  been lost and the L1ID no longer matches the other boards

The thresholds are settings, so a new value applies at the next ``event_tick`` 0. Changing a
threshold never sets or clears a flag directly. In the first cycle with the new value the flags
are evaluated against it like in any other cycle. Raising ``BUSY_EVENTS`` above ``E`` clears
the event flag in that cycle. Lowering ``BUSY_WORDS_OFF`` while the word flag is set keeps it
set until ``W`` falls below the new level.

Readout fragment
----------------

A fragment has the header and
trailer fields of the ROD fragment in the readout driver introduction (Generation of S-Link
fragments, ROD format User Header, Example S-Link data format). The BOF and EOF control words
belong to S-Link and are not sent. Every word is 32 bits. The model produces the fragment of
every own accept word for word.

.. list-table:: Fragment word order
   :header-rows: 1

   * - Words
     - Content
   * - 9
     - ROD header
   * - 1
     - user header
   * - 1
     - sub-block header
   * - 0 to 320, or 180
     - tower pair words (zero-suppressed mode), or the link frames (raw mode)
   * - 0 to 12
     - jet words, in rank order, at most ``JET_CAP``
   * - 1
     - density word
   * - 0 or 1
     - sub-status word, only when the event has an error
   * - 2
     - status words 1 and 2
   * - 3
     - trailer

A fragment therefore has ``17 + T + J + S`` words, where ``T`` is the number of tower pair
words or 180, ``J`` the number of jet words and ``S`` the sub-status word. The largest is 350
words (zero-suppressed, all 640 towers non-zero, twelve jets, an error), the largest in raw
mode 210. An event lost to a buffer overflow has no tower, raw, jet or density words, and its
fragment is the header, the user header, the sub-block header, the sub-status word, the status
words and the trailer (17 words).

The readout mode, ``JET_CAP``, ``SOURCE_ID`` and ``RUN_NUMBER`` of a fragment are the values
in effect in the cycle in which its accept was taken.

Header and trailer
~~~~~~~~~~~~~~~~~~

.. list-table:: ROD header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31 to 0
     - start-of-header marker 0xEE1234EE
   * - 1
     - 31 to 0
     - header size, 9
   * - 2
     - 31 to 16
     - major format version 0x0300
   * -
     - 15 to 0
     - minor format version 0x0000
   * - 3
     - 31 to 24
     - reserved, 0
   * -
     - 23 to 16
     - sub-detector identifier, ``SOURCE_ID`` bits 23 to 16
   * -
     - 15 to 0
     - module identifier, ``geo_addr`` zero-extended, or ``SOURCE_ID`` bits 15 to 0 when
       ``SOURCE_ID`` bit 31 is set
   * - 4
     - 31 to 24
     - run type, ``RUN_NUMBER`` bits 31 to 24
   * -
     - 23 to 0
     - run number, ``RUN_NUMBER`` bits 23 to 0
   * - 5
     - 31 to 24
     - ECRID
   * -
     - 23 to 0
     - L1ID
   * - 6
     - 31 to 12
     - 0
   * -
     - 11 to 0
     - BCID, the BCN of the event
   * - 7
     - 31 to 8
     - 0
   * -
     - 7 to 0
     - level-1 trigger type
   * - 8
     - 31 to 16
     - orbit count, the BCRs since the last ECR, wrapping
   * -
     - 15 to 4
     - event sequence, the low 12 bits of the board's event count since the alignment, in
       which the alignment frame is event 0, so the first record carries 1 (the record
       carries the low 2 bits)
   * -
     - 3 to 0
     - detector event type, 0 zero-suppressed, 1 raw, 2 buffer overflow

.. list-table:: Status words and trailer
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - status 1
     - 0
     - at least one failed row (the record's link error)
   * -
     - 1
     - trigger type timeout, ``TTYPE_DEFAULT`` used
   * -
     - 2
     - buffer overflow, event data lost
   * -
     - 3
     - jet cap, the record held more jets than ``JET_CAP``
   * -
     - 4
     - ``seed_overflow``
   * -
     - 5
     - BUSY was asserted in cycle 9 of the event
   * -
     - 6
     - ``n = 0``
   * -
     - 31 to 7
     - 0
   * - status 2
     - 3 to 0
     - jets in the record (0 to 12)
   * -
     - 7 to 4
     - jet words written
   * -
     - 31 to 8
     - 0
   * - trailer 0
     - 31 to 0
     - number of status elements, 2
   * - trailer 1
     - 31 to 0
     - number of data elements, the words from the user header to the last word of the
       sub-block
   * - trailer 2
     - 31 to 0
     - status block position, 1 (data first)

For an event lost to a buffer overflow, bits 0 and 3 to 6 of status word 1 and all of status
word 2 are 0, because the record was not copied. In the sub-block header of an overflow
fragment the jet count is 0 and bit 24 gives the readout mode of the accept.

Payload words
~~~~~~~~~~~~~

The top four bits of every payload word except the raw frame words identify it, following the
sub-block layout of the readout driver introduction (Example S-Link data format).

.. list-table:: User header and sub-block header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - user header
     - 31 to 28
     - word identifier 0xF
   * -
     - 27 to 8
     - 0
   * -
     - 7 to 4
     - triggered slice, 0 (one slice per event)
   * -
     - 3 to 0
     - user header words including this one, 1
   * - sub-block header
     - 31 to 28
     - word identifier 0xC
   * -
     - 27 to 25
     - payload format version, 1
   * -
     - 24
     - 1 raw, 0 zero-suppressed
   * -
     - 23 to 22
     - 0
   * -
     - 21 to 16
     - ``geo_addr``
   * -
     - 15 to 12
     - jets in the record (0 to 12)
   * -
     - 11 to 0
     - BCN of the event

.. list-table:: Data words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - tower pair
     - 31 to 28
     - word identifier 0x4
   * -
     - 27 to 25
     - 0
   * -
     - 24 to 20
     - eta row
   * -
     - 19 to 16
     - phi pair index ``q`` (0 to 15)
   * -
     - 15 to 8
     - ET of tower ``(eta, 2q)``
   * -
     - 7 to 0
     - ET of tower ``(eta, 2q + 1)``
   * - jet
     - 31 to 28
     - word identifier 0x8
   * -
     - 27
     - 0
   * -
     - 26
     - saturated
   * -
     - 25
     - clipped
   * -
     - 24 to 20
     - seed eta
   * -
     - 19 to 15
     - seed phi
   * -
     - 14 to 0
     - ``E_sub``
   * - density
     - 31 to 28
     - word identifier 0xA
   * -
     - 27 to 24
     - 0
   * -
     - 23 to 14
     - uncovered count ``n``
   * -
     - 13 to 0
     - density ``rho``
   * - sub-status
     - 31 to 28
     - word identifier 0xD
   * -
     - 27 to 22
     - 0
   * -
     - 21
     - buffer overflow
   * -
     - 20
     - trigger type timeout
   * -
     - 19 to 0
     - failed-row mask, bit ``r`` set when row ``r`` was not good

Zero-suppressed mode uses the stored towers, in which every failed row is zero. A tower pair
word is written only when either of its towers is non-zero. The words follow the pair index
``q`` from 0 to 15 and, within one pair index, the eta row from 0 to 19, which is the order in
which the frame words leave the buffer.

Raw mode writes the twenty link frames as received, failed rows included, link 0 first. Frame
word ``j`` (0 to 8) of a link holds frame bits ``287 - 32 j`` to ``256 - 32 j``. Raw words
carry no identifier and are found by their position after the sub-block header.

Jet words follow the record's slots from slot 0, valid slots only. At most ``JET_CAP`` of them
are written, and status word 1 bit 3 is set when the record held more, as the readout driver
introduction sets a status bit at its RoI limit (RoI Data). The sub-status word is written when
any of its bits 21 to 0 is set.

Datagram
~~~~~~~~

One readout datagram carries one fragment. Its UDP payload is a 32-bit datagram number (the
readout datagrams sent since the eth domain left reset, first 0) followed by the fragment. All
words are sent most significant byte first. The largest payload is 1,404 bytes, so a datagram
always fits a 1,500-byte frame without IP fragmentation. The UDP checksum is sent as 0, which
IPv4 allows, and the frame's FCS protects the data.

Fragment FIFO
-------------

The fragment FIFO carries fragments from the builder in proc to the
readout sender in eth. Its memory is four DP16KD blocks with the write port on proc and the
read port on eth, and its pointers are 12-bit Gray counts (2048 words). A fragment takes one
length word (bits 15 to 0, the fragment's word count) followed by its words.

The builder writes the fragment's words after a reserved length word, then the length word,
and then commits the fragment by moving its committed end past it. The published write
pointer, the only one that eth sees, steps from its old value toward the committed end by one
word per proc cycle. A commit never moves it by more than one word at a time, because a Gray
count that jumps changes several bits at once and eth could sample a mix of the old and new
bits. A jump from word 0 to word 350 changes six bits, and a sample that caught only bit 8
would read word 511.

We publish by stepping rather than passing the end as a held bus with a request and
acknowledge handshake:

- the FIFO stays one Gray FIFO with one synchronizer per direction, built and checked like the
  tower FIFOs
- a handshake would add a 12-bit held bus, a request and acknowledge loop per fragment and a
  second pointer path, and the ECR rewind would depend on the state of that loop
- stepping costs at most 351 proc cycles (2.9 us) before eth sees a whole fragment, a quarter
  of the fragment's time on the wire, and the builder goes on writing the next fragment
  meanwhile

The read side reads the length word once the published pointer has passed it and starts the
datagram when the pointer has passed the fragment's last word, so a datagram never waits for a
word. It advances the read pointer by one word per word read. The builder stalls when a word
would fill the FIFO, counted from the read pointer synchronized into proc, and the event
buffer absorbs the wait. It writes up to one word per proc cycle, each as soon as it fits and
never waiting for room for the whole fragment, so a buffer slot is freed as soon as the last
word of its fragment fits.

An ECR drops the fragment being written by moving the builder's write position back to the
committed end. Those words were never published, so eth never sees them. An ECR in the cycle
of a commit wins over the commit. The committed end keeps its old value and the write position
returns to it, so that fragment is discarded. If each register took its own update, the write
position would fall behind the new committed end and the next fragment would overwrite the
one just committed.

An eth reset resets both sides, write side released first. The fragments in the FIFO are then
lost (sticky status bit 9), and the builder writes the fragment that was in progress again
from its buffer slot once the write side has left reset.

A proc reset resets the write side at once. The fragment in progress is lost with the event
buffer, and so are the committed fragments whose datagram has not been requested from the
transmitter, and a requested one while its request waits on a ``READOUT_PORT`` of 0. A
datagram that has been granted, or whose request waits with a port that is not 0, is sent to
its end, and the read side enters reset only when it ends. The
write side stays in reset until then and is released first as usual. While the read side
waits, it takes no new value of the write pointer and starts no datagram. If the read side
entered reset at once while the datagram went on, the datagram's read pointer would lie
outside the words that the write side holds, and the builder could overwrite words that the
datagram has still to send.

The rule that verification checks is that the published Gray pointer changes in at most one
bit per proc cycle, and that eth never reads past a committed end.

Register bus
------------

The register file and the sticky status live in the eth domain, which runs from the local oscillator, so
the configuration survives a loss of the bunch clock and the status stays readable.

Ethernet frames
~~~~~~~~~~~~~~~

The port runs 1000BASE-T full duplex through the RGMII PHY. A frame is taken when its FCS is
correct and it is addressed to the board's MAC address or to broadcast. Of those frames the
board keeps only ARP requests for its IP address, ICMP echo requests to its IP address and
IPv4 UDP datagrams to port 50000 (register requests).
An IPv4 header must have no options and no fragmentation, a correct header checksum and the
board's IP address. A UDP checksum is checked when it is not 0, and an ICMP checksum always.
Every other frame is dropped and counted in ``RX_DROP_COUNT``, and frames with a bad FCS or
length in ``RX_ERROR_COUNT``. A frame is taken into the receive buffer only when the buffer
has room for a frame of 1518 bytes when its start-of-frame delimiter arrives. A frame refused
for room is counted in ``RX_DROP_COUNT`` once the line is idle and the buffer has two free
entries.
Each echo request is answered by one echo reply with the request's identifier, sequence
number and data, at most 1472 data bytes. ARP replies, echo replies and register responses
leave from the MAC and IP address to which their request was sent. Register responses leave
from port 50000 to the address and port of the request, with UDP checksum 0, readout
datagrams from port 50001 to ``READOUT_MAC``, ``READOUT_IP`` and ``READOUT_PORT``. Every IPv4
header sent has identification 0, DF set and TTL 64.

Request and response
~~~~~~~~~~~~~~~~~~~~

All words are 32 bits, most significant byte first. A request holds a header word and 1 to 64
commands of four words each. A datagram of any other length, or with another header
identifier, is dropped without a response and counted in ``REQUEST_DROP_COUNT``.

.. list-table:: Request datagram
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31 to 16
     - identifier 0x4A46
   * -
     - 15 to 0
     - sequence number, chosen by the client
   * - ``1 + 4 i``
     - 31 to 24
     - opcode of command ``i``, 0x01 read, 0x02 write, 0x03 read-modify-write
   * -
     - 23 to 0
     - 0
   * - ``2 + 4 i``
     - 31 to 0
     - register address, a multiple of 4
   * - ``3 + 4 i``
     - 31 to 0
     - mask (read-modify-write only, otherwise ignored)
   * - ``4 + 4 i``
     - 31 to 0
     - data (write and read-modify-write, otherwise ignored)

A read-modify-write writes ``(old & ~mask) | (data & mask)`` in one step of the register file,
so no other request can come between its read and its write.

.. list-table:: Response datagram
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31 to 0
     - word 0 of the request, echoed
   * - ``1 + 2 i``
     - 31 to 24
     - opcode of command ``i``, echoed
   * -
     - 23 to 8
     - 0
   * -
     - 7 to 0
     - status of command ``i``
   * - ``2 + 2 i``
     - 31 to 0
     - the value read, the value after a write, or the value before a read-modify-write, and
       0 when the status is not 0

.. list-table:: Command status
   :header-rows: 1

   * - Status
     - Meaning
     - Effect of the command
   * - 0
     - done
     - as requested
   * - 1
     - the register's domain is in reset
     - none
   * - 2
     - no register at this address
     - none
   * - 3
     - write to a read-only register
     - none
   * - 4
     - value outside the register's range
     - none
   * - 5
     - flash controller busy
     - none
   * - 6
     - unknown opcode
     - none

When several status codes apply, the first of 6, 2, 3, 1, 5, 4 is given. An address that is not
a multiple of 4 or lies above 0xFFF answers status 2. A read-modify-write follows every rule of
a write.

A read-modify-write on a W1C register writes ``(old & ~mask) | (data & mask)`` as its clear
mask, so it clears every bit set in that value, also those outside the mask. A plain write is
the usual way to clear a W1C bit.

Ordering and retries
~~~~~~~~~~~~~~~~~~~~

- A request runs only after its whole frame has passed the FCS and header checks.
- Requests run in the order in which they arrived, except those that the sequence check
  drops, and each one's commands in their order in the datagram. A command completes before
  the next one starts, so a read after a write to the same register in one datagram returns
  the written value unless the hardware changed it in between.
- A counter clear (``COMMAND`` bit 0) completes only when a read can no longer return a count
  from before it (see Settings crossing), so a later read of a cleared counter returns only
  the counts made since the clear.
- A write to a setting completes when the register file holds it. The setting reaches its
  domain later (see Settings crossing).
- One response is sent per request that runs, after its last command, in request order.

The network can duplicate, delay and reorder datagrams. A copy that ran again would repeat a
counter clear, and a delayed read or an old write that ran after a later write would return
or restore a stale setting. The board therefore keeps the sequence number ``l`` of the last
request that ran. A request with number ``s`` runs when ``(s - l) mod 65536`` is 1 to 32768.
Otherwise (``s`` equal to ``l`` or 1 to 32767 behind it) the request is dropped without a
response and counted in ``REQUEST_DROP_COUNT``. The first request after the eth reset always
runs.

The comparison is made when the request is about to run, against ``l`` as updated by the
request that ran just before. A check on entry to the receive buffer would pass two requests
that arrive in reverse order before either has run, and they would then run out of order.

A client numbers its requests in order. A datagram delayed by 32768 or more requests would be
taken as new, and a copy delayed across an eth reset can run, because the reset loses ``l``.
The board keeps one number for all sources, so only one client may address it at a time, and
the requests of a second client run only when their numbers happen to lie ahead of ``l``.

A client retries only with a new number, so a retry runs whether or not the first send ran. A
client may therefore retry only requests whose commands have no side effects. Reads never have
side effects, and no register clears on read or steps an address on access. Writes to settings
are idempotent. The writes with side effects are these:

- ``COMMAND`` (counter clear, reboot)
- ``RESET`` (holds or releases a domain)
- ``STICKY`` and ``ROW_ERRORS`` (write 1 to clear, so a retry can clear a bit set in between)
- ``PHY_CONTROL`` and ``MDIO_ACCESS`` (start a PHY reset or a management frame)
- ``FLASH_COMMAND`` (starts a flash operation)
- any read-modify-write on the registers above

Register map
~~~~~~~~~~~~

Addresses are byte addresses. A register narrower than 32 bits reads 0 in its upper bits and
ignores them on a write. The domain column gives the domain whose reset makes the register
answer with status 1. Counters are 32 bits unless stated, wrap, and are cleared by
``COMMAND`` bit 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 22 6 12 7 7 38

   * - Address
     - Name
     - Bits
     - Reset value
     - Access
     - Domain
     - Content
   * - 0x000
     - ``BOARD_ID``
     - 32
     - 0x4A460001
     - RO
     - eth
     - bits 31 to 16 0x4A46, bits 15 to 0 firmware version
   * - 0x004
     - ``GEO_ADDR``
     - 6
     - pins
     - RO
     - eth
     - ``geo_addr`` as sampled when the eth reset ended
   * - 0x008
     - ``MAC_HIGH``
     - 16
     - 0
     - RW
     - eth
     - MAC override bits 47 to 32. A value with bit 8 set (a group address) answers status
       4.
   * - 0x00C
     - ``MAC_LOW``
     - 32
     - 0
     - RW
     - eth
     - MAC override bits 31 to 0. The override takes effect when this half is written, and an
       override whose 48 bits are all 0 means none.
   * - 0x010
     - ``IP_ADDRESS``
     - 32
     - 0
     - RW
     - eth
     - IP override, 0 means no override. An address in 0.0.0.0/8 other than 0, in
       127.0.0.0/8 or from 224.0.0.0 up answers status 4.
   * - 0x014
     - ``READOUT_MAC_HIGH``
     - 16
     - 0
     - RW
     - eth
     - destination MAC of readout datagrams, bits 47 to 32
   * - 0x018
     - ``READOUT_MAC_LOW``
     - 32
     - 0
     - RW
     - eth
     - destination MAC, bits 31 to 0
   * - 0x01C
     - ``READOUT_IP``
     - 32
     - 0
     - RW
     - eth
     - destination IP of readout datagrams
   * - 0x020
     - ``READOUT_PORT``
     - 16
     - 0
     - RW
     - eth
     - destination UDP port. While it is 0 no readout datagram is sent and fragments wait in
       the FIFO. The transmitter tests the port and takes it for a datagram in one cycle, the
       cycle before its grant, so no datagram leaves to port 0, and a write that takes effect
       after that cycle applies to the next datagram.
   * - 0x030
     - ``COMMAND``
     - 2
     - 0
     - WP
     - eth
     - bit 0 clears every counter of the domains not in reset, bit 1 reboots from flash.
       Reads 0.
   * - 0x034
     - ``RESET``
     - 8
     - 0
     - RW
     - eth
     - a 1 holds a domain in reset: bit 0 bunch, bit 1 proc, bit ``2 + g`` receive group
       ``g``, bit 6 eth_rx, bit 7 tx (release 2). Bit 6 clears itself when the request that
       set it has ended, so it resets eth_rx once. The other bits hold until written with 0.
   * - 0x038
     - ``PHY_CONTROL``
     - 1
     - 0
     - RW
     - eth
     - bit 0 resets the PHY once, after the request that set it
   * - 0x03C
     - ``MDIO_ACCESS``
     - 32
     - 0
     - RW
     - eth
     - a write starts a management frame: bit 28 write, bits 25 to 21 PHY address, bits 20 to
       16 PHY register, bits 15 to 0 write data. A read gives bit 31 busy and bits 15 to 0 the
       last data read.
   * - 0x100
     - ``SEED_THRESHOLD``
     - 12
     - 16
     - RW
     - eth
     - seed threshold on the block sum
   * - 0x104
     - ``FRAME_PHASE``
     - 5
     - 0
     - RW
     - eth
     - 0 to 23, used only when the frames align
   * - 0x108
     - ``BCR_VALUE``
     - 12
     - 0
     - RW
     - eth
     - 0 to 3563, bunch count loaded by a BCR
   * - 0x10C
     - ``LINK_ENABLE``
     - 20
     - 0xFFFFF
     - RW
     - eth
     - bit ``r`` enables link ``r``
   * - 0x110
     - ``ACCEPT_LATENCY``
     - 9
     - 100
     - RW
     - eth
     - 0 to 256 crossings
   * - 0x114
     - ``TTYPE_TIMEOUT``
     - 16
     - 512
     - RW
     - eth
     - crossings from an accept to the end of its trigger type
   * - 0x118
     - ``TTYPE_DEFAULT``
     - 8
     - 0x00
     - RW
     - eth
     - trigger type used after the timeout
   * - 0x11C
     - ``BUSY_EVENTS``
     - 5
     - 8
     - RW
     - eth
     - 1 to 16 events
   * - 0x120
     - ``BUSY_WORDS_ON``
     - 12
     - 1024
     - RW
     - eth
     - 1 to 2048 words
   * - 0x124
     - ``BUSY_WORDS_OFF``
     - 12
     - 512
     - RW
     - eth
     - 1 to 2048 words
   * - 0x128
     - ``JET_CAP``
     - 4
     - 12
     - RW
     - eth
     - 0 to 12 jet words per fragment
   * - 0x12C
     - ``READOUT_MODE``
     - 2
     - 0
     - RW
     - eth
     - bit 0 readout enabled, bit 1 raw mode
   * - 0x130
     - ``SOURCE_ID``
     - 32
     - 0
     - RW
     - eth
     - bit 31 module identifier from bits 15 to 0 instead of ``geo_addr``, bits 30 to 24 0,
       bits 23 to 16 sub-detector identifier, bits 15 to 0 module identifier override
   * - 0x134
     - ``RUN_NUMBER``
     - 32
     - 0
     - RW
     - eth
     - bits 31 to 24 run type, bits 23 to 0 run number
   * - 0x200
     - ``STATUS``
     - 15
     - 0
     - RO
     - eth
     - present state: bit 0 main PLL locked, 1 proc in reset, 2 bunch in reset, 3 frames
       aligned, 4 L1ID valid, 5 BUSY, 6 event flag, 7 word flag, 11 to 8 receive group ``g``
       in reset, 12 eth_rx in reset, 13 fragment FIFO in reset, 14 flash busy
   * - 0x204
     - ``STICKY``
     - 17
     - 0x00001
     - W1C
     - eth
     - bit 0 eth domain was reset (settings at reset values), 1 main PLL lost lock, 2 proc
       reset, 3 bunch reset, 4 BUSY asserted, 5 trigger type timeout, 6 late or spare trigger
       type, 7 buffer overflow, 8 events discarded by an ECR, 9 fragments lost in an eth reset,
       10 timing line parity error, 11 jet cap reached, 15 to 12 receive group ``g`` lost its
       clock, 16 Ethernet receive error. Bits 1 to 3 record a loss or reset that begins after
       the eth reset has ended. One already under way then shows in ``STATUS`` only.
   * - 0x208
     - ``LINK_LOCKED``
     - 20
     - 0
     - RO
     - proc
     - bit ``r`` set while link ``r`` is locked
   * - 0x20C
     - ``ROW_ERRORS``
     - 20
     - 0
     - W1C
     - eth
     - bit ``r`` set when row ``r`` failed in any event
   * - 0x210
     - ``L1ID``
     - 32
     - 0
     - RO
     - proc
     - ECRID in bits 31 to 24 and the L1ID of the next accept
   * - 0x220
     - ``EVENT_COUNT``
     - 32
     - 0
     - RO
     - proc
     - events processed
   * - 0x224
     - ``ACCEPT_COUNT``
     - 32
     - 0
     - RO
     - proc
     - accepts on the timing line
   * - 0x228
     - ``OWN_ACCEPT_COUNT``
     - 32
     - 0
     - RO
     - proc
     - own accepts taken
   * - 0x22C
     - ``OWN_ACCEPT_IGNORED``
     - 32
     - 0
     - RO
     - proc
     - own accepts not taken
   * - 0x230
     - ``FRAGMENT_COUNT``
     - 32
     - 0
     - RO
     - proc
     - fragments committed to the FIFO
   * - 0x234
     - ``DATAGRAM_COUNT``
     - 32
     - 0
     - RO
     - eth
     - readout datagrams sent
   * - 0x238
     - ``OVERFLOW_COUNT``
     - 32
     - 0
     - RO
     - proc
     - own events lost to a buffer overflow
   * - 0x23C
     - ``ECR_DISCARD_COUNT``
     - 32
     - 0
     - RO
     - proc
     - own events discarded by an ECR
   * - 0x240
     - ``TTYPE_TIMEOUT_COUNT``
     - 32
     - 0
     - RO
     - proc
     - fragments built with ``TTYPE_DEFAULT``
   * - 0x244
     - ``TTYPE_LATE_COUNT``
     - 32
     - 0
     - RO
     - proc
     - type messages dropped after their accept's timeout or an ECR, or beyond the own flags
       (see Trigger type)
   * - 0x248
     - ``TTYPE_SPARE_COUNT``
     - 32
     - 0
     - RO
     - proc
     - type messages with no accept waiting
   * - 0x24C
     - ``TTYPE_LOST_COUNT``
     - 32
     - 0
     - RO
     - proc
     - owed type messages written off after an ECR
   * - 0x250
     - ``ROW_FAIL_COUNT``
     - 32
     - 0
     - RO
     - proc
     - events with at least one failed row
   * - 0x254
     - ``BUSY_CYCLES``
     - 32
     - 0
     - RO
     - proc
     - proc cycles with BUSY asserted
   * - 0x260
     - ``BCR_COUNT``
     - 16
     - 0
     - RO
     - bunch
     - BCR messages
   * - 0x264
     - ``ECR_COUNT``
     - 16
     - 0
     - RO
     - bunch
     - ECR messages
   * - 0x268
     - ``TTYPE_COUNT``
     - 16
     - 0
     - RO
     - bunch
     - trigger type messages
   * - 0x26C
     - ``RESERVED_COUNT``
     - 16
     - 0
     - RO
     - bunch
     - messages with the reserved command
   * - 0x270
     - ``PARITY_ERROR_COUNT``
     - 16
     - 0
     - RO
     - bunch
     - messages with a parity error
   * - 0x280
     - ``RX_FRAME_COUNT``
     - 32
     - 0
     - RO
     - eth
     - frames received and taken
   * - 0x284
     - ``RX_ERROR_COUNT``
     - 32
     - 0
     - RO
     - eth
     - frames with a bad FCS or length
   * - 0x288
     - ``RX_DROP_COUNT``
     - 32
     - 0
     - RO
     - eth
     - frames not for the board, or dropped because the receive buffer was full
   * - 0x28C
     - ``REQUEST_DROP_COUNT``
     - 32
     - 0
     - RO
     - eth
     - register requests dropped as malformed or by the sequence check
   * - 0x300
     - ``FLASH_ADDRESS``
     - 24
     - 0
     - RW
     - eth
     - flash byte address of the next command
   * - 0x304
     - ``FLASH_COMMAND``
     - 3
     - 0
     - WP
     - eth
     - 1 read a 256-byte page into the buffer, 2 program the buffer into a page, 3 erase the
       64 KB sector, 4 read the JEDEC identification into buffer word 0. Reads 0.
   * - 0x308
     - ``FLASH_STATUS``
     - 3
     - 0
     - RO
     - eth
     - bit 0 busy, bit 1 last command refused (protected region), bit 2 last command done
   * - 0x400 to 0x4FC
     - ``FLASH_BUFFER``
     - 32 each
     - 0
     - RW
     - eth
     - the 256-byte page buffer, first byte in bits 31 to 24 of word 0

Access RO is read-only, RW read and write, W1C write 1 to clear, WP a write pulse that reads 0.
A write outside a register's range returns status 4 and changes nothing. A read of a register
owned by proc or bunch returns the most recent snapshot, taken at most 1 us earlier. Sticky
bits are set within 1 us of their event.

The flash is a 128 Mbit SPI NOR flash (W25Q128JV or equal) with 256-byte pages and 64 KB
blocks. The fallback image occupies flash bytes 0x000000 to 0x3FFFFF and the main image
0x400000 to 0x7FFFFF. Bytes 0x800000 to 0xFFFFFF are unused. The controller refuses a program
or erase command whose page or block lies in the fallback region, sets ``FLASH_STATUS`` bit 1
and leaves the flash untouched. The flash clock is the eth clock divided by 8 (15.6 MHz), SPI
mode 0, driven through USRMCLK. ``scripts/flash_image.py`` builds the flash image from the two
bitstreams with ecpmulti (``make flash-image``). A reboot drives ``reconfig_n`` low for 1 us,
starting 1 ms after the last command of the request that wrote ``COMMAND`` bit 1 has
completed. The response to that request leaves within tens of microseconds, so it has been
sent by then.

After the eth domain leaves reset, ``phy_reset_n`` stays low for 10 ms. A write of 1 to
``PHY_CONTROL`` bit 0 resets the PHY the same way, once. The request that wrote it runs to its
end and is answered, and ``phy_reset_n`` goes low 1 ms after the last command of that request
has completed and stays low for 10 ms. The bit reads 1 from the write until ``phy_reset_n``
rises again and then 0, so the bit ends by itself and no write can hold the PHY, which carries
the register bus, in reset. MDC runs at the eth clock divided by 64 (1.95 MHz).

Notes on the register map:

- ``SOURCE_ID``: bits 30 to 24 are ignored on a write and read 0.
- ``MDIO_ACCESS``: a write while a frame is under way completes when that frame has ended and
  then starts its own, up to 33 us later. Bits other than 28 and 25 to 0 are ignored. A write
  frame (bit 28 set) that stops the link on every PHY answers status 4 and sends no frame, for
  any PHY address. These are writes to register 0 with bit 14 (loopback), bit 11 (power-down)
  or bit 10 (isolate) set or bit 12 (auto-negotiation enable) clear, to register 4 with a
  selector (bits 4 to 0) other than 00001, and to register 9 with any of bits 15 to 12 (test
  mode, manual master or slave) set or bit 9 (1000BASE-T full duplex) clear. Read frames and
  writes to every other register, the vendor registers 16 to 31 among them, are not checked. A write that resets the PHY or
  restarts auto-negotiation takes the link down for a while, so it should be the last command
  of its request.
- ``PHY_CONTROL``: a write of 0 before the end of the request that wrote 1 cancels the reset.
  From the end of that request until ``phy_reset_n`` rises, writes to the register answer
  status 0 and change nothing.
- ``FLASH_COMMAND``: the values 0 and 5 to 7 answer status 4. A page command uses
  ``FLASH_ADDRESS`` bits 23 to 8 and an erase bits 23 to 16, the lower bits are ignored.
- ``FLASH_STATUS``: bits 1 and 2 are cleared by the next command taken. A command whose flash
  still reports busy after 2^29 eth cycles (4.3 s) ends with bit 2 clear.
- While ``FLASH_STATUS`` bit 0 is set, writes to ``FLASH_ADDRESS``, ``FLASH_COMMAND`` and
  ``FLASH_BUFFER`` and reads of ``FLASH_BUFFER`` answer status 5. Reads of the other flash
  registers are answered.
- ``STATUS`` bits 3 to 7 read 0, 0, 1, 0, 0 while the proc registers answer status 1.
- The registers from 0x260 to 0x270 (domain bunch) also answer status 1 while the proc
  registers do, because their snapshot passes through proc.

Fallback boot
~~~~~~~~~~~~~

ecpmulti marks the image at address 0 for multiple boot with the next image at 0x400000. We
rely on the behaviour that the ECP5 and ECP5-5G sysCONFIG Usage Guide describes in its Dual
Boot and Multi-Boot sections, which must still be confirmed on a board: the device configures
from address 0 at power-up, a low pulse on PROGRAMN loads the next image, and an image that
fails its CRC or preamble check makes the device load the image at address 0 again. The board
therefore starts in the fallback image after a power cycle and reaches the main image through
a ``COMMAND`` bit 1 reboot. A main image that fails its check leaves the board in the fallback,
which answers on the register bus and can rewrite the main region.

Settings crossing
~~~~~~~~~~~~~~~~~

The settings of proc (every register from 0x100 to 0x134 except ``BCR_VALUE``) and the counter
clear reach proc as one held bus with a request and acknowledge handshake. The eth side drives
the whole settings image onto the bus, holds it, and toggles the request. Proc synchronizes the
request through two flip-flops, captures the bus into a shadow register on the toggle and
returns the toggle as the acknowledge, which eth synchronizes in the same way. The bus may
change only after the acknowledge has returned. Eth starts a transfer after every request that
wrote a proc setting, after the request's last command, so the settings written in one
datagram always land together. While a transfer runs, later writes wait for the next one.

Proc applies the shadow at the first ``event_tick`` 0 after the capture cycle. A capture in the
cycle of ``event_tick`` 0 waits for the next event. A setting written during an event therefore
takes effect at the start of a later event and never in the middle of one. ``FRAME_PHASE`` is
used only at the alignment. ``ACCEPT_LATENCY`` applies to the accepts seen from that cycle on,
and the readout mode, ``JET_CAP``, ``SOURCE_ID`` and ``RUN_NUMBER`` are captured with each own
accept. The counter clear (``counter_clear``) is high in the proc cycle after the capture, without
waiting for ``event_tick`` 0. Every proc counter is cleared at the end of that cycle, and an
increment in the same cycle is kept.

Proc launches a status snapshot in every cycle in which the previous one has been
acknowledged. A counter clear completes when its acknowledge has returned and eth has then
taken two further snapshots. One snapshot is not enough, because the snapshot launched in the
capture cycle holds the count from before the clear and can reach eth with the acknowledge or
one cycle after it. The second is launched after the first was acknowledged, which is after
the capture.

A counter clear that finds proc in reset, or sees it enter reset while it waits, completes as
soon as eth sees proc in reset, because that reset clears the proc counters. Waiting for the
acknowledge would hold the register bus for as long as the main PLL stays unlocked, and the
status would not be readable then. With both rules a counter clear completes within 39 eth
cycles (312 ns) of its start, not counting a wait for the transfer of settings written by an
earlier request.

Both sides of the handshake are reset together. The proc reset also asserts the reset of
eth's request and acknowledge flip-flops, asynchronously, and eth's side is released only
after eth has seen proc leave reset. If only proc's side were reset, its toggle could return
to 0 while the acknowledge is in eth's synchronizer, and eth would see an acknowledge without
a transfer and then wait for a transfer that was never sent.

``BCR_VALUE`` crosses to the bunch domain through its own handshake of the same kind and is
used by the next BCR after its capture.

The shadow in proc is not cleared by a proc reset. It holds the last image received and takes
the reset values only at configuration, so the frames can align at the first BCR after a proc
reset, as Bunch counter and event frames requires, with the settings in force. Eth still sends
the whole image again when it sees the release.

Network addresses
~~~~~~~~~~~~~~~~~

The MAC address is 02:4A:46:00:00:``GA`` and the IP address 192.168.1.(100 + ``GA``), where
``GA`` is ``GEO_ADDR``. The MAC is locally administered and unicast. ``MAC_HIGH`` with
``MAC_LOW`` and ``IP_ADDRESS`` override them. A new address applies to every frame that starts
after the write completes, and the response to the write itself leaves from the address to
which its request was sent.

Transmit arbitration
~~~~~~~~~~~~~~~~~~~~

Four sources share the transmitter: ARP replies, register responses, echo replies and readout
datagrams. The choice is made only between frames, and a frame once started is sent to its
end. When several wait, the order is fixed:

1. ARP replies, which are short and keep the board reachable
2. register responses, which are short and for which a client waits with a timeout
3. echo replies, which are diagnostics and are sent from the receive buffer, so that holding
   them behind readout would hold every request behind them in that buffer
4. readout datagrams, which are long, buffered, and held back by BUSY rather than lost

ARP replies, register responses and echo replies each answer one received frame, so they can
hold readout back only while the network floods the board with requests.

A register request's three bytes after the opcode (bits 23 to 0 of word ``1 + 4 i``) are not
checked. Every frame counted in ``RX_ERROR_COUNT`` also sets ``STICKY`` bit 16. An ARP reply
and an echo reply carry the board addresses at the time their request was decided, and a
readout datagram the addresses at its own start.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a
synchronizer of at least two flip-flops on its own clock. Both sides of every Gray FIFO are
reset together when either domain resets, and the write side is released first. After a proc
reset the read side of the fragment FIFO enters reset only at the end of a datagram under way
(see Fragment FIFO). Both sides of the settings handshake are reset with proc (see Settings
crossing).

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 10 20 35 35

   * - Domain
     - Reset by
     - While in reset
     - After the release
   * - bunch
     - main PLL unlocked, ``RESET`` bit 0
     - Timing capture, decoder, bunch counter and timing counters are held at 0. Accepts and
       messages on the line are lost, so proc gets no accept, ECR or trigger type. Proc keeps
       its frames, which carry wrong BCNs until the next BCR, so their rows fail the header
       check meanwhile.
     - Accepts in the first two crossings may be lost. The decoder takes a start bit only
       after twelve consecutive idle bits, so it never starts inside a message. BUSY stays
       asserted until a BCR and then an ECR have been seen.
   * - proc
     - main PLL unlocked, ``RESET`` bit 1
     - Every proc unit is held, together with the store read domain, the tower FIFOs, the
       receive groups, both sides of the settings handshake and both sides of the fragment
       FIFO, whose read side first ends a datagram under way. The lanes send idle (release
       1), BUSY is asserted, and registers owned by proc answer status 1. A counter clear
       completes when eth sees the reset. Frame alignment, L1ID, event buffer, fragments in
       progress and fragments in the FIFO whose datagram has not started are lost, and the
       settings shadow keeps its value.
     - ``event_tick`` runs from 0 and the frames are not aligned, so the lanes stay idle
       until the first BCR aligns them with the settings held through the reset. Eth sees the
       release and sends the settings image again, and registers owned by proc answer status
       1 until it is captured, at most 32 eth cycles after the release. The links relock
       (see Lock and loss) and are read from the second aligned frame on, and BUSY stays
       asserted until an ECR follows the BCR.
   * - store read
     - the proc reset, synchronized to the read clock
     - held with proc
     - Released before proc, so the first read of the gather meets a running read side. It
       is never reset alone, and ``RESET`` has no bit for it.
   * - receive group ``g``
     - proc reset, ``RESET`` bit ``2 + g``, clock watchdog (no heartbeat edge for 256 proc
       cycles)
     - IDDRX2F, hunters and both sides of the five tower FIFOs are held. The FIFOs show no
       words, so a frame cut by the reset is in state cut and later frames are down. Other
       groups go on.
     - The write side of the FIFOs starts first, then the read side. The links hunt and lock
       (see Lock and loss), and proc takes each link again at its first frame start in
       cycle 8. The watchdog releases the group after eight heartbeat edges with no gap of 24
       proc cycles.
   * - tx (release 2)
     - main PLL unlocked, ``RESET`` bit 7
     - The lanes send idle and the record handover takes no record.
     - The first record sent is the first whose handover starts after the release.
   * - eth
     - eth PLL unlocked
     - The register file is at its reset values, nothing is received or sent, the transmit
       clock stops, ``phy_reset_n`` is low, and both sides of the fragment FIFO and the eth_rx
       domain are held. BUSY is asserted, and fragments in the FIFO are lost.
     - ``STICKY`` bit 0 is set. The reset values are sent to proc and bunch and apply from the
       next ``event_tick`` 0. ``phy_reset_n`` stays low for 10 ms, so the first request can be
       answered only after that and the PHY's link-up.
   * - eth_rx
     - eth reset, ``RESET`` bit 6 until the end of the request that set it, clock watchdog
       (no edge of ``rgmii_rxc`` for 256 eth cycles)
     - Receive path and both sides of the receive FIFO are held. Frames are lost and not
       counted. The request that sets bit 6 runs to its end and is answered first.
     - The first frame taken is the first whose start-of-frame delimiter follows the release.
       A frame already under way is dropped.

In release 1 the transmit SCLK is the proc clock, so the lanes follow the proc reset. While
the main PLL is unlocked the lanes carry no defined pattern, and the receiver in the global
trigger loses the idle word.

No port takes a transfer while the logic behind it is in reset:

- the register file answers status 1 for a register owned by a domain in reset
- a tower FIFO whose group is in reset shows no words, so its links are down
- the lanes send idle
- the fragment FIFO takes no word while its write side is in reset, so the builder waits, and
  eth sends no readout datagram while its read side is in reset
- the Ethernet receive path takes no frame
- the settings handshake is held on both sides while proc is in reset, and eth sends the
  image again after the release
- the timing line is not decoded while the bunch domain is in reset, and BUSY is asserted

Clock crossings
---------------

Every signal that passes between clock domains is listed here. The first flip-flop of every
synchronizer is named ``*_meta``, and ``scripts/check_crossings.py`` checks the routed design,
or before routing the synthesized netlist, against this table, which
``constraints/crossings.csv`` repeats. A crossing that the design has and the table lacks, or a
row that matches nothing, fails the check.

The bounds follow three rules:

- A Gray pointer is bounded by the period of its source clock, so two successive values never
  arrive out of order.
- Every other synchronized signal and every held bus is bounded by the period of its
  destination clock. A held bus has then settled long before the toggle that announces it has
  passed two flip-flops.
- Transfers between related clocks of one PLL need no ``_meta`` flip-flop. The script checks
  every such path, setup and hold, against the time from its launch edge to the capture edge.

Reset synchronizers and static inputs are asserted asynchronously and are not timed. The words
of a FIFO in block RAM cross inside the block, whose ports each run on their own clock, so they
are not timed either. The synchronized write pointer decides when a word is read.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 22 10 10 30 14 14

   * - Crossing
     - From
     - To
     - Synchronizer
     - First flip-flop
     - Bound (ns)
   * - tower FIFO write pointer
     - rx ``g``
     - proc
     - 5-bit Gray, two flip-flops
     - ``write_gray_meta``
     - 8.3
   * - tower FIFO read pointer
     - proc
     - rx ``g``
     - 5-bit Gray, two flip-flops
     - ``read_gray_meta``
     - 8.3
   * - tower FIFO words
     - rx ``g``
     - proc
     - distributed RAM, read only below the synchronized write pointer
     -
     - 8.3
   * - receive heartbeat
     - rx ``g``
     - proc
     - toggle, two flip-flops
     - ``heartbeat_meta`` (group watchdog)
     - 8.3
   * - bunch reset level in proc
     - bunch
     - proc
     - level, two flip-flops in the accept control, because the bunch reset is asserted
       asynchronously
     - ``bunch_state_meta``
     - 8.3
   * - receive group and tower FIFO resets
     - proc, eth
     - rx ``g``, proc
     - reset synchronizers, write side released first
     - ``rst_meta``
     - not timed
   * - bunch to proc, release 1
     - bunch
     - proc
     - related clocks of the main PLL, taken one proc cycle after a bunch edge
     -
     - edge window
   * - bunch to proc, release 2
     - bunch
     - proc
     - crossing toggle through two flip-flops, fields held for a crossing and taken on the
       toggle
     - ``crossing_toggle_meta``
     - 10.0
   * - store read requests
     - proc
     - store read
     - related clocks, two read cycles per proc cycle
     -
     - edge window
   * - store read data
     - store read
     - proc
     - related clocks
     -
     - edge window
   * - record handover, release 2
     - proc
     - tx
     - see Second release
     -
     -
   * - fragment FIFO write pointer
     - proc
     - eth
     - 12-bit Gray, stepped one word per cycle, two flip-flops
     - ``fragment_write_gray_meta``
     - 8.3
   * - fragment FIFO read pointer
     - eth
     - proc
     - 12-bit Gray, two flip-flops
     - ``fragment_read_gray_meta``
     - 8.0
   * - fragment FIFO words
     - proc
     - eth
     - DP16KD ports on each clock, read only below the synchronized write pointer
     -
     - inside the block
   * - fragment FIFO read side in reset
     - eth
     - proc
     - level, two flip-flops. The read side takes a proc reset from the reset state for
       ``STATUS`` at the end of a datagram, and the write side stays in reset until it sees
       this level.
     - ``fragment_read_reset_meta``
     - 8.3
   * - settings
     - eth
     - proc
     - held bus, request and acknowledge toggles through two flip-flops each
     - ``settings_request_meta``, ``settings_acknowledge_meta``
     - bus and request 8.3, acknowledge 8.0
   * - handshake resets
     - proc, bunch, eth
     - eth, proc, bunch
     - the reset of either side of the settings, ``BCR_VALUE`` or status handshake, asserted
       asynchronously on both sides and released through a reset synchronizer on each
     - ``rst_meta``
     - not timed
   * - ``BCR_VALUE``
     - eth
     - bunch
     - held bus, request and acknowledge
     - ``bcr_value_request_meta``, ``bcr_value_acknowledge_meta``
     - bus and request 25.0, acknowledge 8.0
   * - proc status snapshot
     - proc
     - eth
     - held bus, request and acknowledge
     - ``status_request_meta``, ``status_acknowledge_meta``
     - bus and request 8.0, acknowledge 8.3
   * - reset states for ``STATUS``
     - proc, bunch
     - eth
     - level set asynchronously by the reset, two flip-flops. The receive group states come
       from the proc side.
     - ``*_state_meta``
     - 8.0
   * - Ethernet receive FIFO write pointer
     - eth_rx
     - eth
     - 13-bit Gray, stepped one entry per cycle, two flip-flops
     - ``receive_write_gray_meta``
     - 8.0
   * - Ethernet receive FIFO read pointer
     - eth
     - eth_rx
     - 13-bit Gray, stepped one entry per cycle, two flip-flops
     - ``receive_read_gray_meta``
     - 8.0
   * - Ethernet receive FIFO words
     - eth_rx
     - eth
     - DP16KD ports on each clock, read only below the synchronized write pointer
     -
     - inside the block
   * - PHY receive heartbeat
     - eth_rx
     - eth
     - toggle, two flip-flops
     - ``heartbeat_meta`` (receive watchdog)
     - 8.0
   * - eth_rx running state
     - eth_rx
     - eth
     - level, two flip-flops. The eth_rx reset sequence releases the read side of the receive
       FIFO only after it sees the write side running.
     - ``eth_rx_state_meta`` (Ethernet core)
     - 8.0
   * - main PLL lock
     - main PLL
     - bunch, proc, store read, tx
     - reset synchronizers
     - ``rst_meta``
     - not timed
   * - eth PLL lock, eth reset
     - eth PLL, eth
     - eth, eth_rx
     - reset synchronizers
     - ``rst_meta``
     - not timed
   * - ``RESET`` register and forced BUSY
     - eth
     - every domain, BUSY register
     - asynchronous reset or set, released through the domain's synchronizer
     - ``rst_meta``
     - not timed
   * - main PLL lock for ``STATUS``
     - main PLL
     - eth
     - level, two flip-flops
     - ``main_lock_meta``
     - not timed
   * - geographic address
     - pins
     - eth
     - static, two flip-flops
     - ``geo_addr_meta``
     - not timed

The bunch to proc transfer of release 1 and both store transfers have no synchronizer, so a
wrong phase of the main PLL outputs would break them silently. The script therefore also fails
when the outputs of that PLL are not set to share their rising edges.

Second release
--------------

The second release is not built yet, but release 1 is built to its stage count. It moves to grade-7 parts in the same package and keeps
the pinout, the link rates, the record and the 1000 ns latency. Proc runs at 100 MHz (five
cycles per two crossings, 60 cycles per event, 100 cycles of latency) and the store read clock
at 200 MHz, both from a lower-corner PLL with a 600 MHz VCO. That PLL takes its reference from
the main PLL through the clock network, so its phase against the bunch clock is not known.
The receive groups and the lanes keep their 120 MHz SCLK, and the transfers from bunch to proc
and from proc to tx become asynchronous crossings. The logic may grow by one tenth at most,
which is 4,450 LUTs on the estimate of 44,500 and is checked against the LUT count of
release 1 as synthesized.

Cell delays
~~~~~~~~~~~

These figures come from the Project Trellis timing database of the ECP5, speed grades 7 and 8
(``speed_7`` and ``speed_8``). Each is given as typical and maximum in ps. nextpnr times setup
with the maximum.

.. list-table:: Grade-7 and grade-8 cell delays (ps)
   :header-rows: 1

   * - Delay
     - Grade 8 typical
     - Grade 8 max
     - Grade 7 typical
     - Grade 7 max
     - Ratio of max
   * - LUT4 input to output
     - 166
     - 180
     - 192
     - 208
     - 1.16
   * - LUT5 through PFUMX
     - 253
     - 306
     - 294
     - 354
     - 1.16
   * - flip-flop clock to output
     - 362
     - 395
     - 419
     - 460
     - 1.17
   * - flip-flop setup, DI and M inputs
     - 0
     - 0
     - 0
     - 0
     -
   * - carry through one CCU2C (two bits)
     - 53
     - 56
     - 59
     - 63
     - 1.13
   * - carry entry, A to FCO
     - 249
     - 355
     - 280
     - 401
     - 1.13
   * - carry exit, FCI to F1
     - 303
     - 349
     - 359
     - 412
     - 1.18
   * - DP16KD clock to output, NOREG, B port
     - 4,254
     - 4,263
     - 5,033
     - 5,046
     - 1.18
   * - DP16KD clock to output, NOREG, A port
     - 4,086
     - 4,099
     - 4,829
     - 4,854
     - 1.18
   * - DP16KD clock to output, OUTREG, B port
     - 698
     - 718
     - 809
     - 837
     - 1.17
   * - DP16KD clock to output, OUTREG, A port
     - 718
     - 738
     - 828
     - 856
     - 1.16

The carry costs 28 ps per bit at grade 8 and 32 ps at grade 7 (maximum). Routing delays of the
database are 1.14 times longer at grade 7 in the median over its 303 wire classes (typical),
1.16 times for the maximum. The database gives a setup of 0 and a hold of 232 ps (grade 8) or
268 ps (grade 7) on the data inputs, which nextpnr uses as they are. The budget below assumes
these figures.

Logic, flip-flops and routing are thus about 1.16 times slower at grade 7, and a 10 ns cycle
at grade 7 holds only 3 to 4% more logic than an 8.33 ns cycle at grade 8. Stages of release 1
cannot merge for free. A DP16KD without its output register needs 5.05 ns against the 5.0 ns
period of the 200 MHz read clock, so the store keeps OUTREG.

Budget
~~~~~~

The chain is timed from the read of word 67 of the latest link, the last tower column. The
seeds wait for that column, and the CRC verdict four words later only selects among the
candidates already found, so it is not on the chain. The receive steps and the lanes keep
their release-1 time, and every proc stage takes 10 ns.

.. list-table:: Release-2 chain
   :header-rows: 1

   * - Step
     - ns
     - Ends at ns
   * - word 67 of the latest link ends at the pins, ``68 x 8.333 + 12.5``
     -
     - 579.2
   * - receive path on the group clock, the release-1 allowance of 45.8 ns less its two proc
       synchronizer cycles
     - 29.2
     - 608.3
   * - write pointer synchronizer, two proc cycles
     - 20.0
     - 628.3
   * - phase of the proc cycles against ``T0`` (bunch to proc crossing)
     - 10.0
     - 638.3
   * - 21 proc stages from the read of word 67 to the complete header, written into the
       handover block RAM at the end of stage 21
     - 220.0
     - 858.3 (header written)
   * - three more proc stages to the complete payload (subtraction, rank, placement), ticks
       1 and 2 written at the end of stage 24
     - 30.0
     - 888.3 (ticks 1 and 2 written)

In release 2 a link's words are read as soon as the synchronized write pointer has passed
them, up to two words in one cycle, so that no word waits for a fixed read slot of the
six-in-five pattern. Word 67 of the latest link is therefore read by 638.3 ns. A read grid
fixed to ``event_tick`` would read it up to 11.7 ns later, depending on where the double reads
fall.

The lanes need tick ``t`` in the transmit register by ``900.0 + 8.333 t`` ns, which leaves
16.7 ns for ODDRX2F and the pad, so that tick 9 ends at ``T0 + 1000 ns``. The tx side reads
the handover block RAM without its output register at a fixed lane edge, one tick before the
transmit register, at ``891.7 + 8.333 t``. The write of a tick must come before that read edge
by the block's write-to-read time across the two clocks, which we assume to be 1.0 ns (an
assumed figure, to be confirmed by the release-2 timing run). Proc writes the header at the end
of stage 21 and the payload at two ticks per cycle from the end of stage 24.

.. list-table:: Release-2 handover margins, word 67 read at 638.3 ns
   :header-rows: 1

   * - Tick
     - Written (ns)
     - Read (ns)
     - Margin less 1.0 ns (ns)
   * - 0
     - 858.3
     - 891.7
     - 32.4
   * - 1
     - 888.3
     - 900.0
     - 10.7
   * - 2
     - 888.3
     - 908.3
     - 19.0
   * - 3
     - 898.3
     - 916.7
     - 17.4
   * - 4
     - 898.3
     - 925.0
     - 25.7
   * - 5
     - 908.3
     - 933.3
     - 24.0
   * - 6
     - 908.3
     - 941.7
     - 32.4
   * - 7
     - 918.3
     - 950.0
     - 30.7
   * - 8
     - 918.3
     - 958.3
     - 39.0
   * - 9
     - 928.3
     - 966.7
     - 37.4

The smallest margin is 10.7 ns, at tick 1. One more stage before the payload leaves 0.7 ns, so
the chain is 24 stages at most, 21 of them before the header. The handover block RAM must not
use its output register, which would cost another 8.3 ns.

The tx side starts a record from its own count of lane ticks since the bunch-clock edge of the
event, not from a signal of the proc domain, because a start passed through a synchronizer
lands on either of two lane edges and moves the last bit by 8.3 ns. It also compares the
bunch crossing number of the header that it reads with the one that it expects. After a proc
reset the handover block RAM still holds the previous event's record with a good CRC, so on a
mismatch the tx side sends idle in place of the record.

Release 1 runs the same 24 stages at 8.333 ns. The header is complete in cycle 96 and the
payload in cycle 99, and the record waits until cycle 108 for its tick 0, which puts the last
bit at the pins at exactly ``T0 + 1000 ns``.

Changes from the first schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release-1 schedule had 32 stages from the read of word 67 to tick 0 of an eleven-tick
record in the transmit register (cycle 107), and release 2 allows 22 such stages with 10 ns of
margin. The changes below take the chain to 21 stages for the header and 24 for a ten-tick
record. Each is counted only with its measured timing, grade 8 at 120 MHz in the full design
being the binding corner and grade 7 out of context at 133 MHz the confirmation. The measured
figures are in the run records.

.. list-table:: Changes and the stages that they save
   :header-rows: 1
   :widths: 42 10 48

   * - Change
     - Stages
     - Note
   * - block sums of columns 30, 31 and 0 in one cycle, and the candidates of the quads
       26-29 and 30-1 ranked against the list in one step with the late-failed drop
     - 3
     - the seeds are due in cycle 83 instead of 86; the drop stays at the seed finder's exit
   * - four windows per proc cycle, blocks 0 to 3 of a bank serving one seed and blocks 4 to
       7 another at their own rotation, in each of the two store reads of a cycle
     - 3
     - twelve seeds are issued in three cycles instead of six, with four disc trees
   * - whole-row read for ``U`` through the four disc trees, issued before the last seed
       group, in place of a separate 320-term tree
     - 1
     - ``U`` leaves the trees before the last discs, which are needed only by the subtraction
   * - final sum of ``U`` written straight into the input register of the multiplier
     - 1
     - ``U`` has no register of its own
   * - header complete in the cycle after ``rho`` and handed over ahead of the jets
     - 3
     - the header no longer waits for density times area, subtraction and rank
   * - ten-tick record, the area given by the seed eta (section Output record)
     - 1 tick
     - the record starts one lane tick later, 8.3 ns for every tick of the chain

Shortening the chain moves no rounding step and no field other than those of the record, so
the model gives the same jets and density as before, and only the packing of the record
changed.

Tests of the readout and control units
--------------------------------------

Each test below must also fail once on a copy of the design with the fault named in its last
column. The readout tests are in ``tests/units/readout``, the register bus, flash, decoder and
reset tests in ``tests/units/control``, and the arbitration and Ethernet reset tests in
``tests/units/eth``. The ``faults.sh`` of each folder plants the named faults in copies of the
RTL and fails unless each is caught.

.. list-table:: Tests of the readout and control units
   :header-rows: 1
   :widths: 24 46 30

   * - Test
     - Stimulus and check
     - Must fail on
   * - fragment FIFO pointer
     - Unit testbench with proc at 120 MHz and eth at 125 MHz, phase drifting. Fragments of 17
       to 351 words are committed back to back, with an ECR in the middle of one. Eth samples
       the synchronized write pointer every cycle and fails when two successive samples differ
       in more than one bit, when it reads past a committed end, or when a dropped fragment
       appears.
     - a build that publishes a committed end in one step
   * - accept ring worst case
     - All 640 towers non-zero, own accepts on 24 consecutive events at ``ACCEPT_LATENCY``
       256, in zero-suppressed and raw mode, Ethernet drained at line rate. Every fragment,
       overflow fragments included, equals the model's.
     - a copy that suppresses zeros on the way
   * - trigger type timeout
     - Types arriving in the last crossing of the timeout, one crossing later, late after the
       default was used, with no accept waiting, and across an ECR. Fragments and the four
       trigger type counters equal the model's.
     - a timeout one crossing short
   * - event-counter reset
     - ECR during a partial fragment, ECR in the crossing of an accept, ECR with events in the
       buffer. Committed fragments are sent, the others are counted as discarded, and the
       next accept has L1ID 0.
     - an ECR that resets the published pointer
   * - BUSY
     - Each threshold crossed upward and downward, thresholds changed while BUSY is asserted,
       each forcing cause, and the release only after a BCR and then an ECR.
     - a word flag without its clear level
   * - accept queue depth
     - Own accepts on 40 consecutive events whose types all arrive after the last of them.
       Every accept is taken, and fragments and counters equal the model's.
     - a queue of 32 entries
   * - buffer slot timing
     - All 640 towers non-zero, own accepts on 42 consecutive events at ``ACCEPT_LATENCY``
       256, Ethernet at line rate. Fragments, overflows included, equal the model's with its
       own builder timing and the datagram starts of the run.
     - a builder that waits for room for the whole fragment
   * - BUSY on words written
     - Zero-suppressed events from empty to full while Ethernet is held, until ``W`` passes
       ``BUSY_WORDS_ON``. BUSY follows the model's ``W`` with its own builder timing.
     - a builder that reads every pair index
   * - register bus
     - Two commands in one datagram, a retried read, a setting written during an event, a
       read-modify-write, every status code, and an access in the first eth cycle after
       every domain reset.
     - a setting applied before ``event_tick`` 0
   * - resets alone
     - Every domain of the Resets table reset alone in mid-traffic, with an access to its
       ports in the first cycle after the release.
     - a FIFO side released without its partner
   * - timing decoder restart
     - A bunch domain reset released inside a trigger type message with data 0x00, so that
       the decoder is ready at the first data bit. No BCR may be decoded.
     - a decoder that waits only two crossings
   * - transmit arbitration
     - ARP requests, register requests and readout datagrams at once. No frame is cut and the
       order follows the fixed priority.
     - a readout datagram ahead of a waiting response
   * - flash
     - A command while busy, a buffer access while busy, a program and an erase in the
       protected region.
     - a protected erase that runs
   * - readout port at the grant
     - ``READOUT_PORT`` written 0 in each cycle from the readout request to two cycles after
       its grant, one fragment per trial. A write that lands by the port test holds the
       datagram until the next port, and a later one leaves it to the old port. No datagram
       leaves to port 0, and the host checks port, number, count and words of each.
     - a transmitter that takes the request without testing the port
   * - fragment flush
     - The flush of the fragment FIFO raised in the length and publish wait, at the request,
       while the request waits on port 0, with the port written 0 just after the request,
       behind a long echo reply and during a datagram on the wire. Each fragment is given up
       or sent whole as the Fragment FIFO section says, and the next one arrives.
     - a withdrawal of a request that the transmitter may have chosen
   * - held datagram at a proc reset
     - The real fragment FIFO and Ethernet port. A datagram held by a port of 0, a proc reset
       of 1 us, then the write side must leave reset within 10 us, and no fragment from before
       the reset may leave when the port is set again.
     - a sender that keeps a request held on port 0
   * - PHY reset request
     - ``PHY_CONTROL`` written 1 alone, with commands after it in the same request, 1 then 0
       in one request, again during the pulse and after it, and an eth reset in the wait. The
       fall of ``phy_reset_n`` 1 ms after the end of the request and its 10 ms low time are
       checked to the eth cycle, and the bit's value in each phase.
     - a bit that holds ``phy_reset_n`` low while it is set
   * - MDIO link check
     - Every refused management write of the register map to a present and an absent PHY
       address, as a write and as a read-modify-write, and allowed writes to registers 0, 4,
       9 and 16. A refused write answers status 4 and leaves MDC still.
     - a register 4 write with another selector passed
   * - address refusal
     - ``MAC_HIGH`` with the group bit and ``IP_ADDRESS`` values on both sides of each refused
       range, as writes and read-modify-writes. The resolved addresses change only with a
       value taken.
     - a ``MAC_HIGH`` group address taken

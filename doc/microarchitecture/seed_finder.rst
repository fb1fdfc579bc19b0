Seed finder
===========

The seed finder works on the tower columns as they stream in and hands the twelve seeds to the
gather in cycle 83, six cycles after column 31 is at its input. It forms the 3x3 block sums
and seed keys one column at a time. Every second column a step compares three key columns
with two banks of 77 comparators, and in every 2x2 lane of a column pair it keeps the one
tower that can be a local maximum. The lanes of two pairs make a quad of four columns, and
each band of four rows of a quad is one block. The block winners of a quad go into a
16-entry list held in list order. The last two quads do not enter the list. They are ranked
with it after the CRC verdict, which drops the candidates in and next to late-failed rows and
gives the seeds. The rules are those of the specification (sections Event schedule and
latency, Jet algorithm), and the ports are those of the unit interfaces (section Seed finder).

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``seed_finder``
     - column input, block sums and keys, key columns, comparator banks, lanes, block
       winners, tail schedule
   * - ``seed_list``
     - candidate list: compare, place, spread and merge of a quad, comparisons of the two
       tail quads
   * - ``seed_rank``
     - counts of kept candidates ahead, first-16 test, seed multiplexer and seed registers
   * - ``seed_keep``
     - keep bits of the 26 rank sources from ``row_late_fail``
   * - ``seed_slot``
     - seed slot of one rank source, one-hot
   * - ``seed_spread``
     - one stage of the list spread, entries move down by a power of two
   * - ``seed_beats``
     - one comparison on one carry chain, with the winner of a tie as an input

.. list-table:: Ports of ``seed_finder``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     - proc clock, reset asserted asynchronously
   * - ``event_tick``, ``frame_valid``
     - in
     - 7, 1
     - ``frame_valid`` qualifies the columns, ``event_tick`` serves the verdict check in
       simulation only
   * - ``column_et``, ``column_valid``, ``column_phi``
     - in
     - 160, 1, 5
     - column stream, one column per cycle at most
   * - ``row_late_fail``
     - in
     - 20
     - read in the fourth cycle after column 31 (cycle 81)
   * - ``seed_threshold``
     - in
     - 12
     - sampled with column 0, used for the whole event
   * - ``seed_valid``, ``seed_eta``, ``seed_phi``, ``seed_overflow``
     - out
     - 12, 60, 60, 1
     - written at the end of cycle 82, held until the next event's seeds
   * - ``seeds_ready``
     - out
     - 1
     - high in cycle 83, the first cycle that shows the event's seeds

Column 0 with ``frame_valid`` opens an event, and column 31 closes it and starts the tail.
Every step before that is driven by ``column_valid`` and ``column_phi``, so the unit takes
columns in any cadence down to one per cycle. The tail runs a fixed five cycles from column
31. ``row_late_fail`` is a register of ``link_align`` that is written at the verdict and held
for a whole event, so the rank reads it directly. The outputs are zero after a reset until the
next event's seeds. An event that a reset hits after its column 0 gives no seeds, because its
later columns find the event closed.

Block sums and keys
-------------------

The column at the input gives its vertical sums and the key of the column before it. With
``V(p)`` the vertical sum of column ``p``, the block sum of column ``p - 1`` is
``V(p - 2) + V(p - 1) + V(p)``, where the first two terms are held as a pair sum. The ET part
of the key comes from the column held since the last one.

Column 31 closes the ring in the same cycle. Besides key 30 it gives key 31 from the pair sum
``V(30) + V(0)``, kept when column 30 arrived, and key 0 from ``V(0) + V(1)``, kept when column
1 arrived. All three adders take the vertical sum of the input column, so keys 30, 31 and 0 are
registered at the end of cycle 77. Key 1 is kept from column 2.

Key columns and comparisons
---------------------------

A step works on three key columns held in ``key_c``, ``key_a`` and ``key_b``, in phi order.
An odd key is written into ``key_b`` and an even key into ``key_a``, which moves ``key_b`` into
``key_c``. A step runs in the cycle after an odd key arrives, so the stream gives the steps
``(2k - 1, 2k, 2k + 1)`` for ``k`` from 1 to 14.

- Bank x compares ``key_a`` with ``key_b``: the 20 rows side by side, the 19 pairs on each
  diagonal and the 19 vertical pairs of ``key_b``.
- Bank y compares ``key_c`` with ``key_a`` in the same way, which gives the verticals of
  ``key_a``.
- The block sums of ``key_a`` and ``key_b`` are compared with the threshold.

Across eta the lower row wins a tie. Along phi the earlier column wins, so phi 31 wins against
phi 0. ``seed_beats`` takes the winner of a tie as the carry into ``a - b - 1 + tie``, which is
one chain of 11 CCU2C cells for a key and 7 for a block sum.

The tail runs two steps after column 31. The first one (cycle 78) compares keys 29, 30 and 31.
For the second one (cycle 79) ``key_c`` takes key 31 from ``key_b`` and ``key_a`` and ``key_b``
take keys 0 and 1, so the banks compare 31 with 0 and 0 with 1.

A row whose 32 phi comparisons all pass holds 32 equal keys. The unit keeps the AND of every
row's phi comparisons over the event (``ring_equal``). In the second tail step both banks hold
the last two, and in such a closed ring phi 0 also takes a tie against phi 31.

Lanes
-----

The columns are taken in pairs, ``(2, 3), (4, 5), ..., (30, 31), (0, 1)``, in evaluation
order. Rows ``2k`` and ``2k + 1`` of a pair form lane ``k``. Its four towers are all neighbours
of each other, so only the tower that beats the other three (the lane winner) can be a local
maximum.

- A step closes the pair ``(key_a, key_b)``. Bank x picks the ten winners and, with bank y,
  decides the winners in the first column.
- A winner in the second column needs the boundary to the next column. Bank y of the next step
  decides it, so the step that closes one pair decides the one before.
- For the pair ``(0, 1)`` that boundary is the one between columns 1 and 2, kept from the first
  step, so the pair is decided in the step that closes it.

A lane winner passes when it is a local maximum and its block sum is at least the threshold.

Block winners
-------------

A quad is two pairs, columns ``4q + 2`` to ``4q + 5`` for ``q`` from 0 to 6 and columns 30,
31, 0 and 1 for the closing quad. A block is a band of two lanes (rows ``4b`` to ``4b + 3``)
over a quad, so it holds four lane winners, and the first passing one in list order is the
block's candidate.

- When the first pair of a quad is decided, its lane sums, rows, columns and pass bits are
  copied (``first_*``), because the open lanes are overwritten at the next step.
- When the second pair is decided, the quad registers (``quad_*``) take both pairs and seven
  comparisons of block sums per band: the two lanes of the first pair with each other, each
  of them with each lane of the second pair, and the two lanes of the second pair with and
  without the tie. Every comparison starts at a register, side by side with the banks.
- In the next cycle the block winner is picked from the pass bits and the comparisons. The
  first pair wins every tie against the second. Within a pair a tie goes to the earlier column
  and then to the lower eta. The second pair keeps both tie results because the columns of
  the pair 0-1 winners are only known in their decision cycle.

The closing quad has both pairs decided in the second tail step, pair 30-31 from the open
lanes and pair 0-1 as it closes. Its lane sums would only be known after bank x, so we take
them from the lane tops, the largest block sum of the four towers of each lane, found from keys
0 and 1 in the first tail step. A lane winner beats the other three towers of its lane, so its
block sum is the largest.

Candidate list
--------------

The list holds 16 entries in list order (block sum, eta, phi, valid), with the valid entries
first. A quad goes in four registered stages, one cycle apart.

- **Compare.** The block winners of the quad, straight from the pick, are compared with every
  list entry (80 comparisons of 12 bits, a list entry wins a tie) and with each other (10, a
  tie goes to the earlier column and then to the lower band). The results and the block
  winners are registered.
- **Place.** Entry ``i`` moves down by the number of passing block winners that go ahead of
  it, 0 to 5. The entries ahead of a block winner are a prefix of the list, so the winner
  lands at the end of that prefix plus the passing winners of its quad ahead of it. The moves
  and the landing places (one-hot) are registered.
- **Spread.** The moves never decrease down the list, so stages of 4, 2 and 1 places spread
  the entries without two of them meeting. The first two stages are registered.
- **Merge.** The last stage moves the entries by one place, and the winners are ORed into
  their places. An entry or a winner that lands beyond place 15 falls out.

Every list entry comes earlier in evaluation order than the quad in compare, so the list wins
every tie. The list is cleared with column 0 of the next event. A quad must not be compared
before the quad before it has merged. In release 1 the second pairs of two quads are decided
eight cycles apart and in release 2 at least six, against the four that the stages need. The
simulation stops with an error if a compare meets a place, a spread or a merge.

Tail
----

The tail runs one cycle per row of the table, counted from the cycle in which column 31 is
captured (``T``, cycle 77 in release 1).

.. list-table:: Tail cycles in release 1
   :header-rows: 1

   * - Cycle
     - Keys and steps
     - Quads
     - List and rank
   * - 72
     - step 25, 26, 27
     - quad 22-25 decided
     -
   * - 73
     -
     - quad 22-25 picked
     - compare 22-25
   * - 74
     -
     -
     - place 22-25
   * - 75
     -
     -
     - spread 22-25
   * - 76
     - step 27, 28, 29
     - first pair of quad 26-29 decided
     - merge 22-25, the list is final
   * - 77
     - column 31 at the input, keys 30, 31 and 0
     -
     -
   * - 78
     - step 29, 30, 31, lane tops of pair 0-1
     - quad 26-29 decided
     -
   * - 79
     - step 31, 0, 1
     - quad 26-29 picked, quad 30-1 decided
     - compare 26-29
   * - 80
     -
     - quad 30-1 picked
     - compare 30-1 with the list, with 26-29 and with itself
   * - 81
     -
     -
     - ``row_late_fail`` read, drop, counts and first-16 test registered
   * - 82
     -
     -
     - slots added and decoded, seeds written
   * - 83
     -
     -
     - seeds out, ``seeds_ready``

Quad 26-29 is compared but not placed, so the list stays as it was after quad 22-25. The
list, the two tail quads and their comparisons are the 26 sources of the rank.

Rank and seeds
--------------

The merged order of the 26 sources follows from the registered comparisons: list entries in
their order, a list entry ahead of a tail entry where the comparison says so, quad 26-29 ahead
of quad 30-1 on a tie, and each quad in its own order. A source is in the list of the event
when fewer than 16 valid sources go ahead of it. It is kept when its row and both neighbour
rows are good. Seed ``n`` is the kept source in the list with exactly ``n`` kept sources ahead
of it. A source that is in the list has every source ahead of it in the list too, so the
count needs no first-16 test of its own.

- Cycle 81 forms the keep bits from ``row_late_fail`` and counts, for every source, the kept
  sources ahead in four groups: list entries 0 to 7, list entries 8 to 15, quad 26-29 and
  quad 30-1. The counts are plain logic, so they map to LUTs. The four counts, and whether the
  source is kept and in the list, are registered.
- Cycle 82 adds the four counts, decodes slots 0 to 11 and multiplexes eta and phi into the
  seed registers.

The list entries ahead of a tail entry are a prefix of the list, so the first-16 test of a
tail entry with ``n`` tail entries ahead is the comparison bit of list entry ``15 - n``.
``seed_keep`` and ``seed_slot`` are kept as hierarchies of their own. Flattened, synthesis
copied the keep multiplexers into every count and the slot decode into every bit of the seed
multiplexer, and the rank took 10,675 LUT4 against 5,670.

``seed_overflow`` comes from a count of the passing block winners of the event, tail quads
included, that saturates at 13.

The drop comes after the cut to 16 candidates, as the specification requires, because a
dropped candidate must not let a seventeenth one in.

Verdict and the second release
------------------------------

The rank needs the verdict of its own event in cycle ``T + 4``. In release 1 that is cycle 81,
the verdict cycle.

In release 2 the reads follow the write pointer at up to two words per cycle (see Second
release in the specification). Word 71 comes four words (33.3 ns) after word 67, so it is read
two to four cycles of 10 ns after it. We assume that the verdict follows the read of word 71
by the same two cycles that column 31 follows the read of word 67. The verdict then falls in
``T + 2`` to ``T + 4`` and never after the rank. A verdict fixed to an ``event_tick`` would have
to come no later than four cycles after column 31 when the links are earliest. The simulation
checks the order and stops with an error when the rank of an event comes before its verdict.

Resources and timing
--------------------

The figures come from the project flow for one unit::

    make ooc UNIT=seed_finder SPEED=8 SCALE=1.3333
    make ooc UNIT=seed_finder SPEED=7 SCALE=1.3333

which synthesizes with ``synth_ecp5`` and places and routes out of context with the heap placer,
router1 and seed 1, at 160 MHz on grade 8 and 133 MHz on grade 7 (the proc clocks of the two
releases, a third faster). The ports are not registered in these runs, so the paths from
``row_late_fail`` and ``column_et`` are not timed.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - FF
     - LUT4 with CCU2C as two
   * - keys, banks, lanes and block winners
     - 3,598
     - 3,175
     - 4,397
     - 9,948
   * - ``seed_list``
     - 3,317
     - 810
     - 1,125
     - 4,937
   * - ``seed_rank`` with ``seed_keep`` and ``seed_slot``
     - 5,670
     - 78
     - 439
     - 5,826
   * - unit
     - 12,585
     - 4,063
     - 5,961
     - 20,711

The parts were synthesized alone and the first row is the rest of the unit. No block RAM or
multiplier is used. After packing the unit takes 22,873 ``TRELLIS_COMB`` cells.

.. list-table:: Out-of-context timing
   :header-rows: 1

   * - Run
     - Clock
     - fmax
     - Worst path
   * - grade 8
     - 160 MHz
     - 93.9 MHz
     - 10.65 ns, seed slot of a tail source to ``seed_phi`` in cycle 82
   * - grade 7
     - 133 MHz
     - 78.6 MHz
     - 12.73 ns, the same path

On grade 8 the worst path runs from the registered counts through the slot adder and decode
of ``seed_slot`` to the seed multiplexer, 1.8 ns of logic in nine cells and 8.5 ns of
routing, 3.3 ns of it on one net from a slot to the multiplexer.

The figures moved as follows (grade 8, out of context, seeds in cycle 83 in every version).

.. list-table:: Versions of the unit
   :header-rows: 1

   * - Version
     - LUT4 with CCU2C as two
     - fmax
   * - key list of 16 entries, ten lanes merged per cycle (before this design, router2)
     - 28,868
     - 51.7 MHz
   * - block winners picked in the decision cycle, two-stage merge, rank of 26 sources
     - 24,237
     - 92.5 MHz
   * - as above, block winner picked a cycle after the decision, four-stage merge, rank
       counts in four groups, keep bits and slots as hierarchies of their own
     - 20,711
     - 93.9 MHz

In the second version the worst path ran from ``key_a`` through bank y, the lanes and the
pick of the closing quad into its registers (10.81 ns). Registering the pass bits and the
comparisons at the decision and picking in the next cycle took that path out.

Verification
------------

The unit testbench (``tests/units/seed_finder``) streams events in the release-1 cadence and
in the six-in-five cadence of release 2, with noise on the column bus between columns,
late-failed rows from cycle 81 and resets in mid-event. It compares the seeds, their order,
``seed_overflow`` and ``seeds_ready`` in every cycle with ``candidate_list`` and
``select_seeds`` of the model. The design passes it in both cadences, with Verilator and with
Icarus, and every fault that it plants in a copy of the design is caught.

Besides, a bench kept outside the repository ran 3,000 random events in each cadence against the model, with sparse towers of
equal value (many equal block sums), lattices with holes, dense random towers and candidates
packed into the tail columns, thresholds from 0 to 200 and late-failed rows (each row with
probability 0.08, and whole groups of five in one event in ten). Of the 3,000 events, 1,883
had more than twelve candidates. All matched.

The two schedule checks were each seen to fail once. Presenting every column one cycle early
puts the rank in cycle 80 and stops the simulation with the verdict error. A copy of the design
whose merge strobe never drops stops with the merge error at the next quad.

Open points
-----------

- Neither grade meets its clock. Grade 8 reaches 93.9 MHz against 160 MHz and grade 7
  78.6 MHz against 133 MHz. The worst paths are now in the rank, in cycles 81 and 82, and
  most of their delay is routing between the 26 sources, their counts and the seed
  multiplexer. The path from ``row_late_fail`` through the keep bits into the counts (cycle
  81) is not timed in these runs because the port is not registered. It is about nine cells
  deep, so with ``link_align`` in front it is not expected to pass either. The next steps are
  a rank with fewer sources (quad 26-29 merged into the list in cycle 80, which needs a merge
  of two stages for that quad only) and a seed multiplexer that takes the slot decode in its
  first level.
- The unit takes 20,711 LUT4 with CCU2C counted as two, against the 6,500 of the estimate in
  the requirements. Keys, banks, lanes and block winners take 9,948 on their own (the keys,
  banks and lanes took 9,127 in the design before), which already exceeds it, and the list and
  the rank add 10,763. The spread and the landings of the list (about 2,800 LUT4)
  could give way to inserting one block winner per cycle, since stream quads are at least six
  cycles apart, but the two tail quads still need the rank.
- The lane tops of pair 0-1 take 30 comparators and the seven comparisons per band of a quad
  another 35, so that no comparison follows the banks in the decision cycle.
- In release 2 the order of verdict and rank holds only while the verdict follows the read
  of word 71 as column 31 follows the read of word 67 (see Verdict and the second release).


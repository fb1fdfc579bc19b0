Seed finder
===========

The seed finder works on the tower columns as they stream in and hands the twelve seeds to the
gather in cycle 83, six cycles after column 31 is at its input. It forms the 3x3 block sums
and seed keys one column at a time. Every second column a step compares three key columns
with two banks of 77 comparators, and in every 2x2 block of a column pair it keeps the one
tower that can be a local maximum. The candidates of each pair are merged into a 16-entry list
held in list order, one pair per cycle. After the last merge, one cycle drops the candidates in
and next to late-failed rows and compacts the list to twelve seeds. The rules are those of the
specification (sections Event schedule and latency, Jet algorithm), and the ports are those of
the unit interfaces (section Seed finder).

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``seed_finder``
     - column input, block sums and keys, key columns, comparator banks, lanes, tail schedule
   * - ``seed_list``
     - candidate list: compare, merge, late-failed drop and exit to the seed registers
   * - ``seed_spread``
     - one stage of the list spread, entries move down by a power of two
   * - ``seed_beats``
     - one key comparison on one carry chain, with the winner of a tie as an input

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
     - event phase, only the CRC verdict is decoded from it
   * - ``column_et``, ``column_valid``, ``column_phi``
     - in
     - 160, 1, 5
     - column stream, one column per cycle at most
   * - ``row_late_fail``
     - in
     - 20
     - sampled at the end of cycle 81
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
columns in any cadence down to one per cycle. Only the CRC verdict is tied to ``event_tick``.
Its decode (tick 8) is registered, so that the verdict is sampled in tick 9, cycle 81. The
outputs are zero after a reset until the next event's seeds. An event that a reset hits after
its column 0 gives no seeds, because its later columns find the event closed.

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

These adders start at the output register of ``link_align``. We time that path with the input
register in front (see Resources and timing).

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
one chain of 11 CCU2C cells.

The tail runs two steps after column 31. The first one (cycle 78) compares keys 29, 30 and 31.
For the second one (cycle 79) ``key_c`` takes key 31 from ``key_b`` and ``key_a`` and ``key_b``
take keys 0 and 1, so the banks compare 31 with 0 and 0 with 1.

A row whose 32 phi comparisons all pass holds 32 equal keys. The unit keeps the AND of every
row's phi comparisons over the event (``ring_equal``). In the second tail step both banks hold
the last two, and in such a closed ring phi 0 also takes a tie against phi 31.

Lanes
-----

The columns are taken in pairs, ``(2, 3), (4, 5), ..., (30, 31), (0, 1)``, which is the
evaluation order of the candidate list. Rows ``2k`` and ``2k + 1`` of a pair form lane ``k``.
Its four towers are all neighbours of each other, so only the tower that beats the other three
(the lane winner) can be a local maximum, and a pair gives at most ten candidates.

- A step closes the pair ``(key_a, key_b)``. Bank x picks the ten winners and, with bank y,
  decides the winners in the first column.
- A winner in the second column needs the boundary to the next column. Bank y of the next step
  decides it, so the step that closes one pair decides the one before.
- For the pair ``(0, 1)`` that boundary is the one between columns 1 and 2, kept from the first
  step, so the pair is decided in the step that closes it.

Candidate list
--------------

The list holds 16 entries in list order (key, eta, phi, valid), with the valid entries first.
A pair is compared in the cycle in which it is decided and merged in the next cycle. The
comparators of the list are kept out of the merge.

- **Compare.** The lanes of the pair that merges next are compared with every list entry (160
  comparisons), with every lane of the pair in merge (100), and with each other (45, a tie goes
  to the earlier column and then to the lower eta). The pass bits of the lanes arrive from the
  lane logic in the same cycle. The unit registers, for each lane, one-hot, the number of
  passing lanes of its own pair ahead of it.
- **Carry.** Each entry holds, for every lane of the pair that merges next, whether it stays
  ahead of that lane. The bits of an entry are written with the entry in the merge of the
  cycle before, from the comparison with the old list or with the lane that becomes the entry.
- **Merge.** Entry ``i`` moves down by the number of passing lanes that it does not stay ahead
  of, a count of ten bits. The moves never decrease down the list, so four stages of 8, 4, 2
  and 1 places spread the entries without two of them meeting. The entries that stay ahead of
  a lane form a prefix of the list, so the lane lands at the end of that prefix plus the
  passing lanes of its pair ahead of it, and the lanes fill the gaps. A lane or an entry that
  lands beyond entry 15 is dropped.
- **Exit.** The cycle after the last merge drops every entry in or next to a late-failed row
  (``near_fail``, sampled in cycle 81) and makes the ``i``-th kept entry seed ``i``.
  ``seed_overflow`` comes from a count of all passing lanes of the event that saturates at 13.

The drop comes after the cut to 16 entries, as the specification requires, because dropping
first would promote a seventeenth candidate. Every entry that the merge takes stays ahead of
every later lane when keys are equal, because the pairs are merged in evaluation order. The list
is cleared with column 0 of the next event.

Schedule
--------

In release 1 the pair ``(2k, 2k + 1)`` is closed in the cycle after column ``2k + 2``
arrives, decided and compared in the cycle after column ``2k + 4`` arrives, and merged one
cycle later, so pair ``(2, 3)`` merges in cycle 29 and pair ``(26, 27)`` in cycle 77. The
tail runs one cycle per row of the table below, counted from the arrival of column 31.

.. list-table:: Tail cycles in release 1
   :header-rows: 1

   * - Cycle
     - Keys and steps
     - Lanes
     - List
   * - 76
     - step 27, 28, 29
     - pair 28-29 closed, pair 26-27 decided
     - compare 26-27
   * - 77
     - column 31 at the input, keys 30, 31 and 0
     -
     - merge 26-27
   * - 78
     - step 29, 30, 31
     - pair 30-31 closed, pair 28-29 decided
     - compare 28-29
   * - 79
     - step 31, 0, 1
     - pair 0-1 closed and decided, pair 30-31 decided
     - compare 30-31, merge 28-29
   * - 80
     -
     -
     - compare 0-1, merge 30-31
   * - 81
     -
     -
     - merge 0-1, ``row_late_fail`` sampled
   * - 82
     -
     -
     - drop and exit to the seed registers
   * - 83
     -
     -
     - seeds out, ``seeds_ready``

When columns come in consecutive cycles (release 2), steps and compares still fall at least
two cycles apart, because a step needs two new keys. A compare can then meet the merge of the
pair before it, which is what the comparisons against the pair in merge are for. Column 30
must arrive at least one cycle before column 31, so that pair 28-29 is closed in cycle 77 at
the latest. The exit uses the verdict sampled at the end of cycle 81, so column 31 must not
arrive before cycle 77.

Why this structure
------------------

Columns 29, 30, 31, 0 and 1 depend on column 31, which arrives in cycle 77, and the seeds are
due in cycle 83.

- Two banks give the four boundaries that depend on column 31 in two steps. Four banks would
  finish them in one step, but the lanes of pairs 30-31 and 0-1 would still wait for the list,
  so we keep two.
- Comparing a pair in the cycle before its merge, against the list and the pair in merge,
  lets one pair merge per cycle, which the three tail pairs need. The price is the 100
  comparisons against the pair in merge.
- Choosing every place of the new list in one step from the counts, in place of the spread,
  raised the estimate after placement from 50.6 MHz to 56.6 MHz. It took 1,100 more cells, and
  router2 did not converge (about 5,000 overused wires after 20 iterations), so the spread
  stays.
- Keeping the list in order makes the exit a compaction of 16 entries to 12.

Resources and timing
--------------------

Synthesis runs ``synth_ecp5`` on the three files, and place and route runs::

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --out-of-context \
        --sdc clocks.sdc --placer heap --router router2 --seed 1 --timing-allow-fail

with ``create_clock -period 6.25`` (160 MHz) at grade 8 and ``-period 7.5188`` (133 MHz) at
grade 7. ``make ooc`` runs router1, which had not finished after 15 minutes on this design
(97,000 arcs left), so the figures come from router2 with otherwise the same options. The run
with the input register puts one register on ``column_et``, ``column_valid``, ``column_phi`` and
``row_late_fail`` in front of the unit, as ``link_align`` does.

.. list-table:: Out-of-context results
   :header-rows: 1

   * - Run
     - LUT4
     - CCU2C
     - FF
     - ``TRELLIS_COMB``
     - Clock
     - fmax
   * - grade 8
     - 16,708
     - 6,080
     - 4,875
     - 31,426
     - 160 MHz
     - 51.7 MHz
   * - grade 7
     - 16,708
     - 6,080
     - 4,875
     - 31,426
     - 133 MHz
     - 45.6 MHz
   * - grade 8, input register
     - 16,216
     - 6,165
     - 5,061
     - 31,172
     - 160 MHz
     - 52.8 MHz (placed, not routed)

No block RAM or multiplier is used. The worst paths are all in the merge loop of the list:

- grade 8, 19.35 ns (2.17 ns logic, 17.19 ns routing): ``list_ahead``, the count of an entry,
  the spread, and a 6.4 ns net from a spread select to an entry 27 rows away;
- grade 7, 21.94 ns (2.35 ns logic, 19.59 ns routing): the same loop, with a 9.4 ns net from
  the spread to ``list_key``.

With the input register in front, the adders from ``column_et`` to the three key columns are
ten cells deep, about half the cycle, and do not show among the failing paths.

The figures moved as follows (grade 8, out of context).

.. list-table:: Versions of the unit
   :header-rows: 1

   * - Version
     - Seeds in cycle
     - ``TRELLIS_COMB``
     - fmax
   * - two-cycle merges, one bank (``make ooc``, 120 MHz target)
     - 86
     - 21,502
     - 100.7 MHz
   * - one merge per cycle, comparisons carried, two banks (present)
     - 83
     - 31,426
     - 51.7 MHz
   * - as present, every place chosen in one step
     - 83
     - 32,539
     - 56.6 MHz (placed, not routed)

The list alone (``seed_list``) takes 13,021 LUT4, 3,360 CCU2C and 1,128 FF. The 459 key
comparisons (154 in the banks, 160 against the list, 100 against the pair in merge, 45 within
the pair) take about 5,000 of the CCU2C cells, the 40 threshold comparisons and the block-sum
adders the rest.

Verification
------------

The unit testbench (``tests/units/seed_finder``) streams events in the release-1 cadence and
in the six-in-five cadence of release 2, with noise on the column bus between columns,
``frame_valid`` rising in the middle of a frame, the late-failed rows from cycle 81 and the
threshold of the next event written during the current one. It compares the seeds, their
order, ``seed_overflow`` and ``seeds_ready`` in every cycle with ``candidate_list`` and
``select_seeds`` of the model, and it runs copies of the design with schedule faults that
must fail. The events cover uniform events, plateaus across the wrap and over the tail
columns, lone towers at the phi and eta edges, equal keys in every tail column, lattices of 47
to 144 candidates, late-failed rows at the edges and in whole groups, thresholds at and above a
block sum, random pileup events and every event of the case files in ``tests/cases``.

Open points
-----------

- Neither grade meets its clock, by a factor of about three. Every failing path of note runs
  through the merge loop of the list (``list_ahead`` or ``lane_pass``, the counts, the spread,
  the new list), and nine tenths of its delay is routing. The loop holds 656 register bits and
  about 6,000 cells of selects and counts, and the placer spreads them over more than half
  the height of the die. Taking the comparators out of the loop did not make up for the merge
  having one cycle where it had two. A loop of that width will not
  close at 6.25 ns as a single cycle, so the next step is a list whose loop carries only the
  counts and moves the data one cycle behind, or a tail that merges fewer lanes per cycle.
- The unit takes 31,426 cells against 21,502 before and 6,500 LUTs in the unit table of the
  requirements. The growth is bank y (77 comparisons), the comparisons against the pair in
  merge (100), 20 more threshold comparisons, the adders for keys 31 and 0, the key column
  multiplexers and nine more bits per list entry.
- ``make ooc`` uses router1, which did not finish on this unit in 15 minutes. The figures
  above are from router2.
- Router2 did not converge on the run with the input register (6,445 overused wires after 139
  iterations), so its fmax is the estimate after placement.
- A frame with ``frame_valid`` but without column 0 no longer writes an empty seed set. The
  outputs keep the last event's seeds until the next event's ``seeds_ready``.
- A tree merge of the tail was built and measured but not installed. The list takes each
  pair in three pipelined cycles, its comparators are reused in cycles 78 to 80 against the
  three tail pairs, 200 more comparators give the cross comparisons of the tail pairs, and
  cycles 81 and 82 rank, drop and compact. It is bit-exact on the unit testbench (11 of 11)
  but reaches 59.6 MHz at grade 8 out of context with 40,328 cells, the cycle-81 rank adders
  being the worst path (16.78 ns, 12.53 ns of it routing). Any tail that ranks 16 list
  entries against 30 candidates needs about 400 key comparators, so the list itself must
  change (fewer entries or narrower keys, specification and model first) before the tail
  can close.

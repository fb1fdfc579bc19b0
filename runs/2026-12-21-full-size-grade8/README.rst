Full-size place and route of the complete design, grade 8
=========================================================

We placed the whole design with every unit built (re-planned main path, readout, register file,
Ethernet port, flash controller) and its real I/O on the LFE5U-85F, grade 8, CABGA381. The RTL
is commit ``7d0a4c4``, the run was ``make pnr-seeds`` with ``--placer static`` and router1 on
a copy of that tree, one core per seed, on a machine shared with other runs. The design placed
on three seeds but filled 91% of the logic, and after placement nextpnr estimated the proc
clock at 38 to 45 MHz against 120 MHz. Routing did not finish: seeds 1 and 4 still had
275,157 and 260,967 of 301,609 arcs to route after 63 and 59 minutes of router1, with about a
third of each batch ripped up again, when they were stopped. Seeds 2 and 3 were stopped
earlier, seed 3 while it was still legalising after more than an hour. This run decided that the
design must shrink before closure can be tried, and that the seed finder is where it must
shrink.

.. image:: placement.png

The picture is seed 2, placed again alone with ``--no-route`` from the same netlist.

Utilisation
-----------

From the nextpnr log of seed 1 and ``scripts/synth_units.py`` (synthesis of ``3fedc1e``, the
same RTL):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Available
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 76,501
     - 83,640 (91%)
   * - TRELLIS_FF
     - 39,036
     - 83,640 (46%)
   * - DP16KD
     - 118
     - 208
   * - MULT18X18D
     - 13
     - 156

.. list-table:: Logic per unit (LUT4 plus two per CCU2C)
   :header-rows: 1

   * - Unit
     - LUT4 equivalents
     - Estimate
   * - seed finder
     - 27,899
     - 6,500
   * - store and gather
     - 19,407
     - 13,800
   * - record unit and lanes
     - 5,393
     - 2,500
   * - readout
     - 4,755
     - 4,500
   * - Ethernet port
     - 3,604
     - 3,000 (with the register bus)
   * - register file, crossings, flash
     - 1,479
     -
   * - link alignment
     - 1,029
     -

Clocks after placement
----------------------

nextpnr's estimates after placement, before routing, in MHz:

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - Seed 1
     - Seed 2
     - Seed 4
   * - clk_proc
     - 120.00
     - 43.38
     - 38.24
     - 45.33
   * - clk_read
     - 240.04
     - 273.82
     - 278.55
     - 238.66
   * - clk_eth
     - 125.00
     - 98.83
     - 81.53
     - 84.89
   * - receive SCLK, worst of four
     - 120.02
     - 111.52
     - 107.08
     - 121.33
   * - rgmii_rxc
     - 125.00
     - 187.58
     - 169.98
     - 173.46
   * - clk_bunch
     - 40.00
     - 101.50
     - 103.40
     - 101.77

Units out of context
--------------------

Each unit alone with ``--out-of-context``, static or heap placer, seed 1 unless stated, against
a third above its clock (160 MHz proc, 320 MHz store read, 167 MHz eth at grade 8; 133, 267
and 167 MHz at grade 7). These runs were made on the unit RTL of ``7d0a4c4`` with ``make ooc``
or the unit's own ``ooc.sh``; ``make ooc-table`` repeats them all and was not run for this
record.

.. list-table:: Achieved MHz out of context
   :header-rows: 1

   * - Unit
     - Clock
     - Grade 8
     - Grade 7
   * - seed_finder
     - proc
     - 51.7 (router2)
     - 45.6 (router2)
   * - gather with the store
     - proc
     - 129.4
     - 112.1
   * - gather with the store
     - store read
     - 373.7
     - 295.8
   * - store_bank
     - proc, store read
     - 463.4, 545.6
     - 452.1, 472.8
   * - jet_record
     - proc
     - 129.6
     - 115.2
   * - readout
     - proc, eth
     - 146 to 153, 186 to 202 (seeds 1 to 3)
     - not run
   * - eth_core
     - eth, PHY receive
     - 167.0 to 178.1, 203 to 217 (seeds 1 to 4)
     - not run
   * - reg_file
     - eth, proc, bunch
     - 172.2 to 190.8, 230 to 246, 439 to 530 (seeds 1 to 4)
     - not run

Only the Ethernet port, the register file, the store banks and the store read clock of the
gather meet the third. Every proc unit of the main path misses it, and the seed finder misses
its clock by a factor of two.

Cause
-----

The seed finder was rewritten to give the seeds in cycle 83. Its tail merges one column pair
per cycle into the 16-entry list, a loop of about 6,000 cells that spreads over half the die,
and it grew from about 18,200 to about 27,900 LUT4 equivalents. Out of context it reaches
51.7 MHz at grade 8, and the same loop sets the proc estimate here. With it the design fills
91% of the device, and router1 rips up about a third of the arcs it routes, so it makes almost
no progress. The Ethernet clock and the worst receive group are short because the placer had
to spread those units as well.

What followed
-------------

After this run the seed finder's tail was rebuilt as a tree, outside the committed RTL: the
running list takes each pair in three pipelined cycles without a loop, the list's comparators
are reused in cycles 78 to 80 to compare it with pairs 28-29, 30-31 and 0-1, 200 more
comparators give the cross comparisons of the three tail pairs, and cycles 81 and 82 rank,
drop and compact. It is bit-exact on the seed finder's testbench (11 of 11, both cadences),
but it reaches 59.6 MHz out of context at grade 8 (16.78 ns, 12.53 ns of it routing, from the
comparisons of pair 0-1 through the cycle-81 rank adders) and takes 40,328 logic cells, so it
was not installed. These are the second and third structures of the tail that miss 120 MHz
(the earlier two-cycle chain gave the seeds only in cycle 86). Every structure that ranks 16
list entries against 30 tail candidates needs about 400 key comparators, and their routing
sets the cycle. The next attempt must change the list itself (fewer entries or a narrower
key on the comparators, which changes the specification and the model first) or take the
comparisons of the tail out of the chain.

The gather's request path needs a register between the group plans and the 88 request
registers, and the record unit's multiplier product stage is the next to split.

What was not checked
--------------------

- No seed was routed, so there is no routed timing, hold, crossing check or OUTREG check from
  this run, and no bitstream.
- The placement estimates come from a machine shared with other runs and the placer's own
  delay model; the routed figures of the first run were 10 to 35 MHz above its placement
  estimates.

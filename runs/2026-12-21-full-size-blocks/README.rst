Full-size run with the block-rule seed finder, grade 8
=====================================================

We placed the complete design again after the seed finder was rebuilt for one candidate per
block of 4 by 4 towers (commit ``09734a8``). The run was ``make pnr-seeds`` (static placer,
router1, seeds 1 to 4 side by side, one core each) on a copy of that commit, on a machine
shared with unit runs and a CI run. The logic fell from 91% to 84% of the device, but only
seed 2 placed. Seeds 1, 3 and 4 did not get through the static placer's strict legalisation
in 45 minutes and were stopped. The heap placer, tried on seeds 1, 3 and 4 and on seed 3 with
a placement density of 0.8, stopped each time on the same error in the gather's window
registers. Router1 on seed 2 had routed a fifth of the arcs after an hour. There are no
routed figures, no hold, crossing or OUTREG check and no bitstream from this run.

A second run of seed 2 with router2 (the same placement, since the static placer gave the
same wire length at every step) reduced the overused wires from 130,039 to 92,658 in three
iterations and then rose again to 94,069 and 99,462 in the fourth and fifth. It was still
running when this record was written, as was router1 on seed 2, which had 224,042 of its
289,995 arcs left after 7,682 s.

.. image:: placement.png

The picture is seed 2, placed again alone with ``--no-route`` from the same netlist. The
gather (red) fills the left half and the middle, the seed finder (blue) the right side, and
the readout (orange) the upper left corner.

Utilisation
-----------

.. list-table:: Synthesis and packing of ``09734a8``
   :header-rows: 1

   * - Resource
     - Used
     - Available
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 70,719
     - 83,640 (84%)
   * - TRELLIS_FF
     - 40,594
     - 83,640 (48%)
   * - TRELLIS_RAMW
     - 300
     - 10,455
   * - DP16KD
     - 118
     - 208
   * - MULT18X18D
     - 13
     - 156

.. list-table:: Logic per unit (LUT4 plus two per CCU2C), before and after
   :header-rows: 1

   * - Unit
     - ``3fedc1e``
     - ``09734a8``
     - Estimate
   * - seed finder
     - 27,899
     - 20,630
     - 6,500
   * - store and gather
     - 19,407
     - 19,404
     - 13,800
   * - record unit and lanes
     - 5,393
     - 5,514
     - 2,500
   * - readout
     - 4,755
     - 5,644
     - 4,500
   * - Ethernet port
     - 3,604
     - 2,646
     - 3,000 (with the register bus)
   * - register file, crossings, flash
     - 1,479
     - 3,282
     -
   * - receive links and top level
     -
     - 3,605
     - 7,000 (receivers)
   * - link alignment
     - 1,029
     - 956
     -

The figures of ``3fedc1e`` come from ``scripts/synth_units.py`` on the synthesis of that
commit, which counted the register file's crossings and the Ethernet port's buffers under
different instances, so those two rows do not compare line by line.

Placement
---------

.. list-table:: Placement of seed 2 (static placer)
   :header-rows: 1

   * - Step
     - Figure
   * - analytic placement, last iteration
     - HPWL 434,155, overlap COMB 9.9%, FF 1.9%
   * - strict legalisation
     - HPWL 1,088,408
   * - simulated annealing, 857 s
     - HPWL 934,636

.. list-table:: nextpnr's estimates after placement, seed 2, in MHz
   :header-rows: 1

   * - Clock
     - Constraint
     - ``7d0a4c4``, seeds 1 / 2 / 4
     - ``09734a8``, seed 2
   * - clk_proc
     - 120.00
     - 43.38 / 38.24 / 45.33
     - 39.88
   * - clk_read
     - 240.04
     - 273.82 / 278.55 / 238.66
     - 254.52
   * - clk_eth
     - 125.00
     - 98.83 / 81.53 / 84.89
     - 76.08
   * - receive SCLK, worst of four
     - 120.02
     - 111.52 / 107.08 / 121.33
     - 104.92
   * - rgmii_rxc
     - 125.00
     - 187.58 / 169.98 / 173.46
     - 110.17
   * - clk_bunch
     - 40.00
     - 101.50 / 103.40 / 101.77
     - 89.42

Router1 on seed 2 had 289,995 arcs to route. After 3,433 s, 230,548 were left, with about
30% of each batch ripped up, and after 7,682 s 224,042.

The heap placer stopped with::

    ERROR: Unable to find legal placement for cell
    'disc.banks[2].windows[0].hold.window_TRELLIS_FF_Q_7' of type 'TRELLIS_FF' after 10001
    attempts, check constraints and utilisation.

Units out of context
--------------------

Each unit alone, ``--out-of-context``, seed 1, against a third above its clock (160 MHz proc,
320 MHz store read, 167 MHz eth at grade 8; 133, 267 and 167 MHz at grade 7). Rows name the
commit of the unit RTL that was timed.

.. list-table:: Achieved MHz out of context
   :header-rows: 1

   * - Unit
     - Clock
     - Before
     - After
   * - seed finder, grade 8 / 7
     - proc
     - 51.7 / 45.6 (``7d0a4c4``)
     - 93.9 / 78.6 (``09734a8``), 98.4 / 87.5 (``cac1f67``)
   * - gather with the store, grade 8 / 7
     - proc, store read
     - 129.4 / 112.1, 373.7 / 295.8 (``7d0a4c4``)
     - unchanged; a re-pipelined version reached 116.5 / 100.0 and was not installed
   * - record unit, grade 8 / 7
     - proc
     - 129.6 / 115.3 (``7d0a4c4``)
     - 147.5 / 126.3 (``0bf2ab9``)
   * - readout, grade 8, seeds 1 to 3
     - proc, eth
     - 147.6, 147.8, 143.6 and 199.6, 197.6, 180.6 (``e9ea3dd``)
     - 134.8, 136.4, 139.5 and 203.0, 190.3, 190.5 (``f04c069``)

The Ethernet port (167.0 to 178.1 MHz) and the register file (172.2 to 190.8 MHz at eth) were
not timed again. No proc unit of the main path meets the third, and the seed finder misses
the clock itself.

Cause
-----

- The window registers of the gather clear each tower through the flip-flop's synchronous
  reset, so a window of 16 towers has 16 reset nets and its 144 flip-flops pair poorly in the
  slices. There are 88 such windows beside the block RAMs. The heap placer cannot legalise
  them at this fill, and the static placer's strict legalisation more than doubled the wire
  length of its analytic solution, which pulled every clock down.
- The seed finder and the gather together take 40,000 LUT4 equivalents against 20,300
  estimated. The seed finder's front end (keys, comparator banks and lanes) takes about 9,000
  on its own, and its rank still misses 120 MHz alone.
- Router1 rips up a third of what it routes on this placement, as in the run before.

What follows
------------

The window masks must leave the synchronous reset, so that each window has one control set.
An AND in the capture is no answer: synthesized alone, a window then takes 188 LUT4 instead
of 44 with the same 160 flip-flops (16 reset nets, on the clear bits only, instead of 32),
about 12,700 LUT4 more over the 88 windows. The mask has to go into the first adder level,
where each carry-chain LUT has two inputs free for the two mask bits.

The seed finder's front end and the gather must shrink before a routed closure run is worth
its hours. Then the run is repeated on all four seeds.

Not checked
-----------

Routing, hold, the crossing check (``scripts/check_crossings.py``), the OUTREG check and
packing of a bitstream did not run, because no seed was routed. The grade-7 device was not
placed.

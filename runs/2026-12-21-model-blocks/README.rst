Model physics with one candidate per block
==========================================

The candidate list now takes at most one candidate per block of 4 by 4 towers and orders the
candidates by block sum (specification, Candidate list and seeds). We repeated the model study
of ``runs/2026-12-20-model-physics/`` with the same settings on the model before and after that
change, to see what the rule costs. No RTL was involved. The settings, the generator and the
matching are those of the earlier record. ``figures.json`` and ``study.png`` are the new model,
``figures_before.json`` the model with the earlier list rule, both made on the commit that adds
this folder::

    export PYTHONPATH=model
    python3 -m jfmodel study --settings runs/2026-12-20-model-physics/study.json -o <folder>

The earlier rule was run from a copy of the model with the previous ``algorithm.py``. Each run
took about three minutes on one core.

.. image:: study.png

Efficiency
----------

One jet per event, pileup mean 1.0, 30,000 events. The turn-on points move by less than the
bin error of 0.011.

.. list-table:: ``E_true`` at 50% and 95% efficiency
   :header-rows: 1

   * - Threshold
     - Before, 50% / 95%
     - After, 50% / 95%
   * - 50
     - 48.4 / 80.4
     - 48.4 / 80.3
   * - 100
     - 100.9 / 152.3
     - 100.9 / 152.3
   * - 150
     - 153.0 / 222.3
     - 152.9 / 222.3

Resolution
----------

One jet per event, ``E_true`` 100 to 250, 5,000 events per pileup value, the mean and RMS of
``(E_sub - E_true) / E_true``.

.. list-table:: Resolution before and after
   :header-rows: 1

   * - Pileup mean
     - Mean before / after
     - RMS before / after
     - Central mean before / after
     - Central RMS before / after
   * - 0.5
     - -0.064 / -0.064
     - 0.118 / 0.118
     - -0.008 / -0.008
     - 0.044 / 0.044
   * - 1.0
     - -0.035 / -0.035
     - 0.127 / 0.127
     - +0.023 / +0.023
     - 0.062 / 0.062
   * - 2.0
     - 0.000 / +0.005
     - 0.151 / 0.152
     - +0.063 / +0.068
     - 0.100 / 0.102
   * - 3.0
     - +0.012 / +0.019
     - 0.165 / 0.167
     - +0.073 / +0.082
     - 0.123 / 0.126

Up to a pileup mean of 1 nothing changes. At 2 and 3 the central bias grows by 0.005 and
0.009. Fewer pileup seeds pass the block rule, so fewer upward fluctuations are covered, but
the density still falls short of the true mean, and the jets' own discs now keep more of the
pileup above it.

Late CRC errors
---------------

One to four jets per event with a single-bit error in one row, 15,000 events per pileup value,
compared with the record of the same event with the row zeroed.

.. list-table:: Records that differ from the zeroed-row record
   :header-rows: 1

   * - Pileup mean
     - 0, before
     - 0, after
     - 1.0, before
     - 1.0, after
   * - Same record
     - 82.2%
     - 81.5%
     - 54.9%
     - 52.3%
   * - Seed missing within one row of the failed row
     - 5.3%
     - 4.7%
     - 11.1%
     - 8.6%
   * - Seed missing two rows from the failed row
     - 12.4%
     - 13.1%
     - 34.0%
     - 36.9%
   * - Seed missing because it shares its block with a dropped candidate
     -
     - 0.6%
     -
     - 2.2%
   * - Seed pushed out of the candidate list
     - 0
     - 0
     - 0.02%
     - 0
   * - ``seed_overflow`` differs
     - 0
     - 0
     - 5.4%
     - 2.2%

The late rule differs from the zeroed event a little more often, because a dropped block winner
takes the other maxima of its block with it, up to four rows from the failed row, where the
zeroed event keeps one of them (specification, Known deviations). The study counts these
events in a category of their own, which the earlier rule cannot have. ``seed_overflow`` differs less often, since fewer events reach
thirteen candidates.

Not checked
-----------

Events with two real jets 2 to 4 towers apart, where the block rule keeps one seed or two
depending on where the block borders fall, are not part of the generator's settings and were
not measured.

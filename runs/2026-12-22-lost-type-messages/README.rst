Lost trigger type messages and the full-size run, grade 8
=========================================================

The readout ignored own accepts once 64 of them were waiting for a trigger type message. An
entry of the accept queue stayed until its message was matched, and ``ttype_match`` moved its
type pointer only when a message came, so an entry whose type had timed out and whose fragment
had been sent still held its place. With 64 or more type messages lost to parity errors, or
never sent, and no ECR, every further own accept was counted in ``OWN_ACCEPT_IGNORED`` and its
fragment never came. The specification ignores an own accept only for readout disabled, an
invalid L1ID or an event already taken.

The mend is in ``f746e41`` and ``b27c878``:

- One type pointer runs over the queue: the oldest entry whose type is not settled. It moves
  when the head gets its message or when the head's deadline passes. The builder commits an
  entry only once it is settled, so the queue is full at 64 entries of build depth alone.
- A message whose accept is older than the head is classified by a new memory of own flags,
  one DP16KD in 16384 x 1 mode with one bit per accept at its L1ID modulo 16,384. The late
  message of an own accept counts in ``TTYPE_LATE_COUNT``, that of a foreign accept is
  consumed, and a message with more than 16,384 accepts of the period at or after its number
  counts as late (specification, Trigger type).
- ``b27c878`` registers the owed-type test one cycle before the message. Out of context with
  proc at 160 MHz the readout gave 130.5, 123.2 and 118.6 MHz on seeds 1 to 3 of ``f746e41``
  and 135.0, 132.2 and 133.2 MHz on ``b27c878``.

The same layout run carries the flash controller's registered program byte (``6bb13c1``),
the fix of the eth miss on seed 3 of the run before (``runs/2026-12-22-register-bus-mends/``).

We placed and routed ``b27c878`` with ``make synth`` and ``make pnr-seeds`` (static placer,
router1, seeds 1 to 4 side by side, one core each) from ``git archive`` of that commit. The
RTL has not changed since, so the figures hold for the head.

.. image:: placement.png

The picture is seed 1.

Tests against the RTL before the mend
-------------------------------------

Each new test was run on the RTL of ``df195e1`` with the testbench of the head.

.. list-table::
   :header-rows: 1

   * - Test
     - ``df195e1``
     - ``b27c878``
   * - top ``tb_readout_lost_types`` (first 66 type messages with bad parity)
     - own accepts with L1ID 64 to 66 and 131 to 133 ignored, fragments from 64 on differ
     - 160 of 160 fragments, counters equal the model
   * - top ``tb_readout_no_types`` (no type message)
     - datagrams 64 to 90 never came, ``OWN_ACCEPT_IGNORED`` 27
     - 91 of 91
   * - unit ``lost_types``
     - 6 own accepts ignored
     - 180 fragments, 114 late
   * - unit ``no_types``
     - 64 taken, 28 ignored
     - 92 fragments
   * - unit ``lost_types_foreign``
     - 2 ignored
     - 105 fragments, 101 late, 2 spare
   * - unit ``own_window``
     - 5 late types for 7
     - pass

The unit folder's planted faults catch 17 of 17 faults, and one fault, the older stage of the
own-flag bypass, is a listed miss (``tests/units/readout/README.rst``). On a clean clone of
``59e1573`` ``.ci/run`` passed in 30.1 minutes beside this layout run: short set 2,853 of
2,853, 471 model and flow tests, readout unit 48 of 48. ``sim/tb/run.py --all`` passed 5,020
of 5,020 in Verilator on ``59e1573``.

Layout results
--------------

.. list-table:: Achieved MHz, proc / eth (constraints 120 / 125)
   :header-rows: 1

   * - Seed
     - ``793ab4e``
     - ``b27c878``
   * - 1 (committed)
     - 76.90 / 126.20
     - 79.73 / 128.62
   * - 2
     - 79.73 / 129.05
     - 83.10 / 134.03
   * - 3
     - 74.17 / 112.46
     - 76.59 / 124.73
   * - 4
     - 81.27 / 125.82
     - not routed

Seeds 1, 2 and 3 routed (router1 3,467, 5,450 and 6,390 s). On seeds 1 and 2 every clock
other than proc meets its constraint; on seed 3 eth misses too, by 0.017 ns. nextpnr reports
no hold violation on the three, and the worst hold slack from the routed SDF is 0.304 ns
(seed 1) and 0.322 ns (seeds 2 and 3). On seed 1 the OUTREG check passes on its 88
blocks, the crossing check passes on all 28 rows, and ``ecppack`` packs the routed
configuration. Synthesis gives 38,727 LUT4, 10,288 CCU2C and 119 DP16KD. Router1 had
not finished seed 4 after 8,466 s, with 67,368 arcs still overused and falling by about
1,000 every 100 s, so we stopped it. Its placement estimate, proc 55.3 and eth 115.3 MHz, lies
near those of the other three seeds (proc 54.5 to 57.7, eth 118.2 to 121.3 MHz).

Eth meets 125 MHz on the committed seed with 0.225 ns to spare and on seed 2 with 0.539 ns,
and misses on seed 3 by 0.017 ns. On seeds 1 and 3 the worst eth path is the same: from the
request's register address (``ethernet.core.requests.reg_address``; on seed 1 yosys names the
flip-flop after the flash buffer read address that it also feeds) through the register
file's domain and mask decode into the enable of the settings transfer, with 6.0 ns of its
8.0 ns in routing on seed 3::

    clk-to-q   0.40   0.40 ethernet.core.requests.reg_address (67, 9)
    routing    1.48   6.34 registers.bunch_settings.clear_wanted ... (60, 14) -> (38, 8)
    setup      0.00   8.02 registers.settings.transfer_end CE (38, 9)

A register stage in that decode is the next step for this path; it is not made here,
because it needs a new layout run. No
endpoint in the flash controller is among the five worst eth endpoints of seeds 1 and 3.

Proc stays where the seed finder's rank sets it. Seed 1::

    instance                  endpoints  failing    worst  total negative
    seeds                         11283     1736   -4.210         -2895.4
    align                          3696      185   -1.802           -98.6
    disc                          13413      243   -1.762          -106.8
    accept_pipeline               13973       12   -1.677           -15.3
    output_record                  3665       24   -1.279            -6.8

The readout (``accept_pipeline``) has 12 failing endpoints against 28 on seed 1 of
``793ab4e``, and its worst slack is -1.677 ns against -1.830 ns.

The netlist smoke test (``make smoke``) first failed on ``b27c878``: the behavioural DP16KD
model in ``sim/ecp5`` modelled data widths 9, 18 and 36 only and stopped at time zero on the
own-flag block, which synthesis maps in 16384 x 1 mode. With the model of ``0617e5e``, which
has the narrow widths, it passes: 8 of 8 records. The RTL simulations infer that memory from a
Verilog array and were not affected.

Not checked
-----------

The OUTREG, crossing and packing checks ran on seed 1 only. The grade-7 device was not placed.
No bitstream was loaded on a board. Icarus ran the readout unit scenarios but not the
top-level set.

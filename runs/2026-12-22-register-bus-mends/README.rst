Register bus mends and their full-size run, grade 8
===================================================

Three faults could lose a readout datagram or the register bus itself. A readout datagram went
to UDP port 0 when ``READOUT_PORT`` was written 0 between the sender's request and the grant,
because the sender tested the port and the transmitter loaded it again three cycles later.
``PHY_CONTROL`` bit 0 held the PHY in reset until a register write cleared it, and that write
had to pass the PHY. Some management writes through ``MDIO_ACCESS``, a group MAC override
and an unreachable IP override could cut the bus off in the same way.

The mends are in ``b13f1b3``, ``3935ab1`` and ``793ab4e``:

- The transmitter tests ``READOUT_PORT`` and registers it in the same cycle, the cycle before
  its grant, so no datagram leaves to port 0.
- ``PHY_CONTROL`` bit 0 asks for one PHY reset, 10 ms long, 1 ms after the request ends, and
  clears itself when the pin rises. The reboot shares the new ``delayed_pulse`` sequencer.
- Management writes that stop the link on every PHY, a group ``MAC_HIGH`` and an
  ``IP_ADDRESS`` in 0/8, 127/8 or from 224 up answer status 4.
- A request held on port 0 kept the fragment FIFO's read side, and so BUSY, waiting through a
  proc reset. The FIFO now shows ``frag_flush``, and the sender gives the fragment up. It
  withdraws a request only when the port has been 0 for two cycles and no grant has come,
  because the transmitter decides a cycle ahead (the race of ``3935ab1``).

We placed and routed ``793ab4e`` with ``make pnr-seeds`` (static placer, router1, seeds 1 to
4 side by side, one core each). The RTL has not changed since, so the figures hold for the
head.

.. image:: placement.png

The picture is seed 1.

Tests against the RTL before the mends
--------------------------------------

Each new test was run on a copy of the earlier RTL with the testbench of the head.

.. list-table::
   :header-rows: 1

   * - Test
     - Earlier RTL
     - Result there
     - ``793ab4e``
   * - eth ``readout_port``
     - ``22db0db``
     - datagrams to port 0 at offsets R+0 and R+1
     - pass
   * - eth ``readout_hold``
     - ``b13f1b3``
     - write side still in reset 10 us after the proc reset, stale fragment sent
     - pass
   * - eth ``frag_flush``
     - ``3935ab1``
     - three late-port trials, granted frame without payload
     - pass
   * - control PHY reset tests (5)
     - ``22db0db``
     - pin low from the write and never released
     - pass
   * - control ``mdio_link_check``
     - ``22db0db``, ``b13f1b3``
     - every refused write sent; register 4 and 9 cases sent
     - pass
   * - control ``address_refusal``
     - ``b13f1b3``
     - all 23 refusals taken
     - pass
   * - top ``tb_regs_phy_reset``
     - ``22db0db`` (count made a parameter only)
     - answer lost in the PHY, no request answered again
     - pass
   * - top ``tb_readout_port_flips``
     - ``22db0db``
     - three datagrams to port 0
     - pass

The planted faults of both unit folders are caught (eth 6 of 6 in Icarus, control 6 of 6 in
Verilator).

Layout results
--------------

.. list-table:: Achieved MHz, proc / eth (constraints 120 / 125)
   :header-rows: 1

   * - Seed
     - ``983e414``
     - ``793ab4e``
   * - 1 (committed)
     - 78.28 / 126.60
     - 76.90 / 126.20
   * - 2
     - 74.11 / 138.16
     - 79.73 / 129.05
   * - 3
     - 71.40 / 134.90
     - 74.17 / 112.46
   * - 4
     - 92.64 / 133.07
     - 81.27 / 125.82

All four seeds routed (router1 4,296 to 7,610 s). Every other clock met its constraint on
every seed, nextpnr reported no hold violation, and the worst hold slack from the routed SDF
was 0.304 ns. On seed 1 the OUTREG check passes, the crossing check passes on all 28 rows,
and ``ecppack`` packs the routed configuration. Synthesis gives 39,120 LUT4 and 10,314 CCU2C.

Proc stays where the seed finder's rank sets it, as before::

    instance                  endpoints  failing    worst  total negative
    seeds                         11286     1290   -4.671         -1540.7
    disc                          13410      299   -1.951          -164.2
    accept_pipeline               14323       28   -1.830           -21.7
    align                          3686      170   -1.715           -88.4

Eth now has little margin. It met on seeds 1, 2 and 4 (0.052 to 0.251 ns) and missed on
seed 3 by 0.892 ns. There a register that gates the flash buffer's read data (by its name
and fan-out ``written_hold``, not traced further) was placed 75 rows from the program-byte
multiplexer of the flash controller, which it reaches through ``buffer_read_data``::

    clk-to-q   0.40   0.40 registers.flash_read_data_LUT4_Z_C_TRELLIS_FF_Q (91, 92)
    routing    4.56   4.95 registers.flash_read_data_LUT4_Z_C[0] (91, 92) -> (75, 17)
    setup      0.00   8.89 flash_mosi_..._TRELLIS_FF_CE_1.DI (68, 20)

The program byte is needed only once in 64 cycles, so a register between the buffer and the
multiplexer would take this path off eth. It is not made here, because the new layout run
would not have finished in this session.

Not checked
-----------

The OUTREG, crossing and packing checks ran on seed 1 only. The grade-7 device was not placed.
No bitstream was loaded on a board. ``sim/tb/run.py --all`` was not run on this RTL.

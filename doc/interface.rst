Board interface
===============

The board takes a whole calorimeter event on twenty tower links every 24 crossings, with the
bunch clock and the timing line beside them, and sends up to twelve ranked jets on ten output
lanes 40 crossings later. BUSY goes back to the central trigger. A Gigabit Ethernet port
through an RGMII PHY carries the register bus and the readout fragments, and the configuration
flash holds the main and fallback images.

This note gives what is seen at the ports and registers. The formats, the register map and the
rules of each unit are in the specification (``doc/specification.rst``), and this note names
the section instead of repeating them.

Ports
-----

The board uses 65 port bits. An LVDS port is named by its true pin, and the pin plan
(``doc/pinplan.rst``) gives the complement ball of every pair and the reasons for each
placement. Every LVDS input has the 100 ohm on-chip termination (``DIFFRESISTOR=100``), so
the board must not terminate these pairs again. ``constraints/pinplan.csv`` is the source of
the balls, banks and standards below, and ``constraints/jf_top.lpf`` is generated from it.

Timing and BUSY
~~~~~~~~~~~~~~~

===============  ====  ====  ========  ===  =======================================
Port             Ball  Bank  Standard  Dir  Function
===============  ====  ====  ========  ===  =======================================
``bunch_clk_p``  A4    7     LVDS      in   bunch clock, 40 MHz, main PLL reference
``ttc_data_p``   B5    7     LVDS      in   timing line, accept and broadcast bits
``busy_p``       J4    6     LVDS      out  BUSY to the central trigger
===============  ====  ====  ========  ===  =======================================

Tower links
~~~~~~~~~~~

=================  ====  ====  ========  ===  ===========================================
Port               Ball  Bank  Standard  Dir  Function
=================  ====  ====  ========  ===  ===========================================
``rx_clk_p[0]``    F2    7     LVDS      in   forwarded clock of receive group 0, 240 MHz
``rx_data_p[0]``   E5    7     LVDS      in   tower link 0 (eta row 0), group 0
``rx_data_p[1]``   B2    7     LVDS      in   tower link 1 (eta row 1), group 0
``rx_data_p[2]``   D2    7     LVDS      in   tower link 2 (eta row 2), group 0
``rx_data_p[3]``   H5    7     LVDS      in   tower link 3 (eta row 3), group 0
``rx_data_p[4]``   G3    7     LVDS      in   tower link 4 (eta row 4), group 0
``rx_clk_p[1]``    H2    6     LVDS      in   forwarded clock of receive group 1, 240 MHz
``rx_data_p[5]``   G2    6     LVDS      in   tower link 5 (eta row 5), group 1
``rx_data_p[6]``   J3    6     LVDS      in   tower link 6 (eta row 6), group 1
``rx_data_p[7]``   H1    6     LVDS      in   tower link 7 (eta row 7), group 1
``rx_data_p[8]``   L4    6     LVDS      in   tower link 8 (eta row 8), group 1
``rx_data_p[9]``   N4    6     LVDS      in   tower link 9 (eta row 9), group 1
``rx_clk_p[2]``    J20   2     LVDS      in   forwarded clock of receive group 2, 240 MHz
``rx_data_p[10]``  J18   2     LVDS      in   tower link 10 (eta row 10), group 2
``rx_data_p[11]``  G19   2     LVDS      in   tower link 11 (eta row 11), group 2
``rx_data_p[12]``  F20   2     LVDS      in   tower link 12 (eta row 12), group 2
``rx_data_p[13]``  E20   2     LVDS      in   tower link 13 (eta row 13), group 2
``rx_data_p[14]``  D20   2     LVDS      in   tower link 14 (eta row 14), group 2
``rx_clk_p[3]``    J19   2     LVDS      in   forwarded clock of receive group 3, 240 MHz
``rx_data_p[15]``  C20   2     LVDS      in   tower link 15 (eta row 15), group 3
``rx_data_p[16]``  K16   2     LVDS      in   tower link 16 (eta row 16), group 3
``rx_data_p[17]``  H18   2     LVDS      in   tower link 17 (eta row 17), group 3
``rx_data_p[18]``  J17   2     LVDS      in   tower link 18 (eta row 18), group 3
``rx_data_p[19]``  F17   2     LVDS      in   tower link 19 (eta row 19), group 3
=================  ====  ====  ========  ===  ===========================================

Output lanes
~~~~~~~~~~~~

================  ====  ====  ========  ===  ==========================================
Port              Ball  Bank  Standard  Dir  Function
================  ====  ====  ========  ===  ==========================================
``tx_data_p[0]``  C4    7     LVDS      out  output lane 0, group 0
``tx_data_p[1]``  E4    7     LVDS      out  output lane 1, group 0
``tx_data_p[2]``  F4    7     LVDS      out  output lane 2, group 0
``tx_data_p[3]``  C1    7     LVDS      out  output lane 3, group 0
``tx_data_p[4]``  H4    7     LVDS      out  output lane 4, group 0
``tx_clk_p[0]``   A2    7     LVDS      out  forwarded clock of output group 0, 240 MHz
``tx_data_p[5]``  K2    6     LVDS      out  output lane 5, group 1
``tx_data_p[6]``  K4    6     LVDS      out  output lane 6, group 1
``tx_data_p[7]``  N3    6     LVDS      out  output lane 7, group 1
``tx_data_p[8]``  N2    6     LVDS      out  output lane 8, group 1
``tx_data_p[9]``  P1    6     LVDS      out  output lane 9, group 1
``tx_clk_p[1]``   M4    6     LVDS      out  forwarded clock of output group 1, 240 MHz
================  ====  ====  ========  ===  ==========================================

Ethernet
~~~~~~~~

================  ====  ====  ======================  ======  ====================================
Port              Ball  Bank  Standard                Dir     Function
================  ====  ====  ======================  ======  ====================================
``rgmii_rxc``     B12   1     LVCMOS33                in      RGMII receive clock, 125 MHz
``rgmii_rxd[0]``  C12   1     LVCMOS33                in      RGMII receive data bit 0
``rgmii_rxd[1]``  D12   1     LVCMOS33                in      RGMII receive data bit 1
``rgmii_rxd[2]``  E12   1     LVCMOS33                in      RGMII receive data bit 2
``rgmii_rxd[3]``  A12   1     LVCMOS33                in      RGMII receive data bit 3
``rgmii_rx_ctl``  A13   1     LVCMOS33                in      RGMII receive control
``rgmii_txc``     B13   1     LVCMOS33 8 mA, fast     out     RGMII transmit clock, 125 MHz
``rgmii_txd[0]``  C13   1     LVCMOS33 8 mA, fast     out     RGMII transmit data bit 0
``rgmii_txd[1]``  D13   1     LVCMOS33 8 mA, fast     out     RGMII transmit data bit 1
``rgmii_txd[2]``  E13   1     LVCMOS33 8 mA, fast     out     RGMII transmit data bit 2
``rgmii_txd[3]``  A14   1     LVCMOS33 8 mA, fast     out     RGMII transmit data bit 3
``rgmii_tx_ctl``  C14   1     LVCMOS33 8 mA, fast     out     RGMII transmit control
``phy_mdc``       D14   1     LVCMOS33 4 mA           out     PHY management clock
``phy_mdio``      E14   1     LVCMOS33 4 mA, pull-up  in/out  PHY management data
``phy_reset_n``   A15   1     LVCMOS33 4 mA           out     PHY reset, low active
``osc_25m``       A19   1     LVCMOS33                in      25 MHz oscillator, eth PLL reference
================  ====  ====  ======================  ======  ====================================

Board straps, flash and reboot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  ====  ======================  ===  =============================
Port             Ball  Bank  Standard                Dir  Function
===============  ====  ====  ======================  ===  =============================
``geo_addr[0]``  C9    0     LVCMOS33 pull-up        in   geographic address bit 0
``geo_addr[1]``  D10   0     LVCMOS33 pull-up        in   geographic address bit 1
``geo_addr[2]``  E10   0     LVCMOS33 pull-up        in   geographic address bit 2
``geo_addr[3]``  B9    0     LVCMOS33 pull-up        in   geographic address bit 3
``geo_addr[4]``  C10   0     LVCMOS33 pull-up        in   geographic address bit 4
``geo_addr[5]``  A9    0     LVCMOS33 pull-up        in   geographic address bit 5
``flash_cs_n``   R2    8     LVCMOS33 8 mA, pull-up  out  flash chip select, low active
``flash_mosi``   W2    8     LVCMOS33 8 mA           out  flash data to the flash
``flash_miso``   V2    8     LVCMOS33 pull-up        in   flash data from the flash
``reconfig_n``   T3    8     LVCMOS33 4 mA, pull-up  out  reboot, looped to PROGRAMN
===============  ====  ====  ======================  ===  =============================

Behaviour at the ports
----------------------

Timing line and BUSY
~~~~~~~~~~~~~~~~~~~~

The timing line carries the accept bit in the first half of every crossing and the broadcast
bit in the second half (Timing line). At the board's pins each bit must be stable from 0.31 ns
before to 3.20 ns after the end of its half-crossing, so the sender launches the accept bit 3.2
to 12.2 ns and the broadcast bit 15.7 to 24.7 ns after the rising edge of the bunch clock, and
best at 7.7 and 20.2 ns. The window rests on an assumed sampling offset of 0 to 3.0 ns (pin
timing notes, Timing line).

``busy_p`` reads 1 while the board is busy (BUSY). Before configuration and while the FPGA
reconfigures, the pair is not driven, so the receiving end must read an undriven pair as busy.
When it is asserted and released is given in the specification's section on BUSY.

Tower links and output lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame, its timing against the forwarded clock and the skew window are in Tower links, and
the record, the lane order, the idle word and the forwarded clock pattern in Output record.
The lanes send the idle word between records, before the frames are aligned and while proc is
in reset. A record under way when proc enters reset is cut, so its receiver sees a CRC error.
While the main PLL is unlocked the lanes carry no defined pattern.

A record has ten ticks, and its last bit leaves the pins exactly 1000 ns after the bunch-clock
edge of the event's first crossing. A jet word carries no area field. The receiver takes the
area from the seed eta:

.. list-table:: Area of a jet from its eta field
   :header-rows: 1

   * - Seed eta
     - Area (towers)
   * - 0, 19
     - 46
   * - 1, 18
     - 55
   * - 2, 17
     - 64
   * - 3, 16
     - 73
   * - 4, 15
     - 80
   * - 5 to 14
     - 81


Ethernet and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The port runs at 1000 Mb/s only. ``rgmii_txc`` leaves edge-aligned with ``rgmii_txd`` and
``rgmii_tx_ctl``, and the receive side samples on the edges of ``rgmii_rxc``. We assume that
the PHY adds the clock delay in both directions (RGMII with internal delay), which must be
confirmed for the PHY of the board together with the pin timing budget of this interface.
Management frames on MDC and MDIO follow clause 22 of IEEE 802.3. ``phy_reset_n`` follows
Register bus. The oscillator must stay within 100 ppm, as 1000BASE-T requires.

The register bus listens on UDP port 50000 and readout datagrams leave from port 50001. The
frames taken, the request and response layouts, the command status codes, the ordering, the
registers with side effects and the register map are in Register bus. The readout datagram and
the fragment are in Readout fragment. Besides register responses and readout datagrams the
board sends only ARP replies for its own IP address and echo replies.

Straps, flash and reboot
~~~~~~~~~~~~~~~~~~~~~~~~

``geo_addr`` is read when the eth reset ends and gives the default MAC and IP addresses and the
module identifier of the fragments (Network addresses, Header and trailer). Its pins are pulled
up, so an open strap reads 1 and the board must ground the 0 bits.

The flash is a SPI flash in mode 0 on the master SPI pins. Its clock leaves on the dedicated
configuration clock pin through USRMCLK, the board ties WP and HOLD high, and the controller
protects the fallback image (Register bus). ``reconfig_n`` is high in normal operation and a
reboot drives it low, which the board loops to PROGRAMN.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, memory, port or
event, and says where the order is free. The last column names the section of the
specification that holds the rule, or says that the rule is given here only.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Requests
     - Outcome
     - Rule
   * - counter clear (``COMMAND`` bit 0) in the cycle of an increment of that counter
     - the increment is kept, the counter reads 1
     - here
   * - write 1 to a ``STICKY`` or ``ROW_ERRORS`` bit in the cycle in which the hardware sets
       it
     - the bit stays set
     - here
   * - read-modify-write against a hardware update of the same register
     - the read-modify-write is one step of the register file, and a hardware set in that
       step wins as for a write
     - here
   * - read of a counter or status while the owner updates it
     - the value of one snapshot, before or after the update, never a mix of the two
     - here
   * - two commands in one datagram, to the same register or not
     - they run in datagram order, the second sees the first's effect, and one response
       holds both results in order
     - Ordering and retries
   * - two request datagrams
     - arrival order, every command of the first before the second, and responses in the
       same order. One whose sequence number is not ahead of the last request run when its
       turn comes is dropped without a response (``REQUEST_DROP_COUNT``).
     - Ordering and retries
   * - the same request delivered twice, or an older request delivered after a newer one
     - the later copy or the older request is dropped without a response and counted in
       ``REQUEST_DROP_COUNT``. A retry with a new number runs again, so only requests without
       side effects may be retried.
     - Ordering and retries
   * - register access to a domain in reset
     - status 1 and no effect. A setting is a register of the eth domain, so a write to it is
       stored and reaches proc after the release.
     - Request and response, Resets
   * - counter clear while proc is in reset or enters reset
     - the clear completes as soon as eth sees the reset, with status 0, and the proc
       counters are cleared by the reset. Reads of proc counters answer status 1 until the
       release.
     - Settings crossing, Resets
   * - read of a proc counter right after a counter clear
     - returns only the counts made since the clear, because the clear completes only after
       two snapshots that follow its acknowledge
     - Ordering and retries, Settings crossing
   * - register access in the first cycle after a reset ends
     - status 1 until eth has seen the release and, for proc, until the settings image is
       captured, at most 32 eth cycles. Accesses after that run normally. After an eth reset
       the receive path starts 8 eth cycles (64 ns) after eth, so a request whose frame starts
       at the pins before then is dropped without a count.
     - Resets
   * - write of ``RESET`` bit 6 and the requests behind it
     - the request that wrote it runs to its end and is answered. The receive path is reset
       once and takes no frame from the write until its release, so frames that reach the
       board meanwhile are lost without a count. The bit reads 0 once that request has ended.
     - Register map, Resets
   * - write of ``PHY_CONTROL`` bit 0 and the requests behind it
     - the request that wrote it runs to its end and is answered. ``phy_reset_n`` is low from
       1 ms after its last command for 10 ms. Frames that reach the PHY from then until its
       link is up again are lost and not counted, and readout datagrams sent meanwhile are
       lost and counted as sent. The bit reads 1 until ``phy_reset_n`` rises, and from the end
       of the request until then writes to it change nothing.
     - Register map, PHY management
   * - ``READOUT_PORT`` written 0 while a datagram waits for the transmitter
     - the port is tested and taken in the cycle before the grant. A write that takes effect
       by that cycle holds the datagram until the port is not 0 and the datagram leaves to
       that port, and a later write applies to the next datagram. No datagram leaves to port
       0. A proc reset while the datagram is held loses it with the other fragments.
     - Register map, Transmit arbitration
   * - write that cuts the register bus off (``MDIO_ACCESS``, ``MAC_HIGH`` and ``IP_ADDRESS``
       values refused by the register map)
     - status 4, and nothing changes
     - Register map
   * - setting written during an event
     - applies at the first ``event_tick`` 0 after its capture, and a capture in the cycle of
       ``event_tick`` 0 waits one event. The settings of one datagram land together.
     - Settings crossing
   * - setting written while a settings transfer runs
     - held in the register file and sent with the next transfer
     - Settings crossing
   * - ``BCR_VALUE`` written as a BCR arrives
     - the BCR uses the value captured in the bunch domain before its crossing
     - Settings crossing
   * - write to the MAC or IP override while frames are in flight
     - the new address applies to frames that start after the write completes, and the
       response to the write leaves from the old address
     - Network addresses
   * - ARP reply, register response and readout datagram ready at once
     - ARP reply, then register response, then readout, and a frame already started is never
       cut
     - Transmit arbitration
   * - ECR and accept in the crossing of the ECR's parity bit
     - the accept comes first, takes the old ECRID and L1ID, and as an accept of the old
       period is discarded by the ECR if it is own (``ECR_DISCARD_COUNT``). An accept in the
       next crossing, in which the ECR takes effect, is the first of the new period (L1ID 0).
     - here
   * - ECR during a partial fragment
     - the partial words are dropped on the write side and never reach eth, committed
       fragments are sent, and the event is counted as discarded
     - Event-counter reset, Fragment FIFO
   * - ECR in the proc cycle of a fragment commit
     - the ECR wins. The fragment is not committed or sent, it is counted in
       ``ECR_DISCARD_COUNT``, and the next fragment is written where it began.
     - Event-counter reset, Fragment FIFO
   * - ECR during a copy from the ring
     - the copy stops and its buffer slot is free again
     - Event-counter reset
   * - trigger type message against its timeout in the same crossing
     - a type whose parity bit is in the crossing ``TTYPE_TIMEOUT`` after the accept is used
     - Trigger type
   * - two own accepts selecting one event (after a change of ``ACCEPT_LATENCY``)
     - the first is taken, the second is counted in ``OWN_ACCEPT_IGNORED``
     - Accepts and event numbers
   * - own accept before the event's record is complete
     - the copy waits for cycle 118 of the event, and the order of copies is the order of
       accepts
     - Event ring and event buffer
   * - copy waiting for a buffer slot and a fragment commit in the same cycle
     - the freed slot is available to the copy in the next cycle
     - here
   * - BUSY threshold changed while above it
     - the flags are evaluated against the new value from the ``event_tick`` 0 at which it
       applies, and the change itself neither sets nor clears a flag
     - BUSY
   * - a forcing cause of BUSY and the count flags
     - BUSY is asserted while any of them holds, and released only when none does
     - BUSY
   * - builder writes and eth reads on the fragment FIFO
     - order free. Eth reads only below the published pointer, and the builder stalls when
       the FIFO is full.
     - Fragment FIFO
   * - eth reset with fragments in the FIFO
     - those fragments are lost (``STICKY`` bit 9), and the fragment in progress is written
       again after the release
     - Fragment FIFO
   * - proc reset during a readout datagram
     - the datagram is sent to its end with its own words. Fragments whose datagram has not
       started and the fragment in progress are lost, and the builder writes again only
       after both sides of the FIFO have been reset and released.
     - Fragment FIFO, Resets
   * - receive group reset during a frame
     - the group's five rows are cut in that event and down until they lock again, the other
       groups and the latency are unaffected
     - Resets, Row status
   * - ``RESET`` bit of a receive group and its clock watchdog
     - either holds the group in reset, and it is released when both have let go
     - here
   * - proc reset during a settings transfer
     - the transfer is dropped, both sides of the handshake are reset, and eth sends the
       whole image again after the release
     - Settings crossing, Resets
   * - flash command, buffer access or address write while the flash controller is busy
     - status 5 and no effect, and the running operation keeps its address and data
     - Request and response, and here for the address
   * - flash program or erase in the fallback region
     - refused, ``FLASH_STATUS`` bit 1 set, the flash untouched
     - Register map
   * - reboot command followed by other commands in the same datagram
     - the other commands run and the response is sent before ``reconfig_n`` falls
     - Register map

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash is a 128 Mbit SPI NOR flash (W25Q128JV or equal). Flash bytes 0x000000 to 0x3FFFFF
hold the fallback image, which the board never writes, and 0x400000 to 0x7FFFFF the main
image. The flash clock runs at 15.6 MHz in SPI mode 0.

Registers
~~~~~~~~~

Every register of the board, with the rules and contents in the specification's Register map.
The domain is the clock domain that holds the register. A register answers status 1 while its
domain is in reset. The counters of the bunch domain (0x260 to 0x270) reach eth through the
proc status snapshot, so they also answer status 1 while proc is in reset.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Access
     - Domain
   * - 0x000
     - ``BOARD_ID``
     - 32
     - 0x4A460001
     - RO
     - eth
   * - 0x004
     - ``GEO_ADDR``
     - 6
     - pins
     - RO
     - eth
   * - 0x008
     - ``MAC_HIGH``
     - 16
     - 0
     - RW
     - eth
   * - 0x00C
     - ``MAC_LOW``
     - 32
     - 0
     - RW
     - eth
   * - 0x010
     - ``IP_ADDRESS``
     - 32
     - 0
     - RW
     - eth
   * - 0x014
     - ``READOUT_MAC_HIGH``
     - 16
     - 0
     - RW
     - eth
   * - 0x018
     - ``READOUT_MAC_LOW``
     - 32
     - 0
     - RW
     - eth
   * - 0x01C
     - ``READOUT_IP``
     - 32
     - 0
     - RW
     - eth
   * - 0x020
     - ``READOUT_PORT``
     - 16
     - 0
     - RW
     - eth
   * - 0x030
     - ``COMMAND``
     - 2
     - 0
     - WP
     - eth
   * - 0x034
     - ``RESET``
     - 8
     - 0
     - RW
     - eth
   * - 0x038
     - ``PHY_CONTROL``
     - 1
     - 0
     - RW
     - eth
   * - 0x03C
     - ``MDIO_ACCESS``
     - 32
     - 0
     - RW
     - eth
   * - 0x100
     - ``SEED_THRESHOLD``
     - 12
     - 16
     - RW
     - eth
   * - 0x104
     - ``FRAME_PHASE``
     - 5
     - 0
     - RW
     - eth
   * - 0x108
     - ``BCR_VALUE``
     - 12
     - 0
     - RW
     - eth
   * - 0x10C
     - ``LINK_ENABLE``
     - 20
     - 0xFFFFF
     - RW
     - eth
   * - 0x110
     - ``ACCEPT_LATENCY``
     - 9
     - 100
     - RW
     - eth
   * - 0x114
     - ``TTYPE_TIMEOUT``
     - 16
     - 512
     - RW
     - eth
   * - 0x118
     - ``TTYPE_DEFAULT``
     - 8
     - 0x00
     - RW
     - eth
   * - 0x11C
     - ``BUSY_EVENTS``
     - 5
     - 8
     - RW
     - eth
   * - 0x120
     - ``BUSY_WORDS_ON``
     - 12
     - 1024
     - RW
     - eth
   * - 0x124
     - ``BUSY_WORDS_OFF``
     - 12
     - 512
     - RW
     - eth
   * - 0x128
     - ``JET_CAP``
     - 4
     - 12
     - RW
     - eth
   * - 0x12C
     - ``READOUT_MODE``
     - 2
     - 0
     - RW
     - eth
   * - 0x130
     - ``SOURCE_ID``
     - 32
     - 0
     - RW
     - eth
   * - 0x134
     - ``RUN_NUMBER``
     - 32
     - 0
     - RW
     - eth
   * - 0x200
     - ``STATUS``
     - 15
     - 0
     - RO
     - eth
   * - 0x204
     - ``STICKY``
     - 17
     - 0x00001
     - W1C
     - eth
   * - 0x208
     - ``LINK_LOCKED``
     - 20
     - 0
     - RO
     - proc
   * - 0x20C
     - ``ROW_ERRORS``
     - 20
     - 0
     - W1C
     - eth
   * - 0x210
     - ``L1ID``
     - 32
     - 0
     - RO
     - proc
   * - 0x220
     - ``EVENT_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x224
     - ``ACCEPT_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x228
     - ``OWN_ACCEPT_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x22C
     - ``OWN_ACCEPT_IGNORED``
     - 32
     - 0
     - RO
     - proc
   * - 0x230
     - ``FRAGMENT_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x234
     - ``DATAGRAM_COUNT``
     - 32
     - 0
     - RO
     - eth
   * - 0x238
     - ``OVERFLOW_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x23C
     - ``ECR_DISCARD_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x240
     - ``TTYPE_TIMEOUT_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x244
     - ``TTYPE_LATE_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x248
     - ``TTYPE_SPARE_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x24C
     - ``TTYPE_LOST_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x250
     - ``ROW_FAIL_COUNT``
     - 32
     - 0
     - RO
     - proc
   * - 0x254
     - ``BUSY_CYCLES``
     - 32
     - 0
     - RO
     - proc
   * - 0x260
     - ``BCR_COUNT``
     - 16
     - 0
     - RO
     - bunch
   * - 0x264
     - ``ECR_COUNT``
     - 16
     - 0
     - RO
     - bunch
   * - 0x268
     - ``TTYPE_COUNT``
     - 16
     - 0
     - RO
     - bunch
   * - 0x26C
     - ``RESERVED_COUNT``
     - 16
     - 0
     - RO
     - bunch
   * - 0x270
     - ``PARITY_ERROR_COUNT``
     - 16
     - 0
     - RO
     - bunch
   * - 0x280
     - ``RX_FRAME_COUNT``
     - 32
     - 0
     - RO
     - eth
   * - 0x284
     - ``RX_ERROR_COUNT``
     - 32
     - 0
     - RO
     - eth
   * - 0x288
     - ``RX_DROP_COUNT``
     - 32
     - 0
     - RO
     - eth
   * - 0x28C
     - ``REQUEST_DROP_COUNT``
     - 32
     - 0
     - RO
     - eth
   * - 0x300
     - ``FLASH_ADDRESS``
     - 24
     - 0
     - RW
     - eth
   * - 0x304
     - ``FLASH_COMMAND``
     - 3
     - 0
     - WP
     - eth
   * - 0x308
     - ``FLASH_STATUS``
     - 3
     - 0
     - RO
     - eth
   * - 0x400 to 0x4FC
     - ``FLASH_BUFFER``
     - 32 each
     - 0
     - RW
     - eth

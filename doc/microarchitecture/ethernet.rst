Ethernet port
=============

The Ethernet port connects the board to the network through the RGMII PHY at 1000 Mb/s. The
receive MAC runs on the PHY's receive clock (eth_rx) and writes every frame, whether good or
bad, into a block RAM buffer with a status trailer. Everything else runs on ``clk_eth``. One
frame handler reads the buffer in frame order, checks the headers, and either answers the
frame (ARP and echo replies), hands it to the request executor, or drops it. The executor runs
the commands over the register bus and writes the response into its own block RAM. The
readout sender turns each fragment of the fragment FIFO into one datagram. A transmit engine
picks one source at a time, builds the Ethernet, IPv4 and UDP or ICMP headers, and sends the
frame with preamble, padding, FCS and the inter-frame gap.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clocks
     - Contents
   * - ``eth_port``
     - eth, eth_rx
     - RGMII cells and ``eth_core``
   * - ``eth_rgmii_rx``, ``eth_rgmii_tx``
     - eth_rx, eth
     - DELAYF and IDDRX1F on the receive pins, ODDRX1F on the transmit pins and ``rgmii_txc``
   * - ``eth_core``
     - eth, eth_rx
     - eth_rx reset and watchdog, and the units below
   * - ``eth_mac_rx``
     - eth_rx
     - preamble and SFD, FCS and length checks, buffer writes and trailers
   * - ``eth_rx_buffer``
     - eth_rx, eth
     - 4096 x 9 bits in two ``eth_ram``, 13-bit Gray pointers
   * - ``eth_receive``
     - eth
     - header checks, counts, ARP reply slot, echo reply stream, request hand-over
   * - ``eth_request``
     - eth
     - sequence check, register bus master, response memory (one ``eth_ram``) and its byte
       stream
   * - ``eth_readout``
     - eth
     - fragment FIFO reads and the readout byte stream
   * - ``eth_tx``
     - eth
     - arbitration, header generation, transmit MAC and FCS
   * - ``eth_ram``
     - any two
     - one DP16KD, 2048 x 9 or 512 x 36, output register on
   * - ``eth_crc32``
     - any
     - one byte step of the CRC-32

.. list-table:: Ports of ``eth_port``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_eth``, ``rst_eth``
     - in
     - 1
     - 125 MHz from the eth PLL, reset asserted asynchronously
   * - ``rgmii_rxc``, ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 1, 4, 1
     - PHY receive pins, ``rgmii_rxc`` clocks the eth_rx domain
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - PHY transmit pins, all from ODDRX1F on ``clk_eth``
   * - ``rx_hold``
     - in
     - 1
     - ``RESET`` bit 6
   * - ``rx_in_reset``
     - out
     - 1
     - ``STATUS`` bit 12, high from the request of an eth_rx reset until the buffer runs again
   * - ``mac_address``, ``ip_address``
     - in
     - 48, 32
     - resolved board addresses
   * - ``readout_mac``, ``readout_ip``, ``readout_port``
     - in
     - 48, 32, 16
     - readout destination
   * - ``reg_request``, ``reg_opcode``, ``reg_address``, ``reg_mask``, ``reg_write_data``,
       ``reg_last``
     - out
     - 1, 8, 32, 32, 32, 1
     - register bus command, held until ``reg_done``
   * - ``reg_done``, ``reg_status``, ``reg_read_data``
     - in
     - 1, 8, 32
     - command result
   * - ``frag_level``, ``frag_data``
     - in
     - 12, 32
     - fragment FIFO read port
   * - ``frag_read``, ``frag_sending``
     - out
     - 1, 1
     - pop one word, datagram under way
   * - ``count_rx_frame``, ``count_rx_error``, ``count_rx_drop``, ``count_request_drop``,
       ``count_datagram_sent``
     - out
     - 1 each
     - one-cycle count pulses

The parameter ``RX_DATA_DELAY`` sets the DELAYF taps on the five receive data pins.

RGMII timing
------------

We use the PHY's internal delays in both directions (RGMII-ID), so the FPGA needs no clock
shift. The PHY must be strapped for internal delay on receive and transmit. Settings made
through MDIO are lost at every PHY reset, and the link is needed to make them.

On receive, the PHY places ``rgmii_rxc`` about 2 ns after each data change. The clock enters
on PCLKT1_0 and drives the IDDRX1F cells through the primary clock network, and the data pass
a DELAYF set to ``RX_DATA_DELAY`` taps (0 by default). The rising edge gives bits 3 to 0 and
RX_DV, the falling edge bits 7 to 4 and RX_DV xor RX_ER.

On transmit, ``rgmii_txc`` leaves through an ODDRX1F with D0 high and D1 low, next to the
data cells on the same ``clk_eth`` edges, so clock and data change together at the pins. The
PHY delays its sampling clock by about 2 ns.

.. list-table:: Receive budget at the FPGA pins (ns)
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - PHY data valid around ``rgmii_rxc`` with internal delay (assumed, RGMII v2.0 figure)
     - 1.2
     - 1.2
   * - board skew between clock and data traces (assumed)
     - -0.1
     - -0.1
   * - FPGA window for IDDRX1F with a centred clock on a PCLK pin (assumed)
     - -1.0
     - -1.0
   * - margin
     - 0.1
     - 0.1

.. list-table:: Transmit budget at the PHY (ns)
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - half period
     - 
     - 4.0
   * - PHY internal clock delay, 1.5 to 2.5 (assumed)
     - 1.5
     - -2.5
   * - output skew between ``rgmii_txc`` and data, same bank and cell (assumed)
     - -0.25
     - -0.25
   * - board skew (assumed)
     - -0.1
     - -0.1
   * - PHY setup and hold at its internal flip-flops (assumed)
     - -1.0
     - -0.8
   * - margin
     - 0.15
     - 0.35

Every figure marked assumed must be checked against the PHY data sheet and the ECP5 data sheet
(generic DDR x1 input and output timing). The receive margin is thin. If the clock insertion
delay of the primary network is larger than the data path, the sampling point moves toward
the next data change, and ``RX_DATA_DELAY`` moves the data later by the tap size per tap
(25 ps in our simulation model, not a data sheet figure). nextpnr gives the global network
zero delay, so no run of ours measures that insertion delay.

Receive MAC and buffer
----------------------

``eth_mac_rx`` waits for an idle line after its reset, so a frame under way at the release is
never taken from its middle. It takes an SFD after any number of preamble bytes, including
none. Every byte from the destination address through the FCS is written to the buffer, up to
1518 bytes. When RX_DV falls it writes two trailer entries with bit 8 set:

.. list-table:: Trailer entries
   :header-rows: 1

   * - Entry
     - Bits
     - Content
   * - status
     - 0
     - FCS good (CRC register equal to the residue 0xDEBB20E3)
   * -
     - 1
     - length 64 to 1518 bytes
   * -
     - 2
     - no RX_ER during the frame
   * -
     - 3
     - refusal record, no frame in front of it
   * - refused
     - 7 to 0
     - frames refused for room since the last trailer, saturating at 255

A frame is written only if the buffer has room for a longest frame at its SFD, so a frame is
never cut by a full buffer. The room flag is true while no more than ``4096 - 1522`` entries
are in use (1518 bytes, two trailer entries and two entries for the one-cycle lag of the
flag). A refused frame is counted in the next trailer. So that a refusal does not wait for a
later frame, the MAC writes a refusal record (status bit 3 and the count) as soon as the line
is idle and two entries are free.

The buffer is two DP16KD with their output registers on. Both are read in every cycle, and
the bank is chosen in a third register, so a read returns three cycles after its address. The
buffer is written one entry per cycle, so its write pointer steps by one and its Gray code
changes in one bit at a time. The read side releases entries through a second pointer
that also steps by one per cycle toward the end of the last finished frame, so the Gray code
seen by the write side never jumps. A longest frame is released in 1520 cycles, faster than
the next longest frame can arrive.

Frame handling
--------------

``eth_receive`` reads each frame twice at most. The first pass decodes the bytes as they
arrive and keeps the fields and checksums below. The frame is decided from the trailer and
four more cycles (two folds of the one's-complement sums, one cycle of checks and the
decision), so that no check and no decision share a cycle.

- The destination must be the board's MAC address, as it was when the frame's first pass
  began, or broadcast.
- An ARP frame must be a request for IPv4 over Ethernet (bytes 14 to 21 equal to 0x0001,
  0x0800, 6, 4, 0x0001) with the board's IP address as target.
- An IPv4 header must have version 4 and length 20, neither MF nor a fragment offset (DF is
  allowed), a correct header checksum, the board's IP address as destination, a total length
  of at least 28, and a frame long enough to hold it. Padding after the IP total length is
  ignored.
- A UDP datagram must go to port 50000, carry a UDP length equal to the IP total length minus
  20, and pass its checksum when the checksum is not 0.
- An ICMP message must be an echo request (type 8, code 0) with a correct ICMP checksum.

.. list-table:: Counts
   :header-rows: 1

   * - Pulse
     - Frame
   * - ``count_rx_error``
     - bad FCS, bad length or RX_ER
   * - ``count_rx_frame``
     - taken: ARP request, echo request or UDP datagram to port 50000, as above
   * - ``count_rx_drop``
     - any other good frame, and every frame refused for room
   * - ``count_request_drop``
     - taken UDP datagram with another identifier or length, or a request dropped by the
       sequence check
   * - ``count_datagram_sent``
     - readout datagram whose last byte has left

A taken UDP datagram is a request when its first word holds the identifier 0x4A46 and its
payload is ``4 + 16 n`` bytes with ``n`` from 1 to 64. The three bytes after each opcode are
not checked. Refusal counts are turned into ``count_rx_drop`` pulses one per cycle from a
counter, so no count is lost when several arrive together.

ARP reply and echo reply
------------------------

An ARP reply needs only addresses, so the handler copies them into a one-frame slot and goes
on with the next frame. The reply carries the requester's MAC and IP address as target and the
board's addresses at the time of the decision as sender.

An echo reply is sent from the buffer. The handler waits for its grant, then streams bytes 38
to the end of the IP datagram (identifier, sequence number and data) into the transmit engine,
and only then releases the frame. The reply checksum is the request's checksum updated for
the type change from 8 to 0 (one's-complement update of RFC 1624), so the data are never
summed a second time. The IP header is built afresh.

Register requests
-----------------

A request that passes the first pass waits until the executor is idle and the previous
response has left, and is then handed over with its header word, command count, client
addresses and the board addresses it was sent to. The executor makes the sequence check at
this point, against the sequence number of the request that ran last:

- the first request after the eth reset always runs,
- otherwise it runs when ``(s - l) mod 65536`` is 1 to 32768,
- a request that does not run is dropped and counted, and no response is sent.

For each command the executor reads its 16 bytes from the buffer, raises ``reg_request`` with
the opcode byte as received, the address, mask and data, and ``reg_last`` on the last command,
and holds them until ``reg_done``. The response memory takes the echoed header word, then per
command the opcode and status word and the value (0 when the status is not 0). After the last
command the response frame is requested. It leaves from port 50000 to the client's MAC, IP
address and port, from the addresses to which the request was sent, with UDP checksum 0.

A command costs 19 cycles of buffer reads, the register file's time and two cycles of response
writes, so a request of 64 commands with one-cycle register answers runs in about 12 us.

Readout sender
--------------

While ``readout_port`` is not 0 and ``frag_level`` is not 0, the sender pops the length word
and raises ``frag_sending``. It waits until ``frag_level`` covers the whole fragment, so a
datagram never waits for a word, and then, with ``readout_port`` still not 0, requests a frame
of ``4 + 4 L`` payload bytes. The request stays up until the grant, which does not come while
the port is 0. The
payload is the datagram number (datagrams sent since the eth reset, from 0) and the
fragment's words, most significant byte first, read through a four-word queue with at most
three words read ahead. ``frag_sending`` falls with ``count_datagram_sent`` when the last FCS
byte leaves.

The sender gives up a fragment when it is not fully published 4096 eth cycles (32.8 us) after
its length word. The write side publishes a whole fragment within 351 proc cycles (2.9 us),
so this happens only when the write side was reset before it finished, which the fragment FIFO
holds off for as long as ``frag_sending`` is high. The sender then drops ``frag_sending`` and
waits for ``frag_level`` to reach 0, which the read side reset gives it, so the next fragment
starts on a length word. It gives up the fragment the same way when ``frag_flush`` shows the
read side waiting for its reset after a proc reset, from the length word until the request,
and also while the request waits on a port of 0. The transmitter decides a cycle before its
grant, so the request is withdrawn only when the port has been 0 for two cycles and no grant
has come. A request with a port that is not 0 is sent.

Transmit
--------

The engine decides only when it is idle, so a frame once started is sent to its end. The fixed
order is:

1. ARP replies
2. register responses
3. echo replies
4. readout datagrams

Echo replies go after the register responses, because a client waits for a response with a
timeout and a ping is only a diagnostic. They go ahead of readout, because an echo reply is
sent from the receive buffer, and a reply held behind a stream of readout datagrams would stop
every request behind it in the buffer.

The winner's addresses and lengths are latched at the grant and the IPv4 header checksum is
formed during the preamble. Sent IPv4 headers have identification 0, DF set and TTL 64. The
readout datagram takes ``readout_mac``, ``readout_ip`` and the board's addresses as they are
at its grant, so an address change applies from the next frame that starts.

The winner is registered a cycle before the grant. A readout request takes part only while
``readout_port`` is not 0, and ``readout_port`` is registered in the same cycle as the
winner, so the port that the datagram carries is the one that was tested. A write of 0
between the sender's request and its grant therefore holds the datagram until the port is set
again, and the sender keeps its request up meanwhile.

Payload bytes pass a 32-byte FIFO in the engine, and each push is registered once before it.
A source may push while ``payload_ready`` is high, which is registered from a fill below 12
bytes. The longest loop is that of the echo stream: a byte reaches the FIFO seven cycles after
the fill that allowed its read (the ready register, three cycles of buffer read and three
registers). The fill therefore stays below 12 + 7 = 19 bytes, and when reads resume it is
still at least 12 - 7 = 5 bytes, so a stream that can deliver a byte per cycle never lets the
FIFO run empty inside a payload. Every source fills the FIFO during the preamble and header.

The frame is padded with zeros to 60 bytes, the FCS follows, and at least 12 idle byte times
pass before the next preamble.

Resets
------

``rst_eth`` resets every register of the port. The transmit cells are held in reset with it,
so ``rgmii_txc`` stops.

The eth_rx domain is reset by ``rst_eth``, by ``rx_hold`` and by the clock watchdog
(``clock_watchdog`` with no ``rgmii_rxc`` heartbeat edge for 256 eth cycles). The heartbeat
counter on ``rgmii_rxc`` is never reset, so the watchdog sees the clock return. The sequence
is:

1. The write side is held at once, so frames are lost and not counted.
2. The frame handler stops at its next frame boundary. A frame in its first pass is abandoned,
   since nothing has been done for it. A request that is running, an echo reply being sent
   and an ARP reply waiting for its slot are finished first.
3. The read side of the buffer is reset.
4. When every cause has gone, the write side is released.
5. The read side is released once eth sees the write side out of reset (through
   ``eth_rx_state_meta``).

A reset of the read side while a request runs would leave the executor reading commands from
a buffer that the write side overwrites from address 0.

Clock crossings
---------------

.. list-table:: Crossings of the port
   :header-rows: 1

   * - Crossing
     - From
     - To
     - First flip-flop
   * - receive buffer write pointer
     - eth_rx
     - eth
     - ``receive_buffer.receive_write_gray_meta``
   * - receive buffer release pointer
     - eth
     - eth_rx
     - ``receive_buffer.receive_read_gray_meta``
   * - receive buffer words
     - eth_rx
     - eth
     - none, DP16KD ports on each clock, read only below the synchronized write pointer
   * - receive heartbeat
     - eth_rx
     - eth
     - ``receive_watchdog.heartbeat_meta``
   * - eth_rx reset state
     - eth_rx
     - eth
     - ``eth_rx_state_meta``
   * - eth_rx reset
     - eth
     - eth_rx
     - ``receive_reset.rst_meta``

Sizes
-----

- Receive buffer, 4096 entries. Two longest frames fit, or 62 frames of 64 bytes, which covers
  a longest echo reply (12 us) or a readout datagram ahead of it with a client sending small
  requests back to back.
- Response memory, 256 words of which 129 are used (header and two words for each of 64
  commands).
- Payload FIFO, 32 bytes with the push limit at 12, as derived above.
- Give-up time of the readout sender, 4096 cycles against the 2.9 us of the longest publish.

Resources and timing
--------------------

The counts are from ``synth_ecp5`` of ``eth_port``. A LUT slot is a LUT4 or half a CCU2C.

.. list-table:: Synthesis of ``eth_port``
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUT slots
     - FF
     - DP16KD
     - Other
     - Requirement
   * - 2,716
     - 478
     - 3,672
     - 2,557
     - 3
     - 12 TRELLIS_DPR16X4, 5 DELAYF, 5 IDDRX1F, 6 ODDRX1F
     - 3,000 LUTs, 4 block RAMs

The port is 22% over its LUT figure and one block RAM under.

``eth_port`` itself cannot be placed out of context, because nextpnr places DELAYF, IDDRX1F
and ODDRX1F only next to a top-level I/O buffer. The timed unit is therefore ``eth_core``,
with both clocks at 167 MHz, a third above 125 MHz (``make ooc UNIT=eth_core FREQ=167``, with
``eth_core`` added to the unit table for ``clk_eth`` and ``rx_clk`` at 125 MHz and the port's
files as ``RTL``).

.. list-table:: Out of context at grade 8, both clocks constrained to 167 MHz
   :header-rows: 1

   * - Seed
     - ``clk_eth`` (MHz)
     - ``rx_clk`` (MHz)
     - Hold slack, clk_eth (ns)
     - Result
   * - 1
     - 176.3
     - 211.7
     - 0.359
     - pass
   * - 2
     - 172.9
     - 216.8
     - 0.359
     - pass
   * - 3
     - 178.1
     - 203.1
     - 0.359
     - pass
   * - 4
     - 167.0
     - 211.6
     - 0.359
     - pass

Seed 4 passes with 1 ps of setup slack on ``clk_eth``. nextpnr packs 4,021 TRELLIS_COMB,
2,547 TRELLIS_FF, 12 TRELLIS_RAMW and 3 DP16KD for ``eth_core`` (seed 1).

Five changes brought ``clk_eth`` from 109 MHz to these figures:

- the header checks, sums and lengths of the frame handler were split over the fold, sum
  and check cycles, and byte positions are compared in 6 bits,
- the board addresses are shifted past the byte compare instead of selected by position,
- the buffers use DP16KD with the output register, through ``eth_ram``, because yosys maps
  an inferred memory without it and the block then needs 4.3 ns from clock to data,
- the transmit engine fetches its header byte a cycle ahead, counts header and payload down,
  registers the payload pushes and ``payload_ready``, and registers its arbitration winner,
- the request executor registers the sequence check a cycle before it acts on it.

Placed on its pins with the eth PLL and stand-ins for the register file and the fragment
FIFO, at the real 125 MHz, the port reaches 156.3 MHz on ``clk_eth`` and 219.2 MHz on
``rgmii_rxc`` (seed 1). All eleven RGMII I/O cells pack next to their pins.

Open points
-----------

- LUTs are 22% over the figure of the requirement.
- The receive and transmit budgets rest on assumed figures, and the clock insertion delay of
  the primary network is unknown, as stated above.
- ``rx_in_reset`` is derived in eth from the reset causes and the state sequence, with no
  synchronizer of its own.
- A fragment longer than 367 words would not fit a 1500-byte datagram. The fragment builder
  writes at most 350.
